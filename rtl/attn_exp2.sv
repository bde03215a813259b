// Negative power of two from a 16.16 fixed-point argument

module attn_exp2 (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] argument,
  output logic [31:0] result
);

  // Stage 1: table look-up

  logic [23:0] table_value;
  logic [16:0] table_step;

  always_comb begin
    case (argument[15:10])
      6'd0: begin
        table_value = 24'd8388608;
        table_step = 17'd90362;
      end
      6'd1: begin
        table_value = 24'd8298246;
        table_step = 17'd89389;
      end
      6'd2: begin
        table_value = 24'd8208857;
        table_step = 17'd88425;
      end
      6'd3: begin
        table_value = 24'd8120432;
        table_step = 17'd87473;
      end
      6'd4: begin
        table_value = 24'd8032959;
        table_step = 17'd86531;
      end
      6'd5: begin
        table_value = 24'd7946428;
        table_step = 17'd85599;
      end
      6'd6: begin
        table_value = 24'd7860829;
        table_step = 17'd84677;
      end
      6'd7: begin
        table_value = 24'd7776152;
        table_step = 17'd83765;
      end
      6'd8: begin
        table_value = 24'd7692387;
        table_step = 17'd82862;
      end
      6'd9: begin
        table_value = 24'd7609525;
        table_step = 17'd81970;
      end
      6'd10: begin
        table_value = 24'd7527555;
        table_step = 17'd81086;
      end
      6'd11: begin
        table_value = 24'd7446469;
        table_step = 17'd80214;
      end
      6'd12: begin
        table_value = 24'd7366255;
        table_step = 17'd79349;
      end
      6'd13: begin
        table_value = 24'd7286906;
        table_step = 17'd78494;
      end
      6'd14: begin
        table_value = 24'd7208412;
        table_step = 17'd77649;
      end
      6'd15: begin
        table_value = 24'd7130763;
        table_step = 17'd76813;
      end
      6'd16: begin
        table_value = 24'd7053950;
        table_step = 17'd75985;
      end
      6'd17: begin
        table_value = 24'd6977965;
        table_step = 17'd75166;
      end
      6'd18: begin
        table_value = 24'd6902799;
        table_step = 17'd74357;
      end
      6'd19: begin
        table_value = 24'd6828442;
        table_step = 17'd73556;
      end
      6'd20: begin
        table_value = 24'd6754886;
        table_step = 17'd72764;
      end
      6'd21: begin
        table_value = 24'd6682122;
        table_step = 17'd71979;
      end
      6'd22: begin
        table_value = 24'd6610143;
        table_step = 17'd71205;
      end
      6'd23: begin
        table_value = 24'd6538938;
        table_step = 17'd70437;
      end
      6'd24: begin
        table_value = 24'd6468501;
        table_step = 17'd69679;
      end
      6'd25: begin
        table_value = 24'd6398822;
        table_step = 17'd68928;
      end
      6'd26: begin
        table_value = 24'd6329894;
        table_step = 17'd68185;
      end
      6'd27: begin
        table_value = 24'd6261709;
        table_step = 17'd67451;
      end
      6'd28: begin
        table_value = 24'd6194258;
        table_step = 17'd66725;
      end
      6'd29: begin
        table_value = 24'd6127533;
        table_step = 17'd66005;
      end
      6'd30: begin
        table_value = 24'd6061528;
        table_step = 17'd65295;
      end
      6'd31: begin
        table_value = 24'd5996233;
        table_step = 17'd64591;
      end
      6'd32: begin
        table_value = 24'd5931642;
        table_step = 17'd63896;
      end
      6'd33: begin
        table_value = 24'd5867746;
        table_step = 17'd63207;
      end
      6'd34: begin
        table_value = 24'd5804539;
        table_step = 17'd62527;
      end
      6'd35: begin
        table_value = 24'd5742012;
        table_step = 17'd61853;
      end
      6'd36: begin
        table_value = 24'd5680159;
        table_step = 17'd61186;
      end
      6'd37: begin
        table_value = 24'd5618973;
        table_step = 17'd60528;
      end
      6'd38: begin
        table_value = 24'd5558445;
        table_step = 17'd59875;
      end
      6'd39: begin
        table_value = 24'd5498570;
        table_step = 17'd59231;
      end
      6'd40: begin
        table_value = 24'd5439339;
        table_step = 17'd58592;
      end
      6'd41: begin
        table_value = 24'd5380747;
        table_step = 17'd57961;
      end
      6'd42: begin
        table_value = 24'd5322786;
        table_step = 17'd57337;
      end
      6'd43: begin
        table_value = 24'd5265449;
        table_step = 17'd56720;
      end
      6'd44: begin
        table_value = 24'd5208729;
        table_step = 17'd56108;
      end
      6'd45: begin
        table_value = 24'd5152621;
        table_step = 17'd55504;
      end
      6'd46: begin
        table_value = 24'd5097117;
        table_step = 17'd54906;
      end
      6'd47: begin
        table_value = 24'd5042211;
        table_step = 17'd54315;
      end
      6'd48: begin
        table_value = 24'd4987896;
        table_step = 17'd53729;
      end
      6'd49: begin
        table_value = 24'd4934167;
        table_step = 17'd53151;
      end
      6'd50: begin
        table_value = 24'd4881016;
        table_step = 17'd52578;
      end
      6'd51: begin
        table_value = 24'd4828438;
        table_step = 17'd52012;
      end
      6'd52: begin
        table_value = 24'd4776426;
        table_step = 17'd51452;
      end
      6'd53: begin
        table_value = 24'd4724974;
        table_step = 17'd50897;
      end
      6'd54: begin
        table_value = 24'd4674077;
        table_step = 17'd50349;
      end
      6'd55: begin
        table_value = 24'd4623728;
        table_step = 17'd49807;
      end
      6'd56: begin
        table_value = 24'd4573921;
        table_step = 17'd49270;
      end
      6'd57: begin
        table_value = 24'd4524651;
        table_step = 17'd48740;
      end
      6'd58: begin
        table_value = 24'd4475911;
        table_step = 17'd48214;
      end
      6'd59: begin
        table_value = 24'd4427697;
        table_step = 17'd47695;
      end
      6'd60: begin
        table_value = 24'd4380002;
        table_step = 17'd47182;
      end
      6'd61: begin
        table_value = 24'd4332820;
        table_step = 17'd46673;
      end
      6'd62: begin
        table_value = 24'd4286147;
        table_step = 17'd46170;
      end
      6'd63: begin
        table_value = 24'd4239977;
        table_step = 17'd45673;
      end
    endcase
  end

  logic [15:0] integer_1_q;
  logic [9:0]  offset_1_q;
  logic [23:0] table_value_1_q;
  logic [16:0] table_step_1_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      integer_1_q <= argument[31:16];
      offset_1_q <= argument[9:0];
      table_value_1_q <= table_value;
      table_step_1_q <= table_step;
    end
  end

  // Stage 2: interpolation step

  logic [26:0] interpolation;

  assign interpolation = table_step_1_q * offset_1_q + 27'd512;

  logic [15:0] integer_2_q;
  logic [23:0] table_value_2_q;
  logic [16:0] correction_2_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      integer_2_q <= integer_1_q;
      table_value_2_q <= table_value_1_q;
      correction_2_q <= interpolation[26:10];
    end
  end

  // Stage 3: mantissa times 2^(-23-n), flushed below 2^-126

  logic [23:0] mantissa;
  logic [31:0] packed_value;

  assign mantissa = table_value_2_q - {7'd0, correction_2_q};

  always_comb begin
    if (mantissa[23]) begin
      if (integer_2_q <= 16'd126) begin
        packed_value = {1'b0, 8'(8'd127 - integer_2_q[7:0]), 23'd0};
      end
      else begin
        packed_value = 32'd0;
      end
    end
    else begin
      if (integer_2_q <= 16'd125) begin
        packed_value = {1'b0, 8'(8'd126 - integer_2_q[7:0]), mantissa[21:0], 1'b0};
      end
      else begin
        packed_value = 32'd0;
      end
    end
  end

  logic [31:0] result_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      result_q <= packed_value;
    end
  end

  assign result = result_q;

endmodule

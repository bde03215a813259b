// FP32 score to 16.16 fixed point

module attn_score_fixed (
  input  logic [31:0] value,
  output logic [31:0] fixed,
  output logic        limited
);

  localparam logic [31:0] UPPER = 32'h7FFF0000;
  localparam logic [31:0] LOWER = 32'h80000000;

  logic [7:0]  exponent;
  logic        nan;
  logic        infinite;
  logic [23:0] significand;
  logic [32:0] magnitude;

  assign exponent = value[30:23];
  assign nan = exponent == 8'hFF && value[22:0] != 23'd0;
  assign infinite = exponent == 8'hFF && value[22:0] == 23'd0;
  assign significand = {1'b1, value[22:0]};

  // Truncate |value| x 65536; 2^32 and above saturate
  always_comb begin
    if (exponent == 8'd0) begin
      magnitude = 33'd0;
    end
    else if (exponent >= 8'd143) begin
      magnitude = 33'h100000000;
    end
    else if (exponent >= 8'd134) begin
      magnitude = {9'd0, significand} << (exponent - 8'd134);
    end
    else begin
      magnitude = {9'd0, significand >> (8'd134 - exponent)};
    end
  end

  always_comb begin
    if (nan) begin
      fixed = LOWER;
      limited = 1'b1;
    end
    else if (!value[31]) begin
      if (infinite || magnitude > {1'b0, UPPER}) begin
        fixed = UPPER;
        limited = 1'b1;
      end
      else begin
        fixed = magnitude[31:0];
        limited = 1'b0;
      end
    end
    else begin
      if (infinite || magnitude > 33'h080000000) begin
        fixed = LOWER;
        limited = 1'b1;
      end
      else begin
        fixed = 32'(-magnitude);
        limited = 1'b0;
      end
    end
  end

endmodule

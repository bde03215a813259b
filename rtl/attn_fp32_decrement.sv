// FP32 scaling by a negative power of two

module attn_fp32_decrement (
  input  logic [31:0] value,
  input  logic [16:0] amount,
  output logic [31:0] result
);

  logic [7:0] exponent;

  assign exponent = value[30:23];

  // Keep zero, infinity and NaN; flush to a signed zero on underflow
  always_comb begin
    if (exponent == 8'd0 || exponent == 8'hFF) begin
      result = value;
    end
    else if (amount >= {9'd0, exponent}) begin
      result = {value[31], 31'd0};
    end
    else begin
      result = {value[31], 8'(exponent - amount[7:0]), value[22:0]};
    end
  end

endmodule

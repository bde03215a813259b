// BF16 by FP8 E4M3 product in FP32

module attn_bf16_fp8_mul (
  input  logic [15:0] a,
  input  logic [7:0]  b,
  output logic [31:0] product
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  logic        sign;
  logic [7:0]  exponent_a;
  logic [3:0]  exponent_b;
  logic        zero_a;
  logic        infinite_a;
  logic        nan_a;
  logic        nan_b;
  logic        zero_b;
  logic [7:0]  significand_a;
  logic [3:0]  significand_b;
  logic [3:0]  scale_b;
  logic [11:0] significand;
  logic [3:0]  leading_one;
  logic signed [9:0] exponent;
  logic [22:0] fraction;

  assign sign = a[15] ^ b[7];
  assign exponent_a = a[14:7];
  assign exponent_b = b[6:3];
  assign zero_a = exponent_a == 8'd0;
  assign infinite_a = exponent_a == 8'hFF && a[6:0] == 7'd0;
  assign nan_a = exponent_a == 8'hFF && a[6:0] != 7'd0;
  assign nan_b = b[6:0] == 7'h7F;
  assign zero_b = b[6:0] == 7'd0;

  // A subnormal FP8 value is its fraction times 2^-9, the scale of exponent 1
  assign significand_a = {1'b1, a[6:0]};
  assign significand_b = {exponent_b != 4'd0, b[2:0]};
  assign scale_b = exponent_b == 4'd0 ? 4'd1 : exponent_b;
  assign significand = significand_a * significand_b;

  // The product of nonzero operands has its leading one at bit 7 to 11
  always_comb begin
    if (significand[11]) begin
      leading_one = 4'd11;
    end
    else if (significand[10]) begin
      leading_one = 4'd10;
    end
    else if (significand[9]) begin
      leading_one = 4'd9;
    end
    else if (significand[8]) begin
      leading_one = 4'd8;
    end
    else begin
      leading_one = 4'd7;
    end
  end

  assign exponent = $signed({2'b00, exponent_a}) + $signed({6'd0, scale_b}) + $signed({6'd0, leading_one}) - 10'sd17;
  assign fraction = 23'({significand, 23'd0} >> leading_one);

  always_comb begin
    if (nan_a || nan_b || (infinite_a && zero_b)) begin
      product = CANONICAL_NAN;
    end
    else if (infinite_a) begin
      product = {sign, 31'h7F800000};
    end
    else if (zero_a || zero_b) begin
      product = {sign, 31'd0};
    end
    else if (exponent >= 10'sd255) begin
      product = {sign, 31'h7F800000};
    end
    else if (exponent <= 10'sd0) begin
      product = {sign, 31'd0};
    end
    else begin
      product = {sign, exponent[7:0], fraction};
    end
  end

endmodule

// FP32 multiplier

module attn_fp32_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // Stage 1: classify, partial products, exponent sum

  logic        sign;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        infinite_a;
  logic        infinite_b;
  logic        nan_a;
  logic        nan_b;
  logic        nan;
  logic        infinite;
  logic        zero;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign sign = a[31] ^ b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign infinite_a = exponent_a == 8'hFF && a[22:0] == 23'd0;
  assign infinite_b = exponent_b == 8'hFF && b[22:0] == 23'd0;
  assign nan_a = exponent_a == 8'hFF && a[22:0] != 23'd0;
  assign nan_b = exponent_b == 8'hFF && b[22:0] != 23'd0;
  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};

  assign nan = nan_a || nan_b || (infinite_a && zero_b) || (zero_a && infinite_b);
  assign infinite = infinite_a || infinite_b;
  assign zero = zero_a || zero_b;

  logic        nan_1_q;
  logic        infinite_1_q;
  logic        zero_1_q;
  logic        sign_1_q;
  logic signed [9:0] exponent_1_q;
  logic [35:0] product_low_1_q;
  logic [35:0] product_high_1_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      nan_1_q <= nan;
      infinite_1_q <= infinite;
      zero_1_q <= zero;
      sign_1_q <= sign;
      exponent_1_q <= $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd127;
      product_low_1_q <= significand_a * significand_b[11:0];
      product_high_1_q <= significand_a * significand_b[23:12];
    end
  end

  // Stage 2: sum the partial products, normalize

  logic [47:0] product;
  logic [23:0] significand;
  logic        round_bit;
  logic        sticky;

  assign product = {12'd0, product_low_1_q} + {product_high_1_q, 12'd0};
  assign significand = product[47] ? product[47:24] : product[46:23];
  assign round_bit = product[47] ? product[23] : product[22];
  assign sticky = product[47] ? product[22:0] != 23'd0 : product[21:0] != 22'd0;

  logic        nan_2_q;
  logic        infinite_2_q;
  logic        zero_2_q;
  logic        sign_2_q;
  logic signed [9:0] exponent_2_q;
  logic [23:0] significand_2_q;
  logic        round_bit_2_q;
  logic        sticky_2_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      nan_2_q <= nan_1_q;
      infinite_2_q <= infinite_1_q;
      zero_2_q <= zero_1_q;
      sign_2_q <= sign_1_q;
      exponent_2_q <= exponent_1_q + $signed({9'd0, product[47]});
      significand_2_q <= significand;
      round_bit_2_q <= round_bit;
      sticky_2_q <= sticky;
    end
  end

  // Stage 3: round to nearest even, pack

  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exponent_out;
  logic [31:0] packed_value;

  assign round_up = round_bit_2_q && (sticky_2_q || significand_2_q[0]);
  assign rounded = {1'b0, significand_2_q} + 25'(round_up);
  assign exponent_out = exponent_2_q + $signed({9'd0, rounded[24]});

  always_comb begin
    if (nan_2_q) begin
      packed_value = CANONICAL_NAN;
    end
    else if (infinite_2_q || exponent_out >= 10'sd255) begin
      packed_value = {sign_2_q, 31'h7F800000};
    end
    else if (zero_2_q || exponent_out <= 10'sd0) begin
      packed_value = {sign_2_q, 31'd0};
    end
    else if (rounded[24]) begin
      packed_value = {sign_2_q, exponent_out[7:0], 23'd0};
    end
    else begin
      packed_value = {sign_2_q, exponent_out[7:0], rounded[22:0]};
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

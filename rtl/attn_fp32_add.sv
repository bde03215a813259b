// FP32 adder

module attn_fp32_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // Stage 1: classify, order by magnitude, align

  logic        sign_a;
  logic        sign_b;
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
  logic        both_zero;
  logic        special_sign;
  logic        a_larger;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  difference;
  logic [4:0]  shift;
  logic [53:0] shifted;
  logic [26:0] aligned;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign infinite_a = exponent_a == 8'hFF && a[22:0] == 23'd0;
  assign infinite_b = exponent_b == 8'hFF && b[22:0] == 23'd0;
  assign nan_a = exponent_a == 8'hFF && a[22:0] != 23'd0;
  assign nan_b = exponent_b == 8'hFF && b[22:0] != 23'd0;

  // NaN, infinity and two zeros bypass the datapath; a single zero operand goes through it as an exact sum
  assign nan = nan_a || nan_b || (infinite_a && infinite_b && sign_a != sign_b);
  assign infinite = infinite_a || infinite_b;
  assign both_zero = zero_a && zero_b;
  assign special_sign = infinite ? (infinite_a ? sign_a : sign_b) : sign_a & sign_b;

  assign a_larger = a[30:0] >= b[30:0];
  assign larger = a_larger ? a : b;
  assign smaller = a_larger ? b : a;
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign difference = a_larger ? difference_ab : difference_ba;
  assign shift = difference[7:5] != 3'd0 ? 5'd31 : difference[4:0];

  // Shift the smaller significand right and keep a sticky bit
  assign shifted = {smaller[30:23] != 8'd0 ? {1'b1, smaller[22:0]} : 24'd0, 30'd0} >> shift;
  assign aligned = {shifted[53:28], shifted[27:0] != 28'd0};

  logic        nan_1_q;
  logic        infinite_1_q;
  logic        zero_1_q;
  logic        special_sign_1_q;
  logic        sign_1_q;
  logic        subtract_1_q;
  logic [7:0]  exponent_1_q;
  logic [22:0] larger_1_q;
  logic [26:0] aligned_1_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      nan_1_q <= nan;
      infinite_1_q <= infinite;
      zero_1_q <= both_zero;
      special_sign_1_q <= special_sign;
      sign_1_q <= larger[31];
      subtract_1_q <= sign_a != sign_b;
      exponent_1_q <= larger[30:23];
      larger_1_q <= larger[22:0];
      aligned_1_q <= aligned;
    end
  end

  // Stage 2: add or subtract, count leading zeros

  logic [27:0] sum;
  logic [4:0]  leading_zeros;

  assign sum = subtract_1_q ? {2'b01, larger_1_q, 3'd0} - {1'b0, aligned_1_q} : {2'b01, larger_1_q, 3'd0} + {1'b0, aligned_1_q};

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (sum[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  logic        nan_2_q;
  logic        infinite_2_q;
  logic        zero_2_q;
  logic        special_sign_2_q;
  logic        sign_2_q;
  logic [7:0]  exponent_2_q;
  logic [27:0] sum_2_q;
  logic [4:0]  leading_zeros_2_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      nan_2_q <= nan_1_q;
      infinite_2_q <= infinite_1_q;
      zero_2_q <= zero_1_q;
      special_sign_2_q <= special_sign_1_q;
      sign_2_q <= sign_1_q;
      exponent_2_q <= exponent_1_q;
      sum_2_q <= sum;
      leading_zeros_2_q <= leading_zeros;
    end
  end

  // Stage 3: normalize, round to nearest even, pack

  logic [27:0] normalized;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exponent_out;
  logic [31:0] packed_value;

  assign normalized = sum_2_q << leading_zeros_2_q;
  assign round_bit = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;
  assign round_up = round_bit && (sticky || normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + 25'(round_up);
  assign exponent_out = $signed({2'b00, exponent_2_q}) + 10'sd1 - $signed({5'd0, leading_zeros_2_q}) + $signed({9'd0, rounded[24]});

  always_comb begin
    if (nan_2_q) begin
      packed_value = CANONICAL_NAN;
    end
    else if (infinite_2_q) begin
      packed_value = {special_sign_2_q, 31'h7F800000};
    end
    else if (zero_2_q) begin
      packed_value = {special_sign_2_q, 31'd0};
    end
    else if (sum_2_q == 28'd0) begin
      packed_value = 32'd0;
    end
    else if (exponent_out >= 10'sd255) begin
      packed_value = {sign_2_q, 31'h7F800000};
    end
    else if (exponent_out <= 10'sd0) begin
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

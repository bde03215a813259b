// Multiplier lanes, q.k reduction and p.v accumulators

module attn_lanes
  import attn_pkg::*;
#(
  localparam int CHUNKS = 64 / LANES,
  localparam int CHUNK_BITS = $clog2(CHUNKS),
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst,
  // lane stream
  input  logic [255:0]          operand,
  input  logic                  lane_valid,
  input  logic                  lane_value,
  input  logic [CHUNK_BITS-1:0] lane_chunk,
  input  logic [3:0]            lane_token,
  input  logic [2:0]            lane_block,
  input  logic                  lane_unmasked,
  // query load
  input  logic                  query_valid,
  input  logic [3:0]            query_word,
  input  logic [63:0]           query_data,
  // weights and rescale amounts of the softmax
  output logic                  probability_parity,
  output logic [3:0]            probability_token,
  input  logic [15:0]           probability,
  output logic                  delta_parity,
  input  logic [16:0]           delta,
  // q.k scores
  output logic                  score_valid,
  output logic [31:0]           score,
  // accumulator drain
  output logic                  head_done,
  input  logic                  drain_rotate,
  input  logic [LANE_BITS-1:0]  drain_lane,
  output logic [31:0]           drain_value
);

  localparam int DELAY = CHUNKS - 3;

  // Query registers, dimension LANES * c + l at [c][l]

  logic [15:0] query_q [CHUNKS][LANES];

  for (genvar c = 0; c < CHUNKS; c++) begin : g_query_chunk
    for (genvar l = 0; l < LANES; l++) begin : g_query_lane
      localparam int DIMENSION = LANES * c + l;
      always_ff @(posedge clk) begin
        if (query_valid && query_word == 4'(DIMENSION / 4)) begin
          query_q[c][l] <= query_data[16 * (DIMENSION % 4) +: 16];
        end
      end
    end
  end

  // Lane inputs

  assign probability_parity = lane_block[0];
  assign probability_token = lane_token;
  assign delta_parity = !lane_block[0];

  logic [15:0] factor_q [LANES];
  logic [7:0]  element_q [LANES];
  logic        input_valid_q;
  logic        input_value_q;
  logic        input_add_q;
  logic        input_last_q;
  logic [16:0] input_delta_q;

  logic [CHUNK_BITS-2:0] word_chunk;

  assign word_chunk = lane_chunk[CHUNK_BITS-2:0];

  for (genvar l = 0; l < LANES; l++) begin : g_input
    always_ff @(posedge clk) begin
      if (lane_valid) begin
        factor_q[l] <= lane_value ? probability : query_q[lane_chunk][l];
        element_q[l] <= operand[8 * (LANES * word_chunk + l) +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid_q <= 1'b0;
    end
    else begin
      input_valid_q <= lane_valid;
    end
  end

  // Scale the sums by the next block's 2^-delta as the last token of a PV pass leaves the adder,
  // because the first sum of the next PV pass is already past that point when the pass starts
  always_ff @(posedge clk) begin
    if (lane_valid) begin
      input_value_q <= lane_value;
      input_add_q <= lane_value && lane_unmasked;
      input_last_q <= lane_value && lane_block == 3'd7 && lane_token == 4'd15 && lane_chunk == CHUNK_BITS'(CHUNKS - 1);
      input_delta_q <= lane_token == 4'd15 && lane_block != 3'd7 ? delta : 17'd0;
    end
  end

  // Products

  logic [31:0] product [LANES];
  logic [31:0] product_q [LANES];
  logic        product_valid_q;
  logic        product_value_q;
  logic        product_add_q;
  logic        product_last_q;
  logic [16:0] product_delta_q;

  for (genvar l = 0; l < LANES; l++) begin : g_multiply
    attn_bf16_fp8_mul u_multiply (
      .a       (factor_q[l]),
      .b       (element_q[l]),
      .product (product[l])
    );

    always_ff @(posedge clk) begin
      if (input_valid_q) begin
        product_q[l] <= product[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end
    else begin
      product_valid_q <= input_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid_q) begin
      product_value_q <= input_value_q;
      product_add_q <= input_add_q;
      product_last_q <= input_last_q;
      product_delta_q <= input_delta_q;
    end
  end

  // Adder tree across the lanes

  logic [31:0] tree [LANE_BITS + 1][LANES];
  logic [LANE_BITS:0] tree_valid;
  logic [2:0] tree_valid_q [LANE_BITS];

  for (genvar l = 0; l < LANES; l++) begin : g_tree_leaf
    assign tree[0][l] = product_q[l];
  end

  assign tree_valid[0] = product_valid_q && !product_value_q;

  for (genvar level = 1; level <= LANE_BITS; level++) begin : g_tree_level
    for (genvar i = 0; i < (LANES >> level); i++) begin : g_tree_node
      attn_fp32_add u_add (
        .clk    (clk),
        .enable (1'b1),
        .a      (tree[level-1][2*i]),
        .b      (tree[level-1][2*i+1]),
        .result (tree[level][i])
      );
    end
    for (genvar i = (LANES >> level); i < LANES; i++) begin : g_tree_unused
      assign tree[level][i] = 32'd0;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        tree_valid_q[level-1] <= 3'd0;
      end
      else begin
        tree_valid_q[level-1] <= {tree_valid_q[level-1][1:0], tree_valid[level-1]};
      end
    end

    assign tree_valid[level] = tree_valid_q[level-1][2];
  end

  // Pairwise reduction of the chunk sums of a token

  logic [31:0] reduce [CHUNK_BITS + 1];
  logic [CHUNK_BITS:0] reduce_valid;

  assign reduce[0] = tree[LANE_BITS][0];
  assign reduce_valid[0] = tree_valid[LANE_BITS];

  for (genvar level = 1; level <= CHUNK_BITS; level++) begin : g_reduce
    logic        second_q;
    logic [31:0] first_q;
    logic [2:0]  valid_q;

    always_ff @(posedge clk) begin
      if (reduce_valid[level-1] && !second_q) begin
        first_q <= reduce[level-1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        second_q <= 1'b0;
        valid_q <= 3'd0;
      end
      else begin
        if (reduce_valid[level-1]) begin
          second_q <= !second_q;
        end
        valid_q <= {valid_q[1:0], reduce_valid[level-1] && second_q};
      end
    end

    attn_fp32_add u_add (
      .clk    (clk),
      .enable (1'b1),
      .a      (first_q),
      .b      (reduce[level-1]),
      .result (reduce[level])
    );

    assign reduce_valid[level] = valid_q[2];
  end

  assign score_valid = reduce_valid[CHUNK_BITS];
  assign score = reduce[CHUNK_BITS];

  // Accumulator loops: CHUNKS sums a lane circulate through the adder and a delay line

  logic        rotate;
  logic        inject;
  logic [16:0] rescale_q [3];

  assign inject = product_valid_q && product_value_q;
  assign rotate = inject || drain_rotate;

  always_ff @(posedge clk) begin
    if (rotate) begin
      rescale_q[0] <= inject ? product_delta_q : 17'd0;
      rescale_q[1] <= rescale_q[0];
      rescale_q[2] <= rescale_q[1];
    end
  end

  logic [31:0] loop_output [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_accumulate
    logic [31:0] addend;
    logic [31:0] sum;
    logic [31:0] rescaled;
    logic [31:0] delay_q [DELAY];

    // A masked token adds -0, which leaves every value as it is; a drain step writes +0
    assign addend = inject && product_add_q ? product_q[l] : 32'h80000000;

    attn_fp32_add u_add (
      .clk    (clk),
      .enable (rotate),
      .a      (drain_rotate ? 32'd0 : delay_q[DELAY-1]),
      .b      (addend),
      .result (sum)
    );

    attn_fp32_decrement u_rescale (
      .value  (sum),
      .amount (rescale_q[2]),
      .result (rescaled)
    );

    always_ff @(posedge clk) begin
      if (rotate) begin
        delay_q[0] <= rescaled;
        for (int k = 1; k < DELAY; k++) begin
          delay_q[k] <= delay_q[k-1];
        end
      end
    end

    assign loop_output[l] = delay_q[DELAY-1];
  end

  assign drain_value = loop_output[drain_lane];

  logic head_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_done_q <= 1'b0;
    end
    else begin
      head_done_q <= inject && product_last_q;
    end
  end

  assign head_done = head_done_q;

endmodule

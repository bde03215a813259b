// Online softmax in base 2 and the end-of-head rescale

module attn_softmax
  import attn_pkg::*;
#(
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 rst,
  // group context
  input  logic [47:0]          context_block,
  input  logic [7:0]           context_slot_valid,
  input  logic [15:0]          context_tag,
  input  logic [10:0]          context_count,
  input  logic [31:0]          context_scale,
  input  logic [2:0]           context_flags,
  // q.k scores
  input  logic                 score_valid,
  input  logic [31:0]          score,
  // weights and rescale amounts for the lanes
  input  logic                 probability_parity,
  input  logic [3:0]           probability_token,
  output logic [15:0]          probability,
  input  logic                 delta_parity,
  output logic [16:0]          delta,
  // accumulator drain
  input  logic                 head_done,
  output logic                 drain_rotate,
  output logic [LANE_BITS-1:0] drain_lane,
  input  logic [31:0]          drain_value,
  output logic                 drain_done,
  // results
  input  logic                 result_ready,
  output logic                 result_valid,
  output logic [6:0]           result_index,
  output logic [31:0]          result_value,
  output logic [127:0]         result_header,
  output logic [31:0]          result_max
);

  localparam int CHUNKS = 64 / LANES;
  localparam logic [31:0] LOG2E = 32'h3FB8AA3B;
  localparam logic [31:0] NEGATIVE_INFINITY = 32'hFF800000;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  typedef enum logic [3:0] {
    IDLE,
    RESCALE,
    WEIGHT,
    WEIGHT_WAIT,
    SUM,
    LOG,
    LOG_WAIT,
    FACTOR,
    FACTOR_WAIT,
    FINISH
  } state_t;

  state_t state_q;

  // Scale

  logic [31:0] scaled;
  logic [2:0]  scale_valid_q;

  attn_fp32_mul u_scale (
    .clk    (clk),
    .enable (1'b1),
    .a      (score),
    .b      (context_scale),
    .result (scaled)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid_q <= 3'd0;
    end
    else begin
      scale_valid_q <= {scale_valid_q[1:0], score_valid};
    end
  end

  // Token position and mask

  logic        scaled_valid;
  logic [3:0]  token_q;
  logic [2:0]  slot_q;
  logic [5:0]  block;
  logic        unmasked;

  assign scaled_valid = scale_valid_q[2];
  assign block = context_block[6 * slot_q +: 6];
  assign unmasked = context_slot_valid[slot_q] && {1'b0, block, token_q} < context_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_q <= 4'd0;
      slot_q <= 3'd0;
    end
    else if (scaled_valid) begin
      token_q <= token_q + 4'd1;
      if (token_q == 4'd15) begin
        slot_q <= slot_q + 3'd1;
      end
    end
  end

  // Header fields of the head, taken with its first score because the next group can be accepted before the head ends

  logic [15:0] head_tag_q;
  logic [10:0] head_count_q;
  logic [47:0] head_block_q;
  logic [7:0]  head_slot_valid_q;
  logic [2:0]  head_flags_q;

  always_ff @(posedge clk) begin
    if (scaled_valid && token_q == 4'd0 && slot_q == 3'd0) begin
      head_tag_q <= context_tag;
      head_count_q <= context_count;
      head_block_q <= context_block;
      head_slot_valid_q <= context_slot_valid;
      head_flags_q <= context_flags;
    end
  end

  // Running max

  logic [31:0] max_q;
  logic        scaled_nan;
  logic        max_nan;
  logic        both_zero;
  logic        greater;

  assign scaled_nan = scaled[30:23] == 8'hFF && scaled[22:0] != 23'd0;
  assign max_nan = max_q[30:23] == 8'hFF && max_q[22:0] != 23'd0;
  assign both_zero = scaled[30:23] == 8'd0 && max_q[30:23] == 8'd0;

  always_comb begin
    if (both_zero) begin
      greater = 1'b0;
    end
    else if (scaled[31] != max_q[31]) begin
      greater = max_q[31];
    end
    else if (scaled[31]) begin
      greater = scaled[30:0] < max_q[30:0];
    end
    else begin
      greater = scaled[30:0] > max_q[30:0];
    end
  end

  logic head_end;

  always_ff @(posedge clk) begin
    if (rst || head_end) begin
      max_q <= NEGATIVE_INFINITY;
    end
    else if (scaled_valid && unmasked && !max_nan) begin
      if (scaled_nan) begin
        max_q <= CANONICAL_NAN;
      end
      else if (greater) begin
        max_q <= scaled;
      end
    end
  end

  // Base-2 exponent; the end of a head passes the max through the same multiplier

  logic [31:0] logarithm;
  logic [2:0]  log_valid_q;
  logic [3:0]  log_token_q [3];
  logic [2:0]  log_unmasked_q;

  attn_fp32_mul u_log2e (
    .clk    (clk),
    .enable (1'b1),
    .a      (state_q == LOG ? max_q : scaled),
    .b      (LOG2E),
    .result (logarithm)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid_q <= 3'd0;
    end
    else begin
      log_valid_q <= {log_valid_q[1:0], scaled_valid};
    end
  end

  always_ff @(posedge clk) begin
    log_token_q[0] <= token_q;
    log_token_q[1] <= log_token_q[0];
    log_token_q[2] <= log_token_q[1];
    log_unmasked_q <= {log_unmasked_q[1:0], unmasked};
  end

  // Fixed point

  logic [31:0] fixed;
  logic        limited;

  attn_score_fixed u_fixed (
    .value   (logarithm),
    .fixed   (fixed),
    .limited (limited)
  );

  logic        fixed_valid_q;
  logic [31:0] fixed_q;
  logic        limited_q;
  logic [3:0]  fixed_token_q;
  logic        fixed_unmasked_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fixed_valid_q <= 1'b0;
    end
    else begin
      fixed_valid_q <= log_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (log_valid_q[2]) begin
      fixed_q <= fixed;
      limited_q <= limited;
      fixed_token_q <= log_token_q[2];
      fixed_unmasked_q <= log_unmasked_q[2];
    end
  end

  // Block scores, their ceiling max and the clamp flag

  logic signed [15:0] ceiling;
  logic signed [15:0] running_q;
  logic signed [15:0] running_next;
  logic signed [15:0] block_max_q;
  logic [31:0] score_q [16];
  logic [15:0] mask_q;
  logic        clamped_q;
  logic        block_pending_q;
  logic [15:0] block_mask_q;

  assign ceiling = $signed(fixed_q[31:16]) + $signed({15'd0, fixed_q[15:0] != 16'd0});
  assign running_next = fixed_unmasked_q && ceiling > running_q ? ceiling : running_q;

  always_ff @(posedge clk) begin
    if (fixed_valid_q) begin
      score_q[fixed_token_q] <= fixed_q;
      mask_q[fixed_token_q] <= fixed_unmasked_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= -16'sd32768;
    end
    else if (fixed_valid_q) begin
      running_q <= fixed_token_q == 4'd15 ? -16'sd32768 : running_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fixed_valid_q && fixed_token_q == 4'd15) begin
      block_max_q <= running_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || head_end) begin
      clamped_q <= 1'b0;
    end
    else if (fixed_valid_q && fixed_unmasked_q && limited_q) begin
      clamped_q <= 1'b1;
    end
  end

  // Block sequence

  logic        block_start;
  logic [2:0]  block_index_q;
  logic [3:0]  index_q;
  logic [1:0]  wait_q;
  logic signed [15:0] reference_q;
  logic signed [15:0] reference_next;
  logic [16:0] step;
  logic [16:0] delta_q [2];
  logic [31:0] sum_q;
  logic [31:0] sum_rescaled;
  logic [31:0] sum_result;
  logic [31:0] power;
  logic [31:0] fixed_max_q;
  logic [22:0] factor_q;
  logic [2:0]  head_q;

  assign block_start = state_q == IDLE && block_pending_q;
  assign reference_next = block_max_q > reference_q ? block_max_q : reference_q;
  assign step = 17'($signed({reference_next[15], reference_next}) - $signed({reference_q[15], reference_q}));
  assign head_end = state_q == FINISH;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_pending_q <= 1'b0;
    end
    else if (fixed_valid_q && fixed_token_q == 4'd15) begin
      block_pending_q <= 1'b1;
    end
    else if (block_start) begin
      block_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      block_index_q <= 3'd0;
      head_q <= 3'd0;
      index_q <= 4'd0;
      wait_q <= 2'd0;
    end
    else begin
      case (state_q)
        IDLE: begin
          if (block_start) begin
            state_q <= RESCALE;
          end
        end
        RESCALE: begin
          state_q <= WEIGHT;
          index_q <= 4'd0;
        end
        WEIGHT: begin
          index_q <= index_q + 4'd1;
          if (index_q == 4'd15) begin
            state_q <= WEIGHT_WAIT;
            wait_q <= 2'd0;
          end
        end
        WEIGHT_WAIT: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd3) begin
            state_q <= SUM;
            index_q <= 4'd0;
            wait_q <= 2'd0;
          end
        end
        SUM: begin
          if (!block_mask_q[index_q] || wait_q == 2'd3) begin
            wait_q <= 2'd0;
            index_q <= index_q + 4'd1;
            if (index_q == 4'd15) begin
              block_index_q <= block_index_q + 3'd1;
              state_q <= block_index_q == 3'd7 ? LOG : IDLE;
            end
          end
          else begin
            wait_q <= wait_q + 2'd1;
          end
        end
        LOG: begin
          state_q <= LOG_WAIT;
          wait_q <= 2'd0;
        end
        LOG_WAIT: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd2) begin
            state_q <= FACTOR;
          end
        end
        FACTOR: begin
          state_q <= FACTOR_WAIT;
          wait_q <= 2'd0;
        end
        FACTOR_WAIT: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd2) begin
            state_q <= FINISH;
          end
        end
        default: begin
          state_q <= IDLE;
          head_q <= head_q + 3'd1;
        end
      endcase
    end
  end

  // The next block's scores overwrite the buffer from token 0 on, so the sum works on a copy of the mask
  always_ff @(posedge clk) begin
    if (state_q == RESCALE) begin
      block_mask_q <= mask_q;
    end
  end

  // Reference and rescale amount of the block
  always_ff @(posedge clk) begin
    if (rst || head_end) begin
      reference_q <= -16'sd32768;
    end
    else if (state_q == RESCALE) begin
      reference_q <= reference_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == RESCALE) begin
      delta_q[block_index_q[0]] <= step;
    end
  end

  assign delta = delta_q[delta_parity];

  // A block's scores are read for its weights before the next block overwrites them
  always_ff @(posedge clk) begin
    if (!rst && fixed_valid_q) begin
      assert (!(block_pending_q || state_q == RESCALE || (state_q == WEIGHT && index_q < fixed_token_q)))
        else $error("score %0d overwritten before its weight was formed", fixed_token_q);
    end
  end

  // Weights: exp2neg of the distance below the reference, rounded to BF16

  logic [31:0] argument;
  logic [2:0]  weight_valid_q;
  logic [3:0]  weight_token_q [3];
  logic [14:0] probability_q [2][16];
  logic [15:0] rounded;

  assign argument = state_q == FACTOR ? 32'h00010000 - ({reference_q, 16'd0} - fixed_max_q) : {reference_q, 16'd0} - score_q[index_q];

  attn_exp2 u_exp2 (
    .clk      (clk),
    .enable   (1'b1),
    .argument (argument),
    .result   (power)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid_q <= 3'd0;
    end
    else begin
      weight_valid_q <= {weight_valid_q[1:0], state_q == WEIGHT};
    end
  end

  always_ff @(posedge clk) begin
    weight_token_q[0] <= index_q;
    weight_token_q[1] <= weight_token_q[0];
    weight_token_q[2] <= weight_token_q[1];
  end

  assign rounded = power[31:16] + 16'(power[15] && (power[14:0] != 15'd0 || power[16]));

  // The weights of a block are used through its PV pass while the next block's are formed; a weight is never negative
  always_ff @(posedge clk) begin
    if (weight_valid_q[2]) begin
      probability_q[block_index_q[0]][weight_token_q[2]] <= rounded[14:0];
    end
  end

  assign probability = {1'b0, probability_q[probability_parity][probability_token]};

  // Sum of the weights

  attn_fp32_decrement u_rescale (
    .value  (sum_q),
    .amount (step),
    .result (sum_rescaled)
  );

  attn_fp32_add u_sum (
    .clk    (clk),
    .enable (1'b1),
    .a      (sum_q),
    .b      ({1'b0, probability_q[block_index_q[0]][index_q], 16'd0}),
    .result (sum_result)
  );

  always_ff @(posedge clk) begin
    if (rst || head_end) begin
      sum_q <= 32'd0;
    end
    else if (state_q == RESCALE) begin
      sum_q <= sum_rescaled;
    end
    else if (state_q == SUM && block_mask_q[index_q] && wait_q == 2'd3) begin
      sum_q <= sum_result;
    end
  end

  // End of the head: F = 2 exp2neg(65536 - u), and 1 for a NaN max; F lies in [1, 2), so only its fraction is kept

  always_ff @(posedge clk) begin
    if (state_q == LOG_WAIT && wait_q == 2'd2) begin
      fixed_max_q <= fixed;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == FACTOR_WAIT && wait_q == 2'd2) begin
      factor_q <= max_nan ? 23'd0 : power[22:0];
    end
  end

  // Head results held for the drain

  logic         snapshot_valid_q;
  logic [31:0]  snapshot_max_q;
  logic [31:0]  snapshot_sum_q;
  logic         snapshot_clamped_q;
  logic [2:0]   snapshot_head_q;
  logic [15:0]  snapshot_tag_q;
  logic [10:0]  snapshot_count_q;
  logic [47:0]  snapshot_block_q;
  logic [7:0]   snapshot_slot_valid_q;
  logic [2:0]   snapshot_flags_q;
  logic [47:0]  header_blocks;
  logic         drain_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_valid_q <= 1'b0;
    end
    else if (head_end) begin
      snapshot_valid_q <= 1'b1;
    end
    else if (drain_last) begin
      snapshot_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_end) begin
      snapshot_max_q <= max_q;
      snapshot_sum_q <= sum_q;
      snapshot_clamped_q <= clamped_q;
      snapshot_head_q <= head_q;
      snapshot_tag_q <= head_tag_q;
      snapshot_count_q <= head_count_q;
      snapshot_block_q <= head_block_q;
      snapshot_slot_valid_q <= head_slot_valid_q;
      snapshot_flags_q <= head_flags_q;
    end
  end

  // Header fields; an empty slot reports block 0
  for (genvar i = 0; i < 8; i++) begin : g_header_block
    assign header_blocks[6 * i +: 6] = snapshot_slot_valid_q[i] ? snapshot_block_q[6 * i +: 6] : 6'd0;
  end

  assign result_header = {16'd0, 4'd0, snapshot_clamped_q, snapshot_flags_q, snapshot_slot_valid_q, header_blocks, 5'd0, snapshot_count_q, 13'd0, snapshot_head_q, snapshot_tag_q};
  assign result_max = snapshot_max_q;

  // Drain: l x F for the header, then the 64 accumulators in dimension order

  typedef enum logic [1:0] {
    CLEAR,
    READY,
    HEADER,
    VALUES
  } drain_state_t;

  drain_state_t drain_state_q;
  logic         head_seen_q;
  logic [5:0]   drain_index_q;
  logic [2:0]   factor_valid_q;
  logic [6:0]   factor_index_q [3];
  logic         beat_free;
  logic         issue_header;
  logic         issue_value;
  logic         issue;
  logic [31:0]  factored;

  // A beat starts only into an empty assembly register, with nothing in flight
  assign beat_free = result_ready && factor_valid_q == 3'd0;
  assign issue_header = drain_state_q == HEADER && beat_free;
  assign issue_value = drain_state_q == VALUES && (drain_index_q[2:0] != 3'd0 || beat_free);
  assign issue = issue_header || issue_value;
  assign drain_lane = LANE_BITS'(drain_index_q);
  assign drain_rotate = drain_state_q == CLEAR || (issue_value && drain_lane == LANE_BITS'(LANES - 1));
  assign drain_last = issue_value && drain_index_q == 6'd63;
  assign drain_done = drain_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_seen_q <= 1'b0;
    end
    else if (head_done) begin
      head_seen_q <= 1'b1;
    end
    else if (drain_last) begin
      head_seen_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_state_q <= CLEAR;
      drain_index_q <= 6'd0;
    end
    else begin
      case (drain_state_q)
        CLEAR: begin
          drain_index_q <= drain_index_q + 6'd1;
          if (drain_index_q == 6'(CHUNKS - 1)) begin
            drain_state_q <= READY;
            drain_index_q <= 6'd0;
          end
        end
        READY: begin
          if (head_seen_q && snapshot_valid_q) begin
            drain_state_q <= HEADER;
          end
        end
        HEADER: begin
          if (issue_header) begin
            drain_state_q <= VALUES;
          end
        end
        default: begin
          if (issue_value) begin
            drain_index_q <= drain_index_q + 6'd1;
            if (drain_last) begin
              drain_state_q <= READY;
            end
          end
        end
      endcase
    end
  end

  attn_fp32_mul u_factor (
    .clk    (clk),
    .enable (1'b1),
    .a      (drain_state_q == HEADER ? snapshot_sum_q : drain_value),
    .b      ({9'h07F, factor_q}),
    .result (factored)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_valid_q <= 3'd0;
    end
    else begin
      factor_valid_q <= {factor_valid_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    factor_index_q[0] <= drain_state_q == HEADER ? 7'd0 : {1'b0, drain_index_q} + 7'd1;
    factor_index_q[1] <= factor_index_q[0];
    factor_index_q[2] <= factor_index_q[1];
  end

  assign result_valid = factor_valid_q[2];
  assign result_index = factor_index_q[2];
  assign result_value = factored;

endmodule

// Block scorer

module attn_scorer (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [6:0]   block_count,
  input  logic [511:0] query,
  input  logic         engine_busy,
  input  logic         gather_advance,
  output logic         busy,
  output logic         pool_read_en,
  output logic [7:0]   pool_read_addr,
  input  logic [127:0] pool_read_data,
  output logic         topk_clear,
  output logic         topk_insert,
  output logic [20:0]  topk_score,
  output logic [5:0]   topk_block,
  output logic         topk_last,
  output logic         topk_empty
);

  // Advance with the gather while it holds an earlier group, else freely
  logic step;
  assign step = !engine_busy || gather_advance;

  // Read schedule
  logic       reading_q;
  logic [7:0] read_word_q;
  logic [7:0] last_word_q;
  logic [5:0] last_block_q;
  logic       empty_q;
  logic       issue;

  // Read-data buffer, two words deep
  logic         pending_q;
  logic [1:0]   held_count_q;
  logic [127:0] held_word_q [2];
  logic         held_head_q;
  logic         pop;
  logic         room;

  // Products
  logic        a_valid_q;
  logic [1:0]  a_part_q;
  logic [5:0]  a_block_q;
  logic [14:0] product_q [16];
  logic [1:0]  pop_part_q;
  logic [5:0]  pop_block_q;
  logic [127:0] slice_q;

  // Partial sums
  logic        b_valid_q;
  logic [1:0]  b_part_q;
  logic [5:0]  b_block_q;
  logic [16:0] partial_q [4];

  // Block accumulator and score
  logic [20:0] sum_q;
  logic        score_valid_q;
  logic [20:0] score_q;
  logic [5:0]  score_block_q;
  logic        score_last_q;

  // Issue a read only when the buffer can take its data in the next cycle
  assign room = ({1'b0, held_count_q} - {2'b0, pop} + {2'b0, pending_q}) <= 3'd1;
  assign issue = reading_q && step && room;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading_q <= 1'b0;
      read_word_q <= '0;
      last_word_q <= '0;
      last_block_q <= '0;
      empty_q <= 1'b0;
    end
    else begin
      empty_q <= start && (block_count == 7'd0);
      if (start) begin
        reading_q <= (block_count != 7'd0);
        read_word_q <= '0;
        last_word_q <= {block_count[5:0], 2'b11} - 8'd4;
        last_block_q <= block_count[5:0] - 6'd1;
      end
      else if (issue) begin
        read_word_q <= read_word_q + 8'd1;
        if (read_word_q == last_word_q) begin
          reading_q <= 1'b0;
        end
      end
    end
  end

  assign pool_read_en = issue;
  assign pool_read_addr = read_word_q;

  // Capture every read word in the cycle after its read, whether the pipeline moves or not
  assign pop = step && (held_count_q != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      held_count_q <= '0;
      held_head_q <= 1'b0;
    end
    else begin
      pending_q <= issue;
      held_count_q <= held_count_q + {1'b0, pending_q} - {1'b0, pop};
      if (pop) begin
        held_head_q <= !held_head_q;
      end
    end
  end

  logic held_tail;
  assign held_tail = held_head_q ^ held_count_q[0];

  always_ff @(posedge clk) begin
    if (pending_q) begin
      held_word_q[held_tail] <= pool_read_data;
    end
  end

  // Clamp the group sum and pick the 16 dimensions of the next word
  logic [127:0] next_slice;
  always_comb begin
    logic [1:0] part;
    part = (start) ? 2'd0 : pop_part_q + 2'd1;
    next_slice = query[128*part +: 128];
  end

  always_ff @(posedge clk) begin
    if (start || pop) begin
      slice_q <= next_slice;
    end
  end

  // Multiply 16 INT8 pairs
  always_ff @(posedge clk) begin
    if (rst || start) begin
      a_valid_q <= 1'b0;
      pop_part_q <= '0;
      pop_block_q <= '0;
    end
    else if (step) begin
      a_valid_q <= pop;
      if (pop) begin
        pop_part_q <= pop_part_q + 2'd1;
        if (pop_part_q == 2'd3) begin
          pop_block_q <= pop_block_q + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      a_part_q <= pop_part_q;
      a_block_q <= pop_block_q;
      for (int i = 0; i < 16; i++) begin
        product_q[i] <= 15'($signed(held_word_q[held_head_q][8*i +: 8]) * $signed(slice_q[8*i +: 8]));
      end
    end
  end

  // Add the products in groups of four
  always_ff @(posedge clk) begin
    if (rst || start) begin
      b_valid_q <= 1'b0;
    end
    else if (step) begin
      b_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (step && a_valid_q) begin
      b_part_q <= a_part_q;
      b_block_q <= a_block_q;
      for (int g = 0; g < 4; g++) begin
        partial_q[g] <= {{2{product_q[4*g][14]}}, product_q[4*g]}
                        + {{2{product_q[4*g+1][14]}}, product_q[4*g+1]}
                        + {{2{product_q[4*g+2][14]}}, product_q[4*g+2]}
                        + {{2{product_q[4*g+3][14]}}, product_q[4*g+3]};
      end
    end
  end

  // Accumulate the four words of a block
  logic [20:0] word_sum;
  logic [20:0] block_sum;
  assign word_sum = {{4{partial_q[0][16]}}, partial_q[0]}
                  + {{4{partial_q[1][16]}}, partial_q[1]}
                  + {{4{partial_q[2][16]}}, partial_q[2]}
                  + {{4{partial_q[3][16]}}, partial_q[3]};
  assign block_sum = (b_part_q == 2'd0) ? word_sum : sum_q + word_sum;

  always_ff @(posedge clk) begin
    if (step && b_valid_q) begin
      sum_q <= block_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      score_valid_q <= 1'b0;
    end
    else if (step) begin
      score_valid_q <= b_valid_q && (b_part_q == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (step && b_valid_q && (b_part_q == 2'd3)) begin
      score_q <= block_sum;
      score_block_q <= b_block_q;
      score_last_q <= (b_block_q == last_block_q);
    end
  end

  // Selector
  assign topk_clear = start;
  assign topk_insert = score_valid_q && step;
  assign topk_score = score_q;
  assign topk_block = score_block_q;
  assign topk_last = score_last_q;
  assign topk_empty = empty_q;

  assign busy = reading_q || pending_q || (held_count_q != 2'd0) || a_valid_q || b_valid_q
                || score_valid_q || empty_q;

endmodule

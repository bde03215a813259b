// KV append path, core side

module attn_append (
  input  logic         clk,
  input  logic         rst,
  // FIFO read side
  output logic         fifo_read_en,
  output logic [5:0]   fifo_read_addr,
  input  logic [63:0]  fifo_read_data,
  output logic [6:0]   read_gray,
  input  logic [6:0]   write_gray_async,
  output logic         flush_request,
  input  logic         flush_acknowledge_async,
  // Configuration and sequencer
  input  logic [3:0]   pool_shift,
  input  logic         hold_request,
  output logic         hold_grant,
  input  logic         clear_request,
  output logic         clear_done,
  output logic [10:0]  token_count,
  output logic         overflow,
  // Bank writes through the engine
  output logic         kv_wr_valid,
  input  logic         kv_wr_ready,
  output logic [3:0]   kv_wr_bank,
  output logic [7:0]   kv_wr_addr,
  output logic [255:0] kv_wr_data,
  // Pooled-key writes
  output logic         pool_write_en,
  output logic [7:0]   pool_write_addr,
  output logic [127:0] pool_write_data
);

  // Crossings from the NoC side
  logic [6:0] write_gray_sync;
  logic       flush_acknowledge_sync;

  attn_sync #(.WIDTH(7)) u_write_gray_sync (
    .clk      (clk),
    .in_async (write_gray_async),
    .out_sync (write_gray_sync)
  );

  attn_sync #(.WIDTH(1)) u_flush_acknowledge_sync (
    .clk      (clk),
    .in_async (flush_acknowledge_async),
    .out_sync (flush_acknowledge_sync)
  );

  // Flush handshake
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_REQUEST,
    FLUSH_DROP
  } flush_state_t;

  flush_state_t flush_state_q;
  logic         flush_req_q;
  logic [1:0]   flush_hold_q;
  logic [4:0]   flush_wait_q;
  logic         flushing;
  logic         pop_active_q;

  // Hold the request for four cycles so that the NoC side surely samples it.
  // Raise it again when the acknowledge stays high, because a NoC reset can
  // land after the NoC side has seen the request fall.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state_q <= FLUSH_REQUEST;
      flush_req_q <= 1'b1;
      flush_hold_q <= '0;
      flush_wait_q <= '0;
    end
    else begin
      case (flush_state_q)
        FLUSH_IDLE: begin
          if (flush_acknowledge_sync && !pop_active_q) begin
            flush_state_q <= FLUSH_REQUEST;
            flush_req_q <= 1'b1;
            flush_hold_q <= '0;
          end
        end
        FLUSH_REQUEST: begin
          if (flush_hold_q != 2'd3) begin
            flush_hold_q <= flush_hold_q + 2'd1;
          end
          else if (flush_acknowledge_sync) begin
            flush_state_q <= FLUSH_DROP;
            flush_req_q <= 1'b0;
            flush_wait_q <= '0;
          end
        end
        default: begin
          if (!flush_acknowledge_sync) begin
            flush_state_q <= FLUSH_IDLE;
          end
          else if (flush_wait_q == 5'd31) begin
            flush_state_q <= FLUSH_REQUEST;
            flush_req_q <= 1'b1;
            flush_hold_q <= '0;
          end
          else begin
            flush_wait_q <= flush_wait_q + 5'd1;
          end
        end
      endcase
    end
  end

  assign flushing = (flush_state_q != FLUSH_IDLE);
  assign flush_request = flush_req_q;

  // Read pointer
  logic [6:0] read_ptr_q;
  logic [6:0] rd_gray_q;
  logic [6:0] write_ptr_q;
  logic [6:0] available;
  logic       fifo_read;

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      read_ptr_q <= '0;
      rd_gray_q <= '0;
    end
    else if (fifo_read) begin
      read_ptr_q <= read_ptr_q + 7'd1;
      rd_gray_q <= (read_ptr_q + 7'd1) ^ ((read_ptr_q + 7'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
    end
    else begin
      for (int i = 0; i < 7; i++) begin
        write_ptr_q[i] <= ^(write_gray_sync >> i);
      end
    end
  end

  assign available = write_ptr_q - read_ptr_q;
  assign read_gray = rd_gray_q;
  assign fifo_read_en = fifo_read;
  assign fifo_read_addr = read_ptr_q[5:0];

  // Token reads: a token starts only when all 16 of its beats are in the
  // FIFO, so a NoC flush never finds a token half read.
  logic [3:0]  pop_beat_q;
  logic [9:0]  pop_token_q;
  logic        pop_drop_q;
  logic [10:0] tail_q;
  logic        pop_start;
  logic        pop_stall;
  logic        s_free;
  logic        kv_wr_valid_q;
  logic        mean_pending_q;
  logic        mean_issue_q;
  logic [3:0]  mean_quad_q;
  logic        clearing;

  // The next token may add into the sums only behind the running mean pass
  assign s_free = !mean_pending_q && (!mean_issue_q || (mean_quad_q >= 4'd6));
  assign pop_start = !pop_active_q && !flushing && !flush_acknowledge_sync && (available >= 7'd16)
                     && !clear_request && s_free;
  assign pop_stall = (pop_beat_q[1:0] == 2'd3) && !pop_drop_q && kv_wr_valid_q;
  assign fifo_read = pop_start || (pop_active_q && !pop_stall);

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_active_q <= 1'b0;
      pop_beat_q <= '0;
      pop_token_q <= '0;
      pop_drop_q <= 1'b0;
      tail_q <= '0;
    end
    else if (clearing) begin
      tail_q <= '0;
    end
    else if (pop_start) begin
      pop_active_q <= 1'b1;
      pop_beat_q <= 4'd1;
      pop_token_q <= tail_q[9:0];
      pop_drop_q <= tail_q[10];
      if (!tail_q[10]) begin
        tail_q <= tail_q + 11'd1;
      end
    end
    else if (fifo_read) begin
      pop_beat_q <= pop_beat_q + 4'd1;
      if (pop_beat_q == 4'd15) begin
        pop_active_q <= 1'b0;
      end
    end
  end

  // Read data register
  logic        read_valid_q;
  logic [3:0]  read_beat_q;
  logic [9:0]  read_token_q;
  logic        read_drop_q;
  logic        beat_valid_q;
  logic [3:0]  beat_index_q;
  logic [9:0]  beat_token_q;
  logic        beat_drop_q;
  logic [63:0] beat_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end
    else begin
      read_valid_q <= fifo_read;
      beat_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      read_beat_q <= pop_start ? 4'd0 : pop_beat_q;
      read_token_q <= pop_start ? tail_q[9:0] : pop_token_q;
      read_drop_q <= pop_start ? tail_q[10] : pop_drop_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      beat_index_q <= read_beat_q;
      beat_token_q <= read_token_q;
      beat_drop_q <= read_drop_q;
      beat_data_q <= fifo_read_data;
    end
  end

  // Key sums of the newest block in units of 2^-9
  logic [22:0] sum_q [64];
  logic        key_beat;

  assign key_beat = beat_valid_q && !beat_drop_q && !beat_index_q[3];

  function automatic logic [22:0] key_units(input logic [7:0] code);
    logic [17:0] magnitude;
    if (code[6:3] == 4'd0) begin
      magnitude = {15'd0, code[2:0]};
    end
    else begin
      magnitude = {14'd0, 1'b1, code[2:0]} << (code[6:3] - 4'd1);
    end
    if (code[6:0] == 7'h7F) begin
      magnitude = '0;
    end
    key_units = code[7] ? -{5'd0, magnitude} : {5'd0, magnitude};
  endfunction

  // Add one key beat into its eight sums; restart them with the first token of a block
  logic [22:0] sum_read [8];
  logic [22:0] sum_next [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sum_read[i] = sum_q[8*beat_index_q[2:0] + i];
      if (beat_token_q[3:0] == 4'd0) begin
        sum_next[i] = key_units(beat_data_q[8*i +: 8]);
      end
      else begin
        sum_next[i] = sum_read[i] + key_units(beat_data_q[8*i +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (key_beat && (beat_index_q[2:0] == 3'(j))) begin
        for (int i = 0; i < 8; i++) begin
          sum_q[8*j + i] <= sum_next[i];
        end
      end
    end
  end

  // Bank words: K words from beats 0-7, V words from beats 8-15
  logic [191:0] word_low_q;
  logic [255:0] kv_wr_data_q;
  logic [3:0]   kv_wr_bank_q;
  logic [7:0]   kv_wr_addr_q;
  logic         bank_write;
  logic         token_written;

  // Write each slice at a constant offset, because some front ends drop a
  // slice write at a computed offset
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (beat_valid_q && (beat_index_q[1:0] == 2'(i))) begin
        word_low_q[64*i +: 64] <= beat_data_q;
      end
    end
  end

  assign bank_write = beat_valid_q && !beat_drop_q && (beat_index_q[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      kv_wr_valid_q <= 1'b0;
    end
    else if (bank_write) begin
      kv_wr_valid_q <= 1'b1;
    end
    else if (kv_wr_ready) begin
      kv_wr_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_write) begin
      kv_wr_data_q <= {beat_data_q, word_low_q};
      kv_wr_bank_q <= {beat_index_q[3], beat_token_q[9:7]};
      kv_wr_addr_q <= {beat_token_q[6:0], beat_index_q[2]};
    end
  end

  assign kv_wr_valid = kv_wr_valid_q;
  assign kv_wr_bank = kv_wr_bank_q;
  assign kv_wr_addr = kv_wr_addr_q;
  assign kv_wr_data = kv_wr_data_q;
  assign token_written = kv_wr_valid_q && kv_wr_ready && kv_wr_bank_q[3] && kv_wr_addr_q[0];

  // Overflow: the token is read and dropped whole
  logic overflow_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_q <= 1'b0;
    end
    else begin
      overflow_q <= beat_valid_q && beat_drop_q && (beat_index_q == 4'd15);
    end
  end

  assign overflow = overflow_q;

  // Mean pass: four dimensions a cycle, one pooled word every four cycles
  logic [9:0]  mean_token_q;
  logic [1:0]  meaned_q;
  logic [1:0]  written_ahead_q;
  logic        hold_grant_q;
  logic        mean_start;
  logic [16:0] ratio_q;
  logic [10:0] count_q;

  // Take the token whose key beats are all summed
  always_ff @(posedge clk) begin
    if (rst) begin
      mean_pending_q <= 1'b0;
    end
    else if (key_beat && (beat_index_q == 4'd7)) begin
      mean_pending_q <= 1'b1;
    end
    else if (mean_start) begin
      mean_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (key_beat && (beat_index_q == 4'd7)) begin
      mean_token_q <= beat_token_q;
    end
  end

  // Start a pass only when the token before it will commit at its last
  // pooled write, so that commits stay in order.
  assign mean_start = mean_pending_q && !mean_issue_q && !hold_request && !hold_grant_q
                      && (meaned_q == 2'd0 || (meaned_q == 2'd1 && written_ahead_q != 2'd0));

  function automatic logic [16:0] mean_ratio(input logic [3:0] position);
    case (position)
      4'd0:    mean_ratio = 17'd65536;
      4'd1:    mean_ratio = 17'd32768;
      4'd2:    mean_ratio = 17'd21846;
      4'd3:    mean_ratio = 17'd16384;
      4'd4:    mean_ratio = 17'd13108;
      4'd5:    mean_ratio = 17'd10923;
      4'd6:    mean_ratio = 17'd9363;
      4'd7:    mean_ratio = 17'd8192;
      4'd8:    mean_ratio = 17'd7282;
      4'd9:    mean_ratio = 17'd6554;
      4'd10:   mean_ratio = 17'd5958;
      4'd11:   mean_ratio = 17'd5462;
      4'd12:   mean_ratio = 17'd5042;
      4'd13:   mean_ratio = 17'd4682;
      4'd14:   mean_ratio = 17'd4370;
      default: mean_ratio = 17'd4096;
    endcase
  endfunction

  logic [5:0] mean_block_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mean_issue_q <= 1'b0;
      mean_quad_q <= '0;
    end
    else if (mean_start) begin
      mean_issue_q <= 1'b1;
      mean_quad_q <= '0;
    end
    else if (mean_issue_q) begin
      mean_quad_q <= mean_quad_q + 4'd1;
      if (mean_quad_q == 4'd15) begin
        mean_issue_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mean_start) begin
      ratio_q <= mean_ratio(mean_token_q[3:0]);
      mean_block_q <= mean_token_q[9:4];
    end
  end

  // Multiply each sum by the ratio in two halves
  logic        m1_valid_q;
  logic [3:0]  m1_quad_q;
  logic [5:0]  m1_block_q;
  logic [31:0] m1_low_q [4];
  logic [30:0] m1_high_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid_q <= 1'b0;
    end
    else begin
      m1_valid_q <= mean_issue_q;
    end
  end

  always_ff @(posedge clk) begin
    if (mean_issue_q) begin
      m1_quad_q <= mean_quad_q;
      m1_block_q <= mean_block_q;
      for (int i = 0; i < 4; i++) begin
        m1_low_q[i] <= 32'($signed(sum_q[4*mean_quad_q + i]) * $signed({1'b0, ratio_q[8:0]}));
        m1_high_q[i] <= 31'($signed(sum_q[4*mean_quad_q + i]) * $signed({1'b0, ratio_q[16:9]}));
      end
    end
  end

  // Add the halves and the rounding term
  logic        m2_valid_q;
  logic [3:0]  m2_quad_q;
  logic [5:0]  m2_block_q;
  logic [40:0] m2_product_q [4];
  logic [4:0]  shift;
  logic [40:0] rounding;

  assign shift = 5'd25 - {1'b0, pool_shift};
  assign rounding = 41'd1 << (shift - 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid_q <= 1'b0;
    end
    else begin
      m2_valid_q <= m1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid_q) begin
      m2_quad_q <= m1_quad_q;
      m2_block_q <= m1_block_q;
      for (int i = 0; i < 4; i++) begin
        m2_product_q[i] <= {{1{m1_high_q[i][30]}}, m1_high_q[i], 9'd0}
                           + {{9{m1_low_q[i][31]}}, m1_low_q[i]}
                           + rounding;
      end
    end
  end

  // Shift, limit to INT8 and gather a pooled word
  logic         m3_valid_q;
  logic [1:0]   m3_word_q;
  logic [5:0]   m3_block_q;
  logic [127:0] pool_word_q;
  logic [7:0]   mean_code [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [40:0] scaled;
      scaled = $signed(m2_product_q[i]) >>> shift;
      if ($signed(scaled) > 41'sd127) begin
        mean_code[i] = 8'd127;
      end
      else if ($signed(scaled) < -41'sd127) begin
        mean_code[i] = 8'h81;
      end
      else begin
        mean_code[i] = scaled[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m3_valid_q <= 1'b0;
    end
    else begin
      m3_valid_q <= m2_valid_q && (m2_quad_q[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid_q) begin
      m3_word_q <= m2_quad_q[3:2];
      m3_block_q <= m2_block_q;
      for (int i = 0; i < 4; i++) begin
        if (m2_quad_q[1:0] == 2'(i)) begin
          pool_word_q[32*i +: 32] <= {mean_code[3], mean_code[2], mean_code[1], mean_code[0]};
        end
      end
    end
  end

  assign pool_write_en = m3_valid_q;
  assign pool_write_addr = {m3_block_q, m3_word_q};
  assign pool_write_data = pool_word_q;

  // Commit after the last pooled word, once the token's bank words are in
  logic last_word;
  logic commit_wait_q;
  logic commit;

  assign last_word = m3_valid_q && (m3_word_q == 2'd3);
  assign commit = (last_word || commit_wait_q) && (written_ahead_q != 2'd0 || token_written);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_wait_q <= 1'b0;
    end
    else begin
      commit_wait_q <= (last_word || commit_wait_q) && !commit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meaned_q <= '0;
      written_ahead_q <= '0;
    end
    else begin
      meaned_q <= meaned_q + {1'b0, mean_start} - {1'b0, commit};
      written_ahead_q <= written_ahead_q + {1'b0, token_written} - {1'b0, commit};
    end
  end

  // Committed count
  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      count_q <= '0;
    end
    else if (commit) begin
      count_q <= count_q + 11'd1;
    end
  end

  assign token_count = count_q;

  // Hold the pooled words still for the scorer, between two tokens
  logic path_idle;

  assign path_idle = (meaned_q == 2'd0) && !mean_issue_q && !m1_valid_q && !m2_valid_q && !m3_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_grant_q <= 1'b0;
    end
    else begin
      hold_grant_q <= hold_request && (hold_grant_q || path_idle);
    end
  end

  assign hold_grant = hold_grant_q;

  // KV clear between two tokens, with every bank write done
  logic clear_done_q;

  assign clearing = clear_request && !clear_done_q && path_idle && !pop_active_q && !read_valid_q
                    && !beat_valid_q && !mean_pending_q && !kv_wr_valid_q && !hold_grant_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done_q <= 1'b0;
    end
    else begin
      clear_done_q <= clearing;
    end
  end

  assign clear_done = clear_done_q;

endmodule

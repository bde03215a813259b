// Packet decoder and group sequencer

module attn_cmd (
  input  logic         clk,
  input  logic         rst,
  // Tensor-core beats from the port register
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_accept,
  output logic         in_room,
  // Query buffer writes
  output logic [1:0]   qbuf_write_en,
  output logic [6:0]   qbuf_write_addr,
  output logic [63:0]  qbuf_write_data,
  // INT8 group-summed query
  output logic [511:0] query,
  // Append path
  input  logic [10:0]  token_count,
  output logic [3:0]   pool_shift,
  output logic         hold_request,
  input  logic         hold_grant,
  output logic         clear_request,
  input  logic         clear_done,
  input  logic         overflow,
  // Scorer and selector
  output logic         score_start,
  output logic [6:0]   score_blocks,
  input  logic         scorer_busy,
  input  logic         sel_valid,
  // Engine
  input  logic         sel_ready,
  output logic [15:0]  sel_tag,
  output logic [10:0]  sel_count,
  output logic [31:0]  sel_scale,
  output logic [2:0]   sel_flags,
  output logic         sel_qbuf,
  input  logic         gather_busy,
  input  logic [15:0]  gather_remaining,
  input  logic         group_reads_done
);

  // Advancing cycles from the scorer start to sel_valid, beyond four a block
  localparam int SCORE_LATENCY = 6;
  // Extra lead for the hold: the append path may finish a token first
  localparam int HOLD_LEAD = 32;

  // Beat queue behind the port register
  logic [255:0] queue_data_q [2];
  logic [1:0]   queue_count_q;
  logic         queue_head_q;
  logic         queue_pop;
  logic         queue_valid;
  logic [255:0] beat;
  logic [1:0]   queue_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= '0;
      queue_head_q <= 1'b0;
    end
    else begin
      queue_count_q <= queue_count_q + {1'b0, in_valid} - {1'b0, queue_pop};
      if (queue_pop) begin
        queue_head_q <= !queue_head_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue_data_q[queue_head_q ^ queue_count_q[0]] <= in_data;
    end
  end

  assign queue_valid = (queue_count_q != 2'd0);
  assign beat = queue_data_q[queue_head_q];
  assign queue_after = queue_count_q + {1'b0, in_valid} - {1'b0, queue_pop};
  assign in_room = ({1'b0, queue_after} + {2'b0, in_accept}) <= 3'd1;

  // Header fields
  logic [7:0]  opcode;
  logic [7:0]  beat_total;
  logic [7:0]  config_addr;
  logic [31:0] config_data;
  logic [10:0] header_count;

  assign opcode = beat[7:0];
  assign beat_total = beat[15:8];
  assign config_addr = beat[39:32];
  assign config_data = beat[95:64];
  assign header_count = (beat[42:32] > 11'd1024) ? 11'd1024 : beat[42:32];

  // Buffer states
  typedef enum logic [2:0] {
    BUF_IDLE,
    BUF_FILL,
    BUF_READY,
    BUF_SCORE,
    BUF_SELECT,
    BUF_RUN
  } buffer_state_t;

  buffer_state_t buffer_state_q [2];
  logic          fill_buf_q;
  logic          score_buf_q;
  logic          run_buf_q;
  logic          fill_free;
  logic          groups_done;

  // A buffer takes a new group only after its old group's reads and the
  // scoring of the group in the other buffer, so the single sum register
  // is never overwritten early.
  assign fill_free = (buffer_state_q[fill_buf_q] == BUF_IDLE)
                     && (buffer_state_q[!fill_buf_q] != BUF_FILL)
                     && (buffer_state_q[!fill_buf_q] != BUF_READY)
                     && (buffer_state_q[!fill_buf_q] != BUF_SCORE);
  assign groups_done = (buffer_state_q[0] == BUF_IDLE) && (buffer_state_q[1] == BUF_IDLE);

  // Configuration and flags
  logic [31:0] score_scale_q;
  logic [4:0]  query_shift_q;
  logic [3:0]  pool_shift_q;
  logic [2:0]  flags_q;
  logic [3:0]  pool_value_q;

  // Group contexts
  logic [15:0] context_tag_q [2];
  logic [10:0] context_need_q [2];
  logic [10:0] context_snapshot_q [2];
  logic [31:0] context_scale_q [2];
  logic [2:0]  context_flags_q [2];
  logic [4:0]  group_shift_q;

  // Decoder
  typedef enum logic [2:0] {
    DEC_HEADER,
    DEC_PAYLOAD,
    DEC_SKIP,
    DEC_POOL,
    DEC_CLEAR
  } decoder_state_t;

  decoder_state_t decoder_state_q;
  logic [7:0]     skip_count_q;
  logic [4:0]     payload_beat_q;
  logic [1:0]     payload_word_q;
  logic           header_take;
  logic           accept_query;
  logic           accept_clear;
  logic           set_error;
  logic           set_dropped;
  logic           pool_request;
  logic [2:0]     flag_clear;

  always_comb begin
    header_take = 1'b0;
    accept_query = 1'b0;
    accept_clear = 1'b0;
    set_error = 1'b0;
    flag_clear = '0;
    if ((decoder_state_q == DEC_HEADER) && queue_valid) begin
      if ((opcode == 8'h01) && (beat_total == 8'd0)) begin
        header_take = 1'b1;
        if (config_addr == 8'h03) begin
          flag_clear = config_data[2:0];
        end
        else if (config_addr > 8'h03) begin
          set_error = 1'b1;
        end
      end
      else if ((opcode == 8'h02) && (beat_total == 8'd32)) begin
        accept_query = fill_free;
        header_take = fill_free;
      end
      else if ((opcode == 8'h03) && (beat_total == 8'd0)) begin
        accept_clear = groups_done;
        header_take = groups_done;
      end
      else begin
        header_take = 1'b1;
        set_error = 1'b1;
      end
    end
  end

  assign queue_pop = header_take
                     || ((decoder_state_q == DEC_PAYLOAD) && queue_valid && (payload_word_q == 2'd3))
                     || ((decoder_state_q == DEC_SKIP) && queue_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      decoder_state_q <= DEC_HEADER;
      skip_count_q <= '0;
      payload_beat_q <= '0;
      payload_word_q <= '0;
      pool_value_q <= '0;
    end
    else begin
      case (decoder_state_q)
        DEC_HEADER: begin
          if (header_take) begin
            payload_beat_q <= '0;
            payload_word_q <= '0;
            if (accept_query) begin
              decoder_state_q <= DEC_PAYLOAD;
            end
            else if (accept_clear) begin
              decoder_state_q <= DEC_CLEAR;
            end
            else if ((opcode == 8'h01) && (beat_total == 8'd0) && (config_addr == 8'h02)) begin
              decoder_state_q <= DEC_POOL;
              pool_value_q <= config_data[3:0];
            end
            else if (set_error && (beat_total != 8'd0)) begin
              decoder_state_q <= DEC_SKIP;
              skip_count_q <= beat_total;
            end
          end
        end
        DEC_PAYLOAD: begin
          if (queue_valid) begin
            payload_word_q <= payload_word_q + 2'd1;
            if (payload_word_q == 2'd3) begin
              payload_beat_q <= payload_beat_q + 5'd1;
              if (payload_beat_q == 5'd31) begin
                decoder_state_q <= DEC_HEADER;
              end
            end
          end
        end
        DEC_SKIP: begin
          if (queue_valid) begin
            skip_count_q <= skip_count_q - 8'd1;
            if (skip_count_q == 8'd1) begin
              decoder_state_q <= DEC_HEADER;
            end
          end
        end
        DEC_POOL: begin
          if (hold_grant) begin
            decoder_state_q <= DEC_HEADER;
          end
        end
        default: begin
          if (clear_done) begin
            decoder_state_q <= DEC_HEADER;
          end
        end
      endcase
    end
  end

  // Change POOL_SHIFT only with the pooled words held still and the cache empty
  assign pool_request = (decoder_state_q == DEC_POOL);
  assign set_dropped = pool_request && hold_grant && (token_count != 11'd0);
  assign clear_request = (decoder_state_q == DEC_CLEAR);

  always_ff @(posedge clk) begin
    if (rst) begin
      score_scale_q <= 32'h3E000000;
      query_shift_q <= 5'd3;
      pool_shift_q <= 4'd6;
    end
    else begin
      if (header_take && (opcode == 8'h01) && (beat_total == 8'd0) && (config_addr == 8'h00)) begin
        score_scale_q <= config_data;
      end
      if (header_take && (opcode == 8'h01) && (beat_total == 8'd0) && (config_addr == 8'h01)) begin
        query_shift_q <= config_data[4:0];
      end
      if (pool_request && hold_grant && (token_count == 11'd0)) begin
        pool_shift_q <= pool_value_q;
      end
    end
  end

  assign pool_shift = pool_shift_q;

  // Sticky flags; a flag raised in the cycle of a clear stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      flags_q <= '0;
    end
    else begin
      flags_q <= (flags_q & ~flag_clear) | {overflow, set_dropped, set_error};
    end
  end

  // Copy the context at the query header
  always_ff @(posedge clk) begin
    if (accept_query) begin
      context_tag_q[fill_buf_q] <= beat[31:16];
      context_need_q[fill_buf_q] <= header_count;
      context_scale_q[fill_buf_q] <= score_scale_q;
      context_flags_q[fill_buf_q] <= flags_q;
      group_shift_q <= query_shift_q;
    end
  end

  // Write one query word a cycle
  logic        word_valid_q;
  logic        word_last_q;
  logic [6:0]  word_addr_q;
  logic [63:0] word_data_q;
  logic        word_buf_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      word_last_q <= 1'b0;
    end
    else begin
      word_valid_q <= (decoder_state_q == DEC_PAYLOAD) && queue_valid;
      word_last_q <= (decoder_state_q == DEC_PAYLOAD) && queue_valid
                     && (payload_beat_q == 5'd31) && (payload_word_q == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if ((decoder_state_q == DEC_PAYLOAD) && queue_valid) begin
      word_addr_q <= {payload_beat_q, payload_word_q};
      word_data_q <= beat[64*payload_word_q +: 64];
      word_buf_q <= !fill_buf_q;
    end
  end

  assign qbuf_write_en = {word_valid_q && word_buf_q, word_valid_q && !word_buf_q};
  assign qbuf_write_addr = word_addr_q;
  assign qbuf_write_data = word_data_q;

  // Quantize four query values to INT8 magnitudes
  function automatic logic [8:0] quantize(input logic [15:0] value, input logic [4:0] shift);
    logic [9:0]  exponent;
    logic [8:0]  scaled;
    logic [8:0]  magnitude;
    exponent = {2'b00, value[14:7]} - 10'd127 + {{5{shift[4]}}, shift};
    scaled = {1'b1, value[6:0], 1'b0} >> (4'd7 - exponent[3:0]);
    if (value[14:7] == 8'd0) begin
      magnitude = '0;
    end
    else if (value[14:7] == 8'hFF) begin
      magnitude = (value[6:0] == 7'd0) ? 9'd255 : 9'd0;
    end
    else if (!exponent[9] && (exponent[8:0] >= 9'd8)) begin
      magnitude = 9'd255;
    end
    else if (exponent[9] && (exponent != 10'h3FF)) begin
      magnitude = '0;
    end
    else begin
      magnitude = {1'b0, scaled[8:1]} + {8'd0, scaled[0]};
    end
    quantize = value[15] ? -magnitude : magnitude;
  endfunction

  logic       sum_valid_q;
  logic       sum_last_q;
  logic       sum_first_q;
  logic [3:0] sum_quad_q;
  logic [8:0] sum_value_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
      sum_last_q <= 1'b0;
    end
    else begin
      sum_valid_q <= word_valid_q;
      sum_last_q <= word_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid_q) begin
      sum_first_q <= (word_addr_q[6:4] == 3'd0);
      sum_quad_q <= word_addr_q[3:0];
      for (int i = 0; i < 4; i++) begin
        sum_value_q[i] <= quantize(word_data_q[16*i +: 16], group_shift_q);
      end
    end
  end

  // Group sum of the eight heads
  logic [11:0] group_sum_q [64];
  logic [11:0] group_sum_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (sum_first_q) begin
        group_sum_next[i] = {{3{sum_value_q[i][8]}}, sum_value_q[i]};
      end
      else begin
        group_sum_next[i] = group_sum_q[4*sum_quad_q + i] + {{3{sum_value_q[i][8]}}, sum_value_q[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      if (sum_valid_q && (sum_quad_q == 4'(w))) begin
        for (int i = 0; i < 4; i++) begin
          group_sum_q[4*w + i] <= group_sum_next[i];
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 64; d++) begin
      if ($signed(group_sum_q[d]) > 12'sd127) begin
        query[8*d +: 8] = 8'd127;
      end
      else if ($signed(group_sum_q[d]) < -12'sd127) begin
        query[8*d +: 8] = 8'h81;
      end
      else begin
        query[8*d +: 8] = group_sum_q[d][7:0];
      end
    end
  end

  // Scoring sequence
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_REQUEST,
    SEQ_AIM,
    SEQ_SCORE
  } sequence_state_t;

  sequence_state_t sequence_state_q;
  logic [6:0]      blocks_q;
  logic [6:0]      count_blocks;
  logic [16:0]     early_mark;
  logic [16:0]     start_mark;
  logic            ready_to_score;
  logic            aim_start;
  logic            handover;

  assign count_blocks = token_count[10:4] + {6'd0, (token_count[3:0] != 4'd0)};
  assign early_mark = {8'd0, count_blocks, 2'b00} + 17'(SCORE_LATENCY + HOLD_LEAD);
  assign start_mark = {8'd0, blocks_q, 2'b00} + 17'(SCORE_LATENCY);

  assign ready_to_score = (buffer_state_q[score_buf_q] == BUF_READY)
                          && (token_count >= context_need_q[score_buf_q])
                          && (buffer_state_q[!score_buf_q] != BUF_SELECT)
                          && (!gather_busy || ({1'b0, gather_remaining} <= early_mark));
  assign aim_start = (sequence_state_q == SEQ_AIM)
                     && (!gather_busy || ({1'b0, gather_remaining} <= start_mark));
  assign handover = sel_valid && sel_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_state_q <= SEQ_IDLE;
      blocks_q <= '0;
    end
    else begin
      case (sequence_state_q)
        SEQ_IDLE: begin
          if (ready_to_score) begin
            sequence_state_q <= SEQ_REQUEST;
          end
        end
        SEQ_REQUEST: begin
          if (hold_grant) begin
            sequence_state_q <= SEQ_AIM;
            blocks_q <= count_blocks;
          end
        end
        SEQ_AIM: begin
          if (aim_start) begin
            sequence_state_q <= SEQ_SCORE;
          end
        end
        default: begin
          if (!scorer_busy) begin
            sequence_state_q <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // The snapshot is the count at the grant; no token commits until release
  always_ff @(posedge clk) begin
    if ((sequence_state_q == SEQ_REQUEST) && hold_grant) begin
      context_snapshot_q[score_buf_q] <= token_count;
    end
  end

  assign hold_request = (sequence_state_q != SEQ_IDLE) || pool_request;
  assign score_start = aim_start;
  assign score_blocks = blocks_q;

  // Buffer states
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state_q[0] <= BUF_IDLE;
      buffer_state_q[1] <= BUF_IDLE;
      fill_buf_q <= 1'b0;
      score_buf_q <= 1'b0;
      run_buf_q <= 1'b0;
    end
    else begin
      if (accept_query) begin
        buffer_state_q[fill_buf_q] <= BUF_FILL;
        fill_buf_q <= !fill_buf_q;
      end
      if (sum_last_q) begin
        buffer_state_q[!fill_buf_q] <= BUF_READY;
      end
      if (aim_start) begin
        buffer_state_q[score_buf_q] <= BUF_SCORE;
      end
      if ((sequence_state_q == SEQ_SCORE) && !scorer_busy && !handover) begin
        buffer_state_q[score_buf_q] <= BUF_SELECT;
      end
      if (handover) begin
        buffer_state_q[score_buf_q] <= BUF_RUN;
        score_buf_q <= !score_buf_q;
      end
      if (group_reads_done) begin
        buffer_state_q[run_buf_q] <= BUF_IDLE;
        run_buf_q <= !run_buf_q;
      end
    end
  end

  // Selection context of the scored group
  assign sel_tag = context_tag_q[score_buf_q];
  assign sel_count = context_snapshot_q[score_buf_q];
  assign sel_scale = context_scale_q[score_buf_q];
  assign sel_flags = context_flags_q[score_buf_q];
  assign sel_qbuf = score_buf_q;

endmodule

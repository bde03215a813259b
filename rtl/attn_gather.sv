// Gather controller, bank channels and read-data select

module attn_gather
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // selection
  input  logic         sel_valid,
  output logic         sel_ready,
  input  logic [47:0]  sel_block,
  input  logic [7:0]   sel_slot_valid,
  input  logic [15:0]  sel_tag,
  input  logic [10:0]  sel_count,
  input  logic [31:0]  sel_scale,
  input  logic [2:0]   sel_flags,
  input  logic         sel_qbuf,
  // countdown
  output logic         gather_busy,
  output logic [15:0]  gather_remaining,
  output logic         gather_advance,
  output logic         group_reads_done,
  // query buffer
  output logic         qbuf_rd_en,
  output logic         qbuf_rd_sel,
  output logic [6:0]   qbuf_rd_addr,
  // append writes
  input  logic         kv_wr_valid,
  output logic         kv_wr_ready,
  input  logic [3:0]   kv_wr_bank,
  input  logic [7:0]   kv_wr_addr,
  input  logic [255:0] kv_wr_data,
  // accumulators drained
  input  logic         drain_done,
  // group context
  output logic [47:0]  context_block,
  output logic [7:0]   context_slot_valid,
  output logic [15:0]  context_tag,
  output logic [10:0]  context_count,
  output logic [31:0]  context_scale,
  output logic [2:0]   context_flags,
  // lane stream
  output logic [255:0] operand,
  output logic         lane_valid,
  output logic         lane_value,
  output logic [$clog2(64 / LANES)-1:0] lane_chunk,
  output logic [3:0]   lane_token,
  output logic [2:0]   lane_block,
  output logic         lane_unmasked,
  output logic         query_valid,
  output logic [3:0]   query_word
);

  localparam int CHUNKS = 64 / LANES;
  localparam int CHUNK_BITS = $clog2(CHUNKS);
  localparam int WORD_CHUNKS = CHUNKS / 2;
  localparam int PASS_STEPS = 16 * CHUNKS;
  localparam int PASS_BITS = $clog2(PASS_STEPS);
  localparam int PROLOGUE = CHUNKS >= 15 ? 0 : 15 - CHUNKS;
  localparam int TOTAL = PROLOGUE + 128 * PASS_STEPS;
  localparam logic signed [16:0] START = 17'(-PROLOGUE);
  localparam logic signed [16:0] QUERY_END = 17'(16 - PROLOGUE);

  // Group context

  logic        busy_q;
  logic [15:0] remaining_q;
  logic signed [16:0] position_q;
  logic        drain_owed_q;
  logic [47:0] block_q;
  logic [7:0]  slot_valid_q;
  logic [15:0] tag_q;
  logic [10:0] count_q;
  logic [31:0] scale_q;
  logic [2:0]  flags_q;
  logic        qbuf_q;

  logic        accept;
  logic        stall;
  logic        advance;

  assign sel_ready = !busy_q;
  assign accept = !busy_q && sel_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      block_q <= sel_block;
      slot_valid_q <= sel_slot_valid;
      tag_q <= sel_tag;
      count_q <= sel_count;
      scale_q <= sel_scale;
      flags_q <= sel_flags;
      qbuf_q <= sel_qbuf;
    end
  end

  assign context_block = block_q;
  assign context_slot_valid = slot_valid_q;
  assign context_tag = tag_q;
  assign context_count = count_q;
  assign context_scale = scale_q;
  assign context_flags = flags_q;

  // Step decode; the first step of a group is formed from the selection itself

  logic signed [16:0] position;
  logic [47:0] blocks;
  logic [7:0]  slots;
  logic [10:0] count;
  logic        main;
  logic [PASS_BITS-1:0] step;
  logic [3:0]  pass;
  logic [2:0]  head;
  logic [CHUNK_BITS-1:0] chunk;
  logic [3:0]  token;
  logic        word;
  logic        value;
  logic [2:0]  slot;
  logic [5:0]  block;
  logic        unmasked;
  logic        early_read;
  logic        read;
  logic        query_read;
  logic [2:0]  query_head;
  logic [3:0]  query_index;

  assign position = accept ? START : position_q;
  assign blocks = accept ? sel_block : block_q;
  assign slots = accept ? sel_slot_valid : slot_valid_q;
  assign count = accept ? sel_count : count_q;

  assign main = position >= 17'sd0;
  assign step = position[PASS_BITS-1:0];
  assign pass = position[PASS_BITS +: 4];
  assign head = position[PASS_BITS + 4 +: 3];
  assign chunk = step[CHUNK_BITS-1:0];
  assign token = step[CHUNK_BITS +: 4];
  assign word = chunk[CHUNK_BITS-1];

  // Pass order of a head: QK0 QK1 PV0 QK2 PV1 ... QK7 PV6 PV7
  always_comb begin
    if (!main || pass == 4'd0) begin
      value = 1'b0;
      slot = 3'd0;
    end
    else if (pass == 4'd15) begin
      value = 1'b1;
      slot = 3'd7;
    end
    else if (pass[0]) begin
      value = 1'b0;
      slot = 3'((pass + 4'd1) >> 1);
    end
    else begin
      value = 1'b1;
      slot = 3'((pass >> 1) - 4'd1);
    end
  end

  assign block = blocks[6 * slot +: 6];
  assign unmasked = slots[slot] && {1'b0, block, main ? token : 4'd0} < count;

  // Read word 0 of the first pass right away and hold it through the query load
  assign early_read = PROLOGUE > 0 && position == START;
  assign read = unmasked && (early_read || (main && chunk[CHUNK_BITS-2:0] == '0 && !(PROLOGUE > 0 && position == 17'sd0)));

  // Head 0 query at the group start, the next head's during PV7
  always_comb begin
    if (position < QUERY_END) begin
      query_read = 1'b1;
      query_head = 3'd0;
      query_index = 4'(position - START);
    end
    else if (pass == 4'd15 && step < PASS_BITS'(16) && head != 3'd7) begin
      query_read = 1'b1;
      query_head = head + 3'd1;
      query_index = step[3:0];
    end
    else begin
      query_read = 1'b0;
      query_head = 3'd0;
      query_index = 4'd0;
    end
  end

  // Schedule

  assign stall = busy_q && main && pass == 4'd2 && step == '0 && drain_owed_q;
  assign advance = accept || (busy_q && !stall);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      remaining_q <= 16'd0;
      position_q <= 17'sd0;
    end
    else if (accept) begin
      busy_q <= 1'b1;
      remaining_q <= 16'(TOTAL - 1);
      position_q <= START + 17'sd1;
    end
    else if (advance) begin
      busy_q <= remaining_q != 16'd1;
      remaining_q <= remaining_q - 16'd1;
      position_q <= position_q + 17'sd1;
    end
  end

  // The lanes take PV0 of a head only after the previous head has been drained
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_owed_q <= 1'b0;
    end
    else if (advance && main && pass == 4'd15 && step == '0) begin
      drain_owed_q <= 1'b1;
    end
    else if (drain_done) begin
      drain_owed_q <= 1'b0;
    end
  end

  logic reads_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_done_q <= 1'b0;
    end
    else begin
      reads_done_q <= advance && busy_q && remaining_q == 16'(WORD_CHUNKS);
    end
  end

  assign gather_busy = busy_q;
  assign gather_remaining = busy_q ? remaining_q : 16'd0;
  assign gather_advance = advance;
  assign group_reads_done = reads_done_q;

  // Command registers

  logic       read_q;
  logic [2:0] read_bank_q;
  logic       read_value_q;
  logic [7:0] read_address_q;
  logic       query_read_q;
  logic [6:0] query_address_q;
  logic       op_valid_q;
  logic       op_value_q;
  logic [CHUNK_BITS-1:0] op_chunk_q;
  logic [3:0] op_token_q;
  logic [2:0] op_block_q;
  logic       op_unmasked_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      query_read_q <= 1'b0;
      op_valid_q <= 1'b0;
    end
    else begin
      read_q <= advance && read;
      query_read_q <= advance && query_read;
      op_valid_q <= advance && main;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && read) begin
      read_bank_q <= block[5:3];
      read_value_q <= value;
      read_address_q <= {block[2:0], main ? token : 4'd0, main ? word : 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (advance && query_read) begin
      query_address_q <= {query_head, query_index};
    end
  end

  always_ff @(posedge clk) begin
    if (advance && main) begin
      op_value_q <= value;
      op_chunk_q <= chunk;
      op_token_q <= token;
      op_block_q <= slot;
      op_unmasked_q <= unmasked;
    end
  end

  assign qbuf_rd_en = query_read_q;
  assign qbuf_rd_sel = qbuf_q;
  assign qbuf_rd_addr = query_address_q;

  // Channels and banks

  logic [7:0]   write_accept;
  logic [7:0]   write_pending;
  logic [255:0] channel_data [8];
  logic [7:0]   key_enable;
  logic [7:0]   key_write;
  logic [7:0]   key_address [8];
  logic [7:0]   value_enable;
  logic [7:0]   value_write;
  logic [7:0]   value_address [8];
  logic [255:0] bank_write_data [8];
  logic [255:0] key_data [8];
  logic [255:0] value_data [8];

  assign kv_wr_ready = !write_pending[kv_wr_bank[2:0]];

  for (genvar b = 0; b < 8; b++) begin : g_channel
    assign write_accept[b] = kv_wr_valid && kv_wr_ready && kv_wr_bank[2:0] == 3'(b);

    attn_gather_channel #(
      .CHANNEL (b)
    ) u_channel (
      .clk             (clk),
      .rst             (rst),
      .read_valid      (read_q),
      .read_bank       (read_bank_q),
      .read_value      (read_value_q),
      .read_address    (read_address_q),
      .write_accept    (write_accept[b]),
      .write_value     (kv_wr_bank[3]),
      .write_address   (kv_wr_addr),
      .write_data      (kv_wr_data),
      .write_pending   (write_pending[b]),
      .key_enable      (key_enable[b]),
      .key_write       (key_write[b]),
      .key_address     (key_address[b]),
      .value_enable    (value_enable[b]),
      .value_write     (value_write[b]),
      .value_address   (value_address[b]),
      .bank_write_data (bank_write_data[b]),
      .key_data        (key_data[b]),
      .value_data      (value_data[b]),
      .read_data       (channel_data[b])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_kbank
    attn_sram_256x256 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (key_enable[b]),
      .write      (key_write[b]),
      .address    (key_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (key_data[b])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_vbank
    attn_sram_256x256 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (value_enable[b]),
      .write      (value_write[b]),
      .address    (value_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (value_data[b])
    );
  end

  // Select tree into the operand register

  logic [255:0] selected;

  always_comb begin
    selected = '0;
    for (int b = 0; b < 8; b++) begin
      selected = selected | channel_data[b];
    end
  end

  logic         read_1_q;
  logic         read_2_q;
  logic [255:0] operand_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_1_q <= 1'b0;
      read_2_q <= 1'b0;
    end
    else begin
      read_1_q <= read_q;
      read_2_q <= read_1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_2_q) begin
      operand_q <= selected;
    end
  end

  assign operand = operand_q;

  // Lane descriptors meet their bank word in the operand register three cycles on

  logic       op_valid_1_q;
  logic       op_valid_2_q;
  logic       op_valid_3_q;
  logic       op_value_1_q;
  logic       op_value_2_q;
  logic       op_value_3_q;
  logic [CHUNK_BITS-1:0] op_chunk_1_q;
  logic [CHUNK_BITS-1:0] op_chunk_2_q;
  logic [CHUNK_BITS-1:0] op_chunk_3_q;
  logic [3:0] op_token_1_q;
  logic [3:0] op_token_2_q;
  logic [3:0] op_token_3_q;
  logic [2:0] op_block_1_q;
  logic [2:0] op_block_2_q;
  logic [2:0] op_block_3_q;
  logic       op_unmasked_1_q;
  logic       op_unmasked_2_q;
  logic       op_unmasked_3_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_1_q <= 1'b0;
      op_valid_2_q <= 1'b0;
      op_valid_3_q <= 1'b0;
    end
    else begin
      op_valid_1_q <= op_valid_q;
      op_valid_2_q <= op_valid_1_q;
      op_valid_3_q <= op_valid_2_q;
    end
  end

  always_ff @(posedge clk) begin
    op_value_1_q <= op_value_q;
    op_value_2_q <= op_value_1_q;
    op_value_3_q <= op_value_2_q;
    op_chunk_1_q <= op_chunk_q;
    op_chunk_2_q <= op_chunk_1_q;
    op_chunk_3_q <= op_chunk_2_q;
    op_token_1_q <= op_token_q;
    op_token_2_q <= op_token_1_q;
    op_token_3_q <= op_token_2_q;
    op_block_1_q <= op_block_q;
    op_block_2_q <= op_block_1_q;
    op_block_3_q <= op_block_2_q;
    op_unmasked_1_q <= op_unmasked_q;
    op_unmasked_2_q <= op_unmasked_1_q;
    op_unmasked_3_q <= op_unmasked_2_q;
  end

  assign lane_valid = op_valid_3_q;
  assign lane_value = op_value_3_q;
  assign lane_chunk = op_chunk_3_q;
  assign lane_token = op_token_3_q;
  assign lane_block = op_block_3_q;
  assign lane_unmasked = op_unmasked_3_q;

  // Query words arrive one cycle after the read

  logic       query_valid_q;
  logic [3:0] query_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      query_valid_q <= 1'b0;
    end
    else begin
      query_valid_q <= query_read_q;
    end
  end

  always_ff @(posedge clk) begin
    query_word_q <= query_address_q[3:0];
  end

  assign query_valid = query_valid_q;
  assign query_word = query_word_q;

endmodule

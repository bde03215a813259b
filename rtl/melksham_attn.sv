// Melksham-ATTN top level

module melksham_attn (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         tc_in_valid,
  output logic         tc_in_ready,
  input  logic [255:0] tc_in_data,
  output logic         tc_out_valid,
  input  logic         tc_out_ready,
  output logic [255:0] tc_out_data,
  input  logic         noc_kv_valid,
  output logic         noc_kv_ready,
  input  logic [63:0]  noc_kv_data,
  input  logic         scan_en,
  input  logic [attn_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [attn_pkg::SCAN_CHAINS-1:0] scan_out
);

  // Core reset: the synchronizer output closes the ports, the next register resets the logic
  logic core_rst_port;
  logic core_rst_q;
  logic core_rst;

  attn_reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_rst_port)
  );

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_port;
  end

  assign core_rst = core_rst_q;

  // NoC reset
  logic noc_rst_port;
  logic noc_rst_q;
  logic noc_rst;

  attn_reset_sync u_noc_reset_sync (
    .clk     (noc_clk),
    .reset_n (noc_rst_n),
    .reset   (noc_rst_port)
  );

  always_ff @(posedge noc_clk) begin
    noc_rst_q <= noc_rst_port;
  end

  assign noc_rst = noc_rst_q;

  // Tensor-core input port
  logic         tc_in_valid_q;
  logic         tc_in_ready_q;
  logic [255:0] tc_in_data_q;
  logic         tc_in_accept;
  logic         tc_in_room;

  assign tc_in_accept = tc_in_valid && tc_in_ready_q;

  always_ff @(posedge core_clk) begin
    if (core_rst_port) begin
      tc_in_valid_q <= 1'b0;
      tc_in_ready_q <= 1'b0;
    end
    else begin
      tc_in_valid_q <= tc_in_accept;
      tc_in_ready_q <= !core_rst && tc_in_room;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tc_in_accept) begin
      tc_in_data_q <= tc_in_data;
    end
  end

  assign tc_in_ready = tc_in_ready_q;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Decoder and sequencer
  logic [1:0]   qbuf_write_en;
  logic [6:0]   qbuf_write_addr;
  logic [63:0]  qbuf_write_data;
  logic [511:0] query;
  logic [10:0]  token_count;
  logic [3:0]   pool_shift;
  logic         hold_request;
  logic         hold_grant;
  logic         clear_request;
  logic         clear_done;
  logic         overflow;
  logic         score_start;
  logic [6:0]   score_blocks;
  logic         scorer_busy;
  logic         sel_valid;
  logic         sel_ready;
  logic [47:0]  sel_block;
  logic [7:0]   sel_slot_valid;
  logic [15:0]  sel_tag;
  logic [10:0]  sel_count;
  logic [31:0]  sel_scale;
  logic [2:0]   sel_flags;
  logic         sel_qbuf;
  logic         gather_busy;
  logic [15:0]  gather_remaining;
  logic         gather_advance;
  logic         group_reads_done;

  attn_cmd u_cmd (
    .clk              (core_clk),
    .rst              (core_rst),
    .in_valid         (tc_in_valid_q),
    .in_data          (tc_in_data_q),
    .in_accept        (tc_in_accept),
    .in_room          (tc_in_room),
    .qbuf_write_en    (qbuf_write_en),
    .qbuf_write_addr  (qbuf_write_addr),
    .qbuf_write_data  (qbuf_write_data),
    .query            (query),
    .token_count      (token_count),
    .pool_shift       (pool_shift),
    .hold_request     (hold_request),
    .hold_grant       (hold_grant),
    .clear_request    (clear_request),
    .clear_done       (clear_done),
    .overflow         (overflow),
    .score_start      (score_start),
    .score_blocks     (score_blocks),
    .scorer_busy      (scorer_busy),
    .sel_valid        (sel_valid),
    .sel_ready        (sel_ready),
    .sel_tag          (sel_tag),
    .sel_count        (sel_count),
    .sel_scale        (sel_scale),
    .sel_flags        (sel_flags),
    .sel_qbuf         (sel_qbuf),
    .gather_busy      (gather_busy),
    .gather_remaining (gather_remaining),
    .group_reads_done (group_reads_done)
  );

  // Query buffers
  logic        qbuf_rd_en;
  logic        qbuf_rd_sel;
  logic [6:0]  qbuf_rd_addr;
  logic [63:0] qbuf_rd_data;
  logic [63:0] qbuf_read_data [2];
  logic        qbuf_read_sel_q;

  for (genvar i = 0; i < 2; i++) begin : g_qbuf
    attn_regfile_128x64 u_qbuf (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .write_en   (qbuf_write_en[i]),
      .write_addr (qbuf_write_addr),
      .write_data (qbuf_write_data),
      .read_en    (qbuf_rd_en && (qbuf_rd_sel == i[0])),
      .read_addr  (qbuf_rd_addr),
      .read_data  (qbuf_read_data[i])
    );
  end

  always_ff @(posedge core_clk) begin
    if (qbuf_rd_en) begin
      qbuf_read_sel_q <= qbuf_rd_sel;
    end
  end

  assign qbuf_rd_data = qbuf_read_data[qbuf_read_sel_q];

  // NoC FIFO
  logic        fifo_write_en;
  logic [5:0]  fifo_write_addr;
  logic [63:0] fifo_write_data;
  logic        fifo_read_en;
  logic [5:0]  fifo_read_addr;
  logic [63:0] fifo_read_data;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray;
  logic        flush_request;
  logic        flush_acknowledge;

  attn_noc_port u_noc_port (
    .clk                 (noc_clk),
    .rst_port            (noc_rst_port),
    .rst                 (noc_rst),
    .noc_kv_valid        (noc_kv_valid),
    .noc_kv_ready        (noc_kv_ready),
    .noc_kv_data         (noc_kv_data),
    .fifo_write_en       (fifo_write_en),
    .fifo_write_addr     (fifo_write_addr),
    .fifo_write_data     (fifo_write_data),
    .write_gray          (write_gray),
    .read_gray_async     (read_gray),
    .flush_request_async (flush_request),
    .flush_acknowledge   (flush_acknowledge)
  );

  attn_regfile_64x64 u_noc_fifo (
    .write_clk  (noc_clk),
    .read_clk   (core_clk),
    .scan_en    (scan_en),
    .write_en   (fifo_write_en),
    .write_addr (fifo_write_addr),
    .write_data (fifo_write_data),
    .read_en    (fifo_read_en),
    .read_addr  (fifo_read_addr),
    .read_data  (fifo_read_data)
  );

  // Append path
  logic         kv_wr_valid;
  logic         kv_wr_ready;
  logic [3:0]   kv_wr_bank;
  logic [7:0]   kv_wr_addr;
  logic [255:0] kv_wr_data;
  logic         pool_write_en;
  logic [7:0]   pool_write_addr;
  logic [127:0] pool_write_data;

  attn_append u_append (
    .clk                     (core_clk),
    .rst                     (core_rst),
    .fifo_read_en            (fifo_read_en),
    .fifo_read_addr          (fifo_read_addr),
    .fifo_read_data          (fifo_read_data),
    .read_gray               (read_gray),
    .write_gray_async        (write_gray),
    .flush_request           (flush_request),
    .flush_acknowledge_async (flush_acknowledge),
    .pool_shift              (pool_shift),
    .hold_request            (hold_request),
    .hold_grant              (hold_grant),
    .clear_request           (clear_request),
    .clear_done              (clear_done),
    .token_count             (token_count),
    .overflow                (overflow),
    .kv_wr_valid             (kv_wr_valid),
    .kv_wr_ready             (kv_wr_ready),
    .kv_wr_bank              (kv_wr_bank),
    .kv_wr_addr              (kv_wr_addr),
    .kv_wr_data              (kv_wr_data),
    .pool_write_en           (pool_write_en),
    .pool_write_addr         (pool_write_addr),
    .pool_write_data         (pool_write_data)
  );

  // Pooled keys: the append path writes only while the scorer is held off
  logic         pool_read_en;
  logic [7:0]   pool_read_addr;
  logic [127:0] pool_read_data;

  attn_sram_256x128 u_pooled (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (pool_read_en || pool_write_en),
    .write_en   (pool_write_en),
    .addr       (pool_write_en ? pool_write_addr : pool_read_addr),
    .write_data (pool_write_data),
    .read_data  (pool_read_data)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!(pool_read_en && pool_write_en));
    end
  end

  // Scorer and selector
  logic        topk_clear;
  logic        topk_insert;
  logic [20:0] topk_score;
  logic [5:0]  topk_block;
  logic        topk_last;
  logic        topk_empty;

  attn_scorer u_scorer (
    .clk            (core_clk),
    .rst            (core_rst),
    .start          (score_start),
    .block_count    (score_blocks),
    .query          (query),
    .engine_busy    (gather_busy),
    .gather_advance (gather_advance),
    .busy           (scorer_busy),
    .pool_read_en   (pool_read_en),
    .pool_read_addr (pool_read_addr),
    .pool_read_data (pool_read_data),
    .topk_clear     (topk_clear),
    .topk_insert    (topk_insert),
    .topk_score     (topk_score),
    .topk_block     (topk_block),
    .topk_last      (topk_last),
    .topk_empty     (topk_empty)
  );

  attn_topk u_topk (
    .clk            (core_clk),
    .rst            (core_rst),
    .clear          (topk_clear),
    .insert_valid   (topk_insert),
    .insert_score   (topk_score),
    .insert_block   (topk_block),
    .insert_last    (topk_last),
    .finish_empty   (topk_empty),
    .sel_valid      (sel_valid),
    .sel_ready      (sel_ready),
    .sel_block      (sel_block),
    .sel_slot_valid (sel_slot_valid)
  );

  // Attention engine
  attn_engine u_engine (
    .clk              (core_clk),
    .rst              (core_rst),
    .rst_port         (core_rst_port),
    .scan_en          (scan_en),
    .sel_valid        (sel_valid),
    .sel_ready        (sel_ready),
    .sel_block        (sel_block),
    .sel_slot_valid   (sel_slot_valid),
    .sel_tag          (sel_tag),
    .sel_count        (sel_count),
    .sel_scale        (sel_scale),
    .sel_flags        (sel_flags),
    .sel_qbuf         (sel_qbuf),
    .gather_busy      (gather_busy),
    .gather_remaining (gather_remaining),
    .gather_advance   (gather_advance),
    .group_reads_done (group_reads_done),
    .qbuf_rd_en       (qbuf_rd_en),
    .qbuf_rd_sel      (qbuf_rd_sel),
    .qbuf_rd_addr     (qbuf_rd_addr),
    .qbuf_rd_data     (qbuf_rd_data),
    .kv_wr_valid      (kv_wr_valid),
    .kv_wr_ready      (kv_wr_ready),
    .kv_wr_bank       (kv_wr_bank),
    .kv_wr_addr       (kv_wr_addr),
    .kv_wr_data       (kv_wr_data),
    .out_valid        (tc_out_valid),
    .out_ready        (tc_out_ready),
    .out_data         (tc_out_data)
  );

endmodule

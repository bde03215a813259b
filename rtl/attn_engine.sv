// Attention engine

module attn_engine
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_en,
  // selection and group context
  input  logic         sel_valid,
  output logic         sel_ready,
  input  logic [47:0]  sel_block,
  input  logic [7:0]   sel_slot_valid,
  input  logic [15:0]  sel_tag,
  input  logic [10:0]  sel_count,
  input  logic [31:0]  sel_scale,
  input  logic [2:0]   sel_flags,
  input  logic         sel_qbuf,
  // gather countdown
  output logic         gather_busy,
  output logic [15:0]  gather_remaining,
  output logic         gather_advance,
  output logic         group_reads_done,
  // query buffer read port
  output logic         qbuf_rd_en,
  output logic         qbuf_rd_sel,
  output logic [6:0]   qbuf_rd_addr,
  input  logic [63:0]  qbuf_rd_data,
  // append writes
  input  logic         kv_wr_valid,
  output logic         kv_wr_ready,
  input  logic [3:0]   kv_wr_bank,
  input  logic [7:0]   kv_wr_addr,
  input  logic [255:0] kv_wr_data,
  // results
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data
);

  localparam int CHUNK_BITS = $clog2(64 / LANES);
  localparam int LANE_BITS = $clog2(LANES);

  logic [47:0]  context_block;
  logic [7:0]   context_slot_valid;
  logic [15:0]  context_tag;
  logic [10:0]  context_count;
  logic [31:0]  context_scale;
  logic [2:0]   context_flags;
  logic [255:0] operand;
  logic         lane_valid;
  logic         lane_value;
  logic [CHUNK_BITS-1:0] lane_chunk;
  logic [3:0]   lane_token;
  logic [2:0]   lane_block;
  logic         lane_unmasked;
  logic         query_valid;
  logic [3:0]   query_word;
  logic         probability_parity;
  logic [3:0]   probability_token;
  logic [15:0]  probability;
  logic         delta_parity;
  logic [16:0]  delta;
  logic         score_valid;
  logic [31:0]  score;
  logic         head_done;
  logic         drain_rotate;
  logic [LANE_BITS-1:0] drain_lane;
  logic [31:0]  drain_value;
  logic         drain_done;
  logic         result_ready;
  logic         result_valid;
  logic [6:0]   result_index;
  logic [31:0]  result_value;
  logic [127:0] result_header;
  logic [31:0]  result_max;

  attn_gather u_gather (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .sel_valid          (sel_valid),
    .sel_ready          (sel_ready),
    .sel_block          (sel_block),
    .sel_slot_valid     (sel_slot_valid),
    .sel_tag            (sel_tag),
    .sel_count          (sel_count),
    .sel_scale          (sel_scale),
    .sel_flags          (sel_flags),
    .sel_qbuf           (sel_qbuf),
    .gather_busy        (gather_busy),
    .gather_remaining   (gather_remaining),
    .gather_advance     (gather_advance),
    .group_reads_done   (group_reads_done),
    .qbuf_rd_en         (qbuf_rd_en),
    .qbuf_rd_sel        (qbuf_rd_sel),
    .qbuf_rd_addr       (qbuf_rd_addr),
    .kv_wr_valid        (kv_wr_valid),
    .kv_wr_ready        (kv_wr_ready),
    .kv_wr_bank         (kv_wr_bank),
    .kv_wr_addr         (kv_wr_addr),
    .kv_wr_data         (kv_wr_data),
    .drain_done         (drain_done),
    .context_block      (context_block),
    .context_slot_valid (context_slot_valid),
    .context_tag        (context_tag),
    .context_count      (context_count),
    .context_scale      (context_scale),
    .context_flags      (context_flags),
    .operand            (operand),
    .lane_valid         (lane_valid),
    .lane_value         (lane_value),
    .lane_chunk         (lane_chunk),
    .lane_token         (lane_token),
    .lane_block         (lane_block),
    .lane_unmasked      (lane_unmasked),
    .query_valid        (query_valid),
    .query_word         (query_word)
  );

  attn_lanes u_lanes (
    .clk                (clk),
    .rst                (rst),
    .operand            (operand),
    .lane_valid         (lane_valid),
    .lane_value         (lane_value),
    .lane_chunk         (lane_chunk),
    .lane_token         (lane_token),
    .lane_block         (lane_block),
    .lane_unmasked      (lane_unmasked),
    .query_valid        (query_valid),
    .query_word         (query_word),
    .query_data         (qbuf_rd_data),
    .probability_parity (probability_parity),
    .probability_token  (probability_token),
    .probability        (probability),
    .delta_parity       (delta_parity),
    .delta              (delta),
    .score_valid        (score_valid),
    .score              (score),
    .head_done          (head_done),
    .drain_rotate       (drain_rotate),
    .drain_lane         (drain_lane),
    .drain_value        (drain_value)
  );

  attn_softmax u_softmax (
    .clk                (clk),
    .rst                (rst),
    .context_block      (context_block),
    .context_slot_valid (context_slot_valid),
    .context_tag        (context_tag),
    .context_count      (context_count),
    .context_scale      (context_scale),
    .context_flags      (context_flags),
    .score_valid        (score_valid),
    .score              (score),
    .probability_parity (probability_parity),
    .probability_token  (probability_token),
    .probability        (probability),
    .delta_parity       (delta_parity),
    .delta              (delta),
    .head_done          (head_done),
    .drain_rotate       (drain_rotate),
    .drain_lane         (drain_lane),
    .drain_value        (drain_value),
    .drain_done         (drain_done),
    .result_ready       (result_ready),
    .result_valid       (result_valid),
    .result_index       (result_index),
    .result_value       (result_value),
    .result_header      (result_header),
    .result_max         (result_max)
  );

  attn_result u_result (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .value_valid    (result_valid),
    .value_index    (result_index),
    .value          (result_value),
    .header         (result_header),
    .max            (result_max),
    .assembly_empty (result_ready),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data)
  );

endmodule

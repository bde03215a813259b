// NoC append port and FIFO write side

module attn_noc_port (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,
  input  logic        noc_kv_valid,
  output logic        noc_kv_ready,
  input  logic [63:0] noc_kv_data,
  output logic        fifo_write_en,
  output logic [5:0]  fifo_write_addr,
  output logic [63:0] fifo_write_data,
  output logic [6:0]  write_gray,
  input  logic [6:0]  read_gray_async,
  input  logic        flush_request_async,
  output logic        flush_acknowledge
);

  // Port registers
  logic        port_valid_q;
  logic [63:0] port_data_q;
  logic        port_ready_q;
  logic        accepted;

  assign accepted = noc_kv_valid && port_ready_q;

  // Crossings from the core
  logic [6:0] read_gray_sync;
  logic       flush_request_sync;

  attn_sync #(.WIDTH(7)) u_read_gray_sync (
    .clk      (clk),
    .in_async (read_gray_async),
    .out_sync (read_gray_sync)
  );

  attn_sync #(.WIDTH(1)) u_flush_request_sync (
    .clk      (clk),
    .in_async (flush_request_async),
    .out_sync (flush_request_sync)
  );

  // Flush handshake. After a NoC reset the acknowledge stays high until a
  // whole request pulse has been seen, so the core empties its side as well.
  logic flush_ack_q;
  logic reset_pending_q;
  logic request_seen_q;
  logic flushing;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_ack_q <= 1'b1;
      reset_pending_q <= 1'b1;
      request_seen_q <= 1'b0;
    end
    else begin
      flush_ack_q <= flush_request_sync || reset_pending_q;
      if (flush_request_sync) begin
        request_seen_q <= 1'b1;
      end
      if (request_seen_q && !flush_request_sync) begin
        reset_pending_q <= 1'b0;
      end
    end
  end

  assign flushing = flush_ack_q || flush_request_sync || reset_pending_q;
  assign flush_acknowledge = flush_ack_q;

  // Beat count of the sender's tokens; a core reset leaves it alone
  logic [3:0] beat_count_q;
  logic       discard_q;
  logic       keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count_q <= '0;
    end
    else if (port_valid_q) begin
      beat_count_q <= beat_count_q + 4'd1;
    end
  end

  // Drop beats after a flush up to the next token boundary
  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      discard_q <= 1'b1;
    end
    else if (beat_count_q == 4'd0) begin
      discard_q <= 1'b0;
    end
  end

  assign keep = !discard_q || (beat_count_q == 4'd0);

  // Write pointer
  logic [6:0] write_ptr_q;
  logic [6:0] write_ptr_next;
  logic [6:0] wr_gray_q;
  logic [6:0] read_ptr_q;
  logic       write;

  assign write = port_valid_q && keep && !flushing;
  assign write_ptr_next = flushing ? 7'd0 : write_ptr_q + {6'd0, write};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      wr_gray_q <= '0;
      read_ptr_q <= '0;
    end
    else begin
      write_ptr_q <= write_ptr_next;
      wr_gray_q <= write_ptr_next ^ (write_ptr_next >> 1);
      for (int i = 0; i < 7; i++) begin
        read_ptr_q[i] <= ^(read_gray_sync >> i);
      end
    end
  end

  assign write_gray = wr_gray_q;
  assign fifo_write_en = write;
  assign fifo_write_addr = write_ptr_q[5:0];
  assign fifo_write_data = port_data_q;

  // Open the port only with room for the beat in the port register and one more
  logic [7:0] used;
  logic       room;

  assign used = {1'b0, write_ptr_q - read_ptr_q} + {7'd0, port_valid_q};
  assign room = accepted ? (used <= 8'd62) : (used <= 8'd63);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      port_valid_q <= 1'b0;
      port_ready_q <= 1'b0;
    end
    else begin
      port_valid_q <= accepted;
      port_ready_q <= !rst && !flushing && room;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      port_data_q <= noc_kv_data;
    end
  end

  assign noc_kv_ready = port_ready_q;

endmodule

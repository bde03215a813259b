// Result packer and tc_out port registers

module attn_result (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  // values of the head in beat order
  input  logic         value_valid,
  input  logic [6:0]   value_index,
  input  logic [31:0]  value,
  input  logic [127:0] header,
  input  logic [31:0]  max,
  output logic         assembly_empty,
  // port
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data
);

  logic [255:0] assembly_q;
  logic [2:0]   fill_q;
  logic         full_q;
  logic         move;
  logic [2:0]   slot;

  logic         out_valid_q;
  logic [255:0] out_data_q;

  assign move = full_q && (!out_valid_q || out_ready);
  assign slot = 3'(value_index - 7'd1);

  // Collect a header or eight accumulators
  always_ff @(posedge clk) begin
    if (value_valid) begin
      if (value_index == 7'd0) begin
        assembly_q <= {64'd0, value, max, header};
      end
      else begin
        for (int i = 0; i < 8; i++) begin
          if (slot == 3'(i)) begin
            assembly_q[32 * i +: 32] <= value;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= 3'd0;
      full_q <= 1'b0;
    end
    else if (value_valid) begin
      if (value_index == 7'd0 || fill_q == 3'd7) begin
        fill_q <= 3'd0;
        full_q <= 1'b1;
      end
      else begin
        fill_q <= fill_q + 3'd1;
      end
    end
    else if (move) begin
      full_q <= 1'b0;
    end
  end

  assign assembly_empty = !full_q && fill_q == 3'd0;

  // Port registers
  always_ff @(posedge clk) begin
    if (rst_port) begin
      out_valid_q <= 1'b0;
    end
    else if (move) begin
      out_valid_q <= 1'b1;
    end
    else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_data_q <= assembly_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule

// Channel sequencer of one K and V bank pair

module attn_gather_channel #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst,
  // read command
  input  logic         read_valid,
  input  logic [2:0]   read_bank,
  input  logic         read_value,
  input  logic [7:0]   read_address,
  // append write
  input  logic         write_accept,
  input  logic         write_value,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  output logic         write_pending,
  // bank pins
  output logic         key_enable,
  output logic         key_write,
  output logic [7:0]   key_address,
  output logic         value_enable,
  output logic         value_write,
  output logic [7:0]   value_address,
  output logic [255:0] bank_write_data,
  input  logic [255:0] key_data,
  input  logic [255:0] value_data,
  // first stage of the read-data select
  output logic [255:0] read_data
);

  logic read_key;
  logic read_val;
  logic write_key;
  logic write_val;

  logic         key_enable_q;
  logic         key_write_q;
  logic [7:0]   key_address_q;
  logic         value_enable_q;
  logic         value_write_q;
  logic [7:0]   value_address_q;
  logic         pending_q;
  logic         pending_value_q;
  logic [7:0]   pending_address_q;
  logic [255:0] write_data_q;
  logic         key_selected_q;
  logic         value_selected_q;

  assign read_key = read_valid && read_bank == 3'(CHANNEL) && !read_value;
  assign read_val = read_valid && read_bank == 3'(CHANNEL) && read_value;

  // A waiting write takes the first cycle its bank is not read
  assign write_key = pending_q && !pending_value_q && !read_key;
  assign write_val = pending_q && pending_value_q && !read_val;

  // Macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      key_enable_q <= 1'b0;
      key_write_q <= 1'b0;
      value_enable_q <= 1'b0;
      value_write_q <= 1'b0;
    end
    else begin
      key_enable_q <= read_key || write_key;
      key_write_q <= write_key;
      value_enable_q <= read_val || write_val;
      value_write_q <= write_val;
    end
  end

  always_ff @(posedge clk) begin
    if (read_key || write_key) begin
      key_address_q <= read_key ? read_address : pending_address_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_val || write_val) begin
      value_address_q <= read_val ? read_address : pending_address_q;
    end
  end

  // Write buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end
    else if (write_accept) begin
      pending_q <= 1'b1;
    end
    else if (write_key || write_val) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      pending_value_q <= write_value;
      pending_address_q <= write_address;
      write_data_q <= write_data;
    end
  end

  assign write_pending = pending_q;

  assign key_enable = key_enable_q;
  assign key_write = key_write_q;
  assign key_address = key_address_q;
  assign value_enable = value_enable_q;
  assign value_write = value_write_q;
  assign value_address = value_address_q;
  assign bank_write_data = write_data_q;

  // Read data is valid in the cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      key_selected_q <= 1'b0;
      value_selected_q <= 1'b0;
    end
    else begin
      key_selected_q <= key_enable_q && !key_write_q;
      value_selected_q <= value_enable_q && !value_write_q;
    end
  end

  assign read_data = ({256{key_selected_q}} & key_data) | ({256{value_selected_q}} & value_data);

endmodule

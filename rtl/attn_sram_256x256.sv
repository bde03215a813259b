// K or V bank

module attn_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Keep the macro idle during scan shift
  fakeram7_256x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write & ~scan_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable & ~scan_en)
  );

endmodule

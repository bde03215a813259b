// Reset synchronizer

module attn_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic meta_q;
  logic sync_q;

  // Sample the low-active pin directly, so no gate sits before the first stage
  always_ff @(posedge clk) begin
    meta_q <= reset_n;
    sync_q <= meta_q;
  end

  assign reset = !sync_q;

endmodule

// Melksham-ATTN parameters

package attn_pkg;

  // Lane count (4, 8 or 16)
  localparam int LANES = 4;

  // Scan chains: chain 0 on noc_clk, the rest on core_clk
  localparam int SCAN_CHAINS = 20;

endpackage

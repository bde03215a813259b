// Reserved-slot logic of the ECO revision

module attn_eco_slots (
  input  logic        insert_valid_n,
  input  logic [5:0]  insert_block_n,
  input  logic        insert_last_n,
  input  logic [10:0] count,
  output logic        rank_n,
  output logic [5:0]  newest_block,
  output logic        block0_used,
  output logic        newest_used
);

  // Keep block 0 and the group's last score out of the ranking
  assign rank_n = insert_valid_n || (&insert_block_n) || !insert_last_n;

  // Block 0 and the newest block, as the gather controller captures them
  assign block0_used = count != 11'd0;
  assign newest_used = count > 11'd16;
  assign newest_block = newest_used ? count[9:4] - {5'd0, count[3:0] == 4'd0} : 6'd0;

endmodule

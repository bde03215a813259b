// Top-8 block selector

module attn_topk #(
  parameter int SCORE_WIDTH = 21
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,
  input  logic                   insert_valid,
  input  logic [SCORE_WIDTH-1:0] insert_score,
  input  logic [5:0]             insert_block,
  input  logic                   insert_last,
  input  logic                   finish_empty,
  output logic                   sel_valid,
  input  logic                   sel_ready,
  output logic [47:0]            sel_block,
  output logic [7:0]             sel_slot_valid
);

  localparam int SLOTS = 8;

  logic signed [SCORE_WIDTH-1:0] score_q [SLOTS];
  logic [5:0]                    block_q [SLOTS];
  logic [SLOTS-1:0]              valid_q;
  logic                          sel_valid_q;

  // Compare the new score with every slot at once
  logic [SLOTS-1:0] beats;
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      beats[i] = !valid_q[i] || ($signed(insert_score) > score_q[i]);
    end
  end

  // Pick each slot's source: the new score, the slot above, or itself
  logic [SLOTS-1:0] take_new;
  logic [SLOTS-1:0] take_above;
  assign take_new = beats & ~{beats[SLOTS-2:0], 1'b0};
  assign take_above = beats & {beats[SLOTS-2:0], 1'b0};

  // Insert in one cycle. Blocks arrive in ascending order, so a tie keeps
  // the older entry first.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_q <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        block_q[i] <= '0;
      end
    end
    else if (insert_valid) begin
      if (take_new[0]) begin
        valid_q[0] <= 1'b1;
        block_q[0] <= insert_block;
      end
      for (int i = 1; i < SLOTS; i++) begin
        if (take_new[i]) begin
          valid_q[i] <= 1'b1;
          block_q[i] <= insert_block;
        end
        else if (take_above[i]) begin
          valid_q[i] <= valid_q[i-1];
          block_q[i] <= block_q[i-1];
        end
      end
    end
  end

  // Keep scores without reset, because a slot is compared only while valid
  always_ff @(posedge clk) begin
    if (insert_valid) begin
      if (take_new[0]) begin
        score_q[0] <= insert_score;
      end
      for (int i = 1; i < SLOTS; i++) begin
        if (take_new[i]) begin
          score_q[i] <= insert_score;
        end
        else if (take_above[i]) begin
          score_q[i] <= score_q[i-1];
        end
      end
    end
  end

  // Offer the list once the last score is in
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sel_valid_q <= 1'b0;
    end
    else if ((insert_valid && insert_last) || finish_empty) begin
      sel_valid_q <= 1'b1;
    end
    else if (sel_ready) begin
      sel_valid_q <= 1'b0;
    end
  end

  assign sel_valid = sel_valid_q;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      sel_block[6*i +: 6] = block_q[i];
    end
  end

  assign sel_slot_valid = valid_q;

endmodule

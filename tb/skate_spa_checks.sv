// These checkers are bound by module name, so they attach to the RTL and find no target in a flat netlist.

module board_ref_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       start_load,
  input logic       center_next,
  input logic [1:0] queue_read
);

  always @(posedge clk) begin
    if (rst_n && (start_load || center_next))
      assert (queue_read < 2'd3) else $error("board_ref row queue read at %0d of 3", queue_read);
  end

endmodule

module segment_queue_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       q_valid,
  input logic [5:0] current,
  input logic [2:0] group_read,
  input logic [2:0] slot_read [4]
);

  always @(posedge clk) begin
    if (rst_n && q_valid) begin
      assert (group_read < 3'd7) else $error("segment_queue group entry read at %0d of 7", group_read);
      for (int s = 0; s < 4; s++)
        if (current[s])
          assert (slot_read[s] < 3'd5) else $error("segment_queue slot %0d entry read at %0d of 5", s, slot_read[s]);
    end
  end

endmodule

module record_stream_checks (
  input logic       clk,
  input logic       rst_core_n,
  input logic [1:0] out_ptr
);

  // done[out_ptr] feeds the output register in every cycle, so every other read by out_ptr is covered too
  always @(posedge clk) begin
    if (rst_core_n)
      assert (out_ptr < 2'd3) else $error("record_stream engine read at %0d of 3", out_ptr);
  end

endmodule

module run_labeler_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       go,
  input logic       x_take,
  input logic       x_union,
  input logic [3:0] eff_rank,
  input logic [3:0] x_rank
);

  // a union of two roots of rank 15 needs rank 16, which the parent table's 4-bit field can't hold
  always @(posedge clk) begin
    if (rst_n && go && x_take && x_union && eff_rank == x_rank)
      assert (eff_rank != 4'd15) else $error("run_labeler union of two roots of rank 15 wraps the rank to 0");
  end

endmodule

bind board_ref board_ref_checks u_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .start_load  (start_load),
  .center_next (center_next),
  .queue_read  (queue_read)
);

bind segment_queue segment_queue_checks u_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .q_valid    (q_valid),
  .current    (current),
  .group_read (group_read),
  .slot_read  ('{g_slot[0].read_pointer, g_slot[1].read_pointer, g_slot[2].read_pointer, g_slot[3].read_pointer})
);

bind record_stream record_stream_checks u_checks (
  .clk        (clk),
  .rst_core_n (rst_core_n),
  .out_ptr    (out_ptr)
);

bind run_labeler run_labeler_checks u_checks (
  .clk      (clk),
  .rst_n    (rst_n),
  .go       (go),
  .x_take   (x_take),
  .x_union  (x_union),
  .eff_rank (eff_rank),
  .x_rank   (x_rank)
);

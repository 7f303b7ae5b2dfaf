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

module segment_queue_checks #(
  parameter int GROUP_DEPTH = 7,
  parameter int SLOT_DEPTH = 5
) (
  input logic       clk,
  input logic       rst_n,
  input logic       q_valid,
  input logic [5:0] current,
  input logic [7:0] group_read,
  input logic [7:0] slot_read [4]
);

  // the depths come from the queue itself: its group list, and slots 0 to 3 at their limit plus 3 (block plan,
  // "Flow control"); the ports are wider than any pointer
  always @(posedge clk) begin
    if (rst_n && q_valid) begin
      assert (group_read < 8'(GROUP_DEPTH))
      else $error("segment_queue group entry read at %0d of %0d", group_read, GROUP_DEPTH);
      for (int s = 0; s < 4; s++)
        if (current[s])
          assert (slot_read[s] < 8'(SLOT_DEPTH))
          else $error("segment_queue slot %0d entry read at %0d of %0d", s, slot_read[s], SLOT_DEPTH);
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
  input logic       field_start,
  input logic       go,
  input logic       x_take,
  input logic       x_union,
  input logic [7:0] eff_rank,
  input logic [7:0] x_rank,
  input logic [7:0] result_rank,
  input logic       overflow_flag,
  input logic       line_overflow_flag,
  input logic       label_overflow_flag
);

  // ports are wider than any rank field, so a rank that wraps in the design reads smaller here
  logic       grew;
  logic [7:0] rank_then;

  always @(posedge clk) begin
    if (rst_n && grew)
      assert (result_rank > rank_then) else $error("run_labeler union of two roots of rank %0d wraps the rank to %0d", rank_then, result_rank);
    grew <= rst_n && !field_start && go && x_take && x_union && eff_rank == x_rank;
    rank_then <= eff_rank;
  end

  // The overflow flag runs on the unit clock and its causes on clk, so they are compared in every cycle. A summary
  // always follows a field start, which clears the causes too, so only here does a lost reset show.
  always @(posedge clk) begin
    if (!rst_n)
      assert (!line_overflow_flag && !label_overflow_flag)
      else $error("run_labeler overflow cause set in core reset: line %b label %b", line_overflow_flag,
                  label_overflow_flag);
    else
      assert (overflow_flag == (line_overflow_flag | label_overflow_flag))
      else $error("run_labeler overflow flag %b with line overflow %b and label overflow %b", overflow_flag,
                  line_overflow_flag, label_overflow_flag);
  end

endmodule

bind board_ref board_ref_checks u_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .start_load  (start_load),
  .center_next (center_next),
  .queue_read  (queue_read)
);

bind segment_queue segment_queue_checks #(.GROUP_DEPTH(GROUP_DEPTH), .SLOT_DEPTH(SLOT_LIMIT + 3)) u_checks (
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
  .clk                 (clk),
  .rst_n               (rst_n),
  .field_start         (field_start),
  .go                  (go),
  .x_take              (x_take),
  .x_union             (x_union),
  .eff_rank            (eff_rank),
  .x_rank              (x_rank),
  .result_rank         (result_rank),
  .overflow_flag       (overflow_flag),
  .line_overflow_flag  (line_overflow_flag),
  .label_overflow_flag (label_overflow_flag)
);

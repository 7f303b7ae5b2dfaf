// The segment queue's hold, counted again from its ports by the rules of the block plan ("Flow control"): hgt_ready
// falls in the cycle after the queue, the encoder and the beat entering it count more than 6 items, or slot 4 more
// than 1 entry, where the item that the labeler takes in the cycle no longer counts. The checker keeps its own counts
// of the items written and taken, and the limits are the plan's numbers, not the queue's parameters.

module segment_queue_hold_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       group_valid,
  input logic [5:0] group_items,
  input logic [5:0] next_items,
  input logic       q_pop,
  input logic [5:0] current,
  input logic       q_hold
);

  localparam int QUEUE_THRESHOLD = 6;
  localparam int TAIL_SLOT_LIMIT = 1;

  function automatic int count(input logic [5:0] items);
    count = 0;
    for (int i = 0; i < 6; i++) count += int'(items[i]);
  endfunction

  int   stored_items = 0;
  int   stored_tail = 0;
  int   written_items;
  int   tail_counted;
  int   items_counted;
  logic tail_pop;
  logic expected;

  assign tail_pop = q_pop & current[4];
  assign written_items = group_valid ? count(group_items) : 0;
  assign items_counted = stored_items - int'(q_pop) + written_items + count(next_items);
  assign tail_counted = stored_tail - int'(tail_pop) + int'(group_valid & group_items[4]) + int'(next_items[4]);
  assign expected = (items_counted > QUEUE_THRESHOLD) || (tail_counted > TAIL_SLOT_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_items <= 0;
      stored_tail <= 0;
    end else begin
      stored_items <= stored_items + written_items - int'(q_pop);
      stored_tail <= stored_tail + int'(group_valid & group_items[4]) - int'(tail_pop);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) q_hold == expected)
    else $error("segment_queue hold %b where the plan's rules give %b (%0d items, %0d in slot 4)", $sampled(q_hold),
                $sampled(expected), $sampled(items_counted), $sampled(tail_counted));

endmodule

bind segment_queue segment_queue_hold_checks u_hold_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .group_valid (group_valid),
  .group_items (group_items),
  .next_items  (next_items),
  .q_pop       (q_pop),
  .current     (current),
  .q_hold      (q_hold)
);

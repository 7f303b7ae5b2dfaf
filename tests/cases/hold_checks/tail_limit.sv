module hold_fault;

  // slot 4 held at one entry instead of more than one, for the whole run
  initial begin
    force skate_spa_tb.dut.u_queue.tail_over = (skate_spa_tb.dut.u_queue.slot_count[4]
      - 4'(skate_spa_tb.dut.u_queue.slot_pop[4]) + 4'(skate_spa_tb.dut.u_queue.written[4])
      + 4'(skate_spa_tb.dut.u_queue.next_items[4])) > 4'd0;
  end

endmodule

bind skate_spa_tb hold_fault u_fault ();

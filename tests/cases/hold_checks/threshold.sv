module hold_fault;

  // the queue threshold at 5 items instead of 6, for the whole run
  initial begin
    force skate_spa_tb.dut.u_queue.q_hold = (skate_spa_tb.dut.u_queue.lag_items > 5'd5)
      | skate_spa_tb.dut.u_queue.tail_over;
  end

endmodule

bind skate_spa_tb hold_fault u_fault ();

module range_fault;

  initial begin
    wait (skate_spa_tb.dut.u_queue.q_valid === 1'b1 && skate_spa_tb.dut.u_queue.current[0] === 1'b1);
    force skate_spa_tb.dut.u_queue.g_slot[0].read_pointer = 4'd9;
    repeat (40) @(posedge skate_spa_tb.clk);
    release skate_spa_tb.dut.u_queue.g_slot[0].read_pointer;
  end

endmodule

bind skate_spa_tb range_fault u_fault ();

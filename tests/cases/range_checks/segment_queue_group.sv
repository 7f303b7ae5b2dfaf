module range_fault;

  initial begin
    wait (skate_spa_tb.dut.u_queue.q_valid === 1'b1 && skate_spa_tb.beats_accepted > 200);
    force skate_spa_tb.dut.u_queue.group_read = 4'd9;
    repeat (40) @(posedge skate_spa_tb.clk);
    release skate_spa_tb.dut.u_queue.group_read;
  end

endmodule

bind skate_spa_tb range_fault u_fault ();

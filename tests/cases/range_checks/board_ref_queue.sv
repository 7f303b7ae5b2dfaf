module range_fault;

  initial begin
    wait (skate_spa_tb.beats_accepted > 200);
    force skate_spa_tb.dut.u_board_ref.queue_read = 2'd3;
    repeat (40) @(posedge skate_spa_tb.clk);
    release skate_spa_tb.dut.u_board_ref.queue_read;
  end

endmodule

bind skate_spa_tb range_fault u_fault ();

module gate_fault;

  initial begin
    wait (skate_spa_tb.beats_accepted > 300);
    force skate_spa_tb.dut.u_bank_odd.u_acc_mx.u_read_gate.enable = 1'b0;
    repeat (300) @(posedge skate_spa_tb.clk);
    release skate_spa_tb.dut.u_bank_odd.u_acc_mx.u_read_gate.enable;
  end

endmodule

bind skate_spa_tb gate_fault u_fault ();

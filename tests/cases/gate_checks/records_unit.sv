module gate_fault;

  initial begin
    wait (skate_spa_tb.dut.u_records.active);
    force skate_spa_tb.dut.u_records.u_unit_gate.enable = 1'b0;
    repeat (300) @(posedge skate_spa_tb.clk);
    release skate_spa_tb.dut.u_records.u_unit_gate.enable;
  end

endmodule

bind skate_spa_tb gate_fault u_fault ();

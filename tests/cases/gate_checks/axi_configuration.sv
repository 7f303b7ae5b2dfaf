module gate_fault;

  initial begin
    force skate_spa_tb.dut.u_axi.u_config_gate.enable = 1'b0;
    repeat (4000) @(posedge skate_spa_tb.clk);
    release skate_spa_tb.dut.u_axi.u_config_gate.enable;
  end

endmodule

bind skate_spa_tb gate_fault u_fault ();

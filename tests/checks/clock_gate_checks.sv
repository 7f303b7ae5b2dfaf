// Each gated group's clock is forced open, so that its registers take the value that the logic gives them
// in every cycle. Each assertion then holds the enable at the gate's pin against the cycles in which that
// value differs from the present one.

module run_labeler_gate_checks (
  input logic              clk,
  input logic              rst_n,
  input logic              unit_enable,
  input logic [15:0]       free_enable,
  input logic [15:0]       inuse_enable,
  input logic [511:0]      free_vec,
  input logic [511:0]      inuse_vec,
  input logic [2047:0]     unit_state
);

  initial begin
    force run_labeler.unit_clk = run_labeler.clk;
  end

  for (genvar b = 0; b < 16; b++) begin : g_bank
    initial begin
      force run_labeler.g_bank[b].free_clk = run_labeler.clk;
      force run_labeler.g_bank[b].inuse_clk = run_labeler.clk;
    end

    assert property (@(posedge clk) disable iff (!rst_n) !free_enable[b] |=> $stable(free_vec[b * 32 +: 32]))
      else $error("run_labeler free bank %0d changed with its clock gate closed", b);
    assert property (@(posedge clk) disable iff (!rst_n) !inuse_enable[b] |=> $stable(inuse_vec[b * 32 +: 32]))
      else $error("run_labeler in-use bank %0d changed with its clock gate closed", b);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !unit_enable |=> $stable(unit_state))
    else $error("run_labeler registers changed with the unit clock gate closed");

endmodule

module blob_table_gate_checks (
  input logic          clk,
  input logic          rst_n,
  input logic          unit_enable,
  input logic [1023:0] unit_state,
  input logic          acc_enable,
  input logic [3:1]    stage_load,
  input logic [63:0]   stage_data [1:3],
  input logic [43:0]   acc,
  input logic [3:0]    hist_load,
  input logic [63:0]   hist_data [4],
  input logic [7:0]    event_load,
  input logic [63:0]   event_data [8]
);

  initial begin
    force blob_table.unit_clk = blob_table.clk;
    force blob_table.acc_clk = blob_table.clk;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !unit_enable |=> $stable(unit_state))
    else $error("blob_table registers changed with the unit clock gate closed");

  // stage, accumulator, history and event banks
  assert property (@(posedge clk) disable iff (!rst_n) !acc_enable |=> $stable(acc))
    else $error("blob_table accumulator changed with its clock gate closed");

  for (genvar i = 1; i <= 3; i++) begin : g_stage
    initial begin
      force blob_table.g_stage[i].stage_clk = blob_table.clk;
    end

    assert property (@(posedge clk) disable iff (!rst_n) !stage_load[i] |=> $stable(stage_data[i]))
      else $error("blob_table stage %0d changed with its clock gate closed", i);
  end

  for (genvar i = 0; i < 4; i++) begin : g_hist
    initial begin
      force blob_table.g_hist[i].hist_clk = blob_table.clk;
    end

    assert property (@(posedge clk) disable iff (!rst_n) !hist_load[i] |=> $stable(hist_data[i]))
      else $error("blob_table history entry %0d changed with its clock gate closed", i);
  end

  for (genvar i = 0; i < 8; i++) begin : g_event
    initial begin
      force blob_table.g_event[i].event_clk = blob_table.clk;
    end

    assert property (@(posedge clk) disable iff (!rst_n) !event_load[i] |=> $stable(event_data[i]))
      else $error("blob_table event entry %0d changed with its clock gate closed", i);
  end

endmodule

module record_stream_gate_checks (
  input logic         clk,
  input logic         rst_core_n,
  input logic         unit_enable,
  input logic [255:0] unit_state
);

  initial begin
    force record_stream.unit_clk = record_stream.clk;
  end

  assert property (@(posedge clk) disable iff (!rst_core_n) !unit_enable |=> $stable(unit_state))
    else $error("record_stream registers changed with the unit clock gate closed");

endmodule

module skate_spa_gate_checks (
  input logic        clk,
  input logic        rst_core_n,
  input logic        in_enable,
  input logic [87:0] in_data
);

  initial begin
    force skate_spa.in_clock = skate_spa.clk;
  end

  assert property (@(posedge clk) disable iff (!rst_core_n) !in_enable |=> $stable(in_data))
    else $error("skate_spa input heights changed with their clock gate closed");

endmodule

module axi_regs_gate_checks (
  input logic        axi_clk,
  input logic        rst_axi_n,
  input logic        config_enable,
  input logic [95:0] config_state
);

  initial begin
    force axi_regs.config_clk = axi_regs.axi_clk;
  end

  assert property (@(posedge axi_clk) disable iff (!rst_axi_n) !config_enable |=> $stable(config_state))
    else $error("axi_regs configuration changed with its clock gate closed");

endmodule

// the macro wrappers' request registers
module sram_request_checks (
  input logic         clk,
  input logic         request_enable,
  input logic [127:0] request_state,
  input logic         read_enable,
  input logic [63:0]  read_data,
  input logic         read_request,
  input logic [63:0]  read_next
);

  // the wrappers have no reset, so the core reset of the top disables the check
  assert property (@(posedge clk) disable iff (!skate_spa.rst_core_n) !request_enable |=> $stable(request_state))
    else $error("%m: request registers changed with their clock gate closed");

  // The read register loads on its gated clock alone, with no condition of its own in the RTL, so its clock
  // is not forced open. A read requested in one cycle reaches the macro at the next edge, the strobe rises
  // then, and the register must hold the macro's output (or the bypass in test mode) from the edge after.
  assert property (@(posedge clk) disable iff (!skate_spa.rst_core_n) read_request |-> ##2 (read_data == $past(read_next)))
    else $error("%m: read register missed its read");

endmodule

module sram_1p_512x64_gate_checks (
  input logic         clk,
  input logic         request_enable,
  input logic [127:0] request_state,
  input logic         read_enable,
  input logic [63:0]  read_data,
  input logic         read_request,
  input logic [63:0]  read_next
);

  initial begin
    force sram_1p_512x64.request_clk = sram_1p_512x64.clk;
  end

  sram_request_checks u_request (.*);

endmodule

module sram_2p_512x32_gate_checks (
  input logic         clk,
  input logic         request_enable,
  input logic [127:0] request_state,
  input logic         read_enable,
  input logic [63:0]  read_data,
  input logic         read_request,
  input logic [63:0]  read_next
);

  initial begin
    force sram_2p_512x32.request_clk = sram_2p_512x32.clk;
  end

  sram_request_checks u_request (.*);

endmodule

module sram_2p_512x16_gate_checks (
  input logic         clk,
  input logic         request_enable,
  input logic [127:0] request_state,
  input logic         read_enable,
  input logic [63:0]  read_data,
  input logic         read_request,
  input logic [63:0]  read_next
);

  initial begin
    force sram_2p_512x16.request_clk = sram_2p_512x16.clk;
  end

  sram_request_checks u_request (.*);

endmodule

bind run_labeler run_labeler_gate_checks u_gate_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .unit_enable  (u_unit_gate.enable),
  .free_enable  ({g_bank[15].u_free_gate.enable, g_bank[14].u_free_gate.enable, g_bank[13].u_free_gate.enable,
                  g_bank[12].u_free_gate.enable, g_bank[11].u_free_gate.enable, g_bank[10].u_free_gate.enable,
                  g_bank[9].u_free_gate.enable, g_bank[8].u_free_gate.enable, g_bank[7].u_free_gate.enable,
                  g_bank[6].u_free_gate.enable, g_bank[5].u_free_gate.enable, g_bank[4].u_free_gate.enable,
                  g_bank[3].u_free_gate.enable, g_bank[2].u_free_gate.enable, g_bank[1].u_free_gate.enable,
                  g_bank[0].u_free_gate.enable}),
  .inuse_enable ({g_bank[15].u_inuse_gate.enable, g_bank[14].u_inuse_gate.enable, g_bank[13].u_inuse_gate.enable,
                  g_bank[12].u_inuse_gate.enable, g_bank[11].u_inuse_gate.enable, g_bank[10].u_inuse_gate.enable,
                  g_bank[9].u_inuse_gate.enable, g_bank[8].u_inuse_gate.enable, g_bank[7].u_inuse_gate.enable,
                  g_bank[6].u_inuse_gate.enable, g_bank[5].u_inuse_gate.enable, g_bank[4].u_inuse_gate.enable,
                  g_bank[3].u_inuse_gate.enable, g_bank[2].u_inuse_gate.enable, g_bank[1].u_inuse_gate.enable,
                  g_bank[0].u_inuse_gate.enable}),
  .free_vec     (free_vec),
  .inuse_vec    (inuse_vec),
  .unit_state   (2048'({
    in_count, in_head, in_tail, in_mark[0], in_mark[1], in_field_end[0], in_field_end[1],
    in_xs[0], in_xs[1], in_xe[0], in_xe[1], in_pad[0], in_pad[1], in_cont[0], in_cont[1],
    state, have_result, result, result_rank, dirty, cont_done, list_done, walk_label, walk_word,
    cur_root, cur_rank, cur_count, prev_count, runs_left, buf_sel, field_end_seen, overflow_flag, labeler_done,
    op_valid, op_kind, op_label, op_last, op_root, op_pad, op_area,
    group_pend, group_valid, group_index, group_bits, cand_valid, cand_label, spare_valid, spare_label,
    read_pending[0], read_pending[1], read_pending[2], read_slot[0], read_slot[1], read_slot[2],
    track_valid[0], track_valid[1], track_valid[2], track_chain[0], track_chain[1], track_chain[2],
    track_slot[0], track_slot[1], track_slot[2], track_addr[0], track_addr[1], track_addr[2],
    track_hit[0], track_hit[1], track_hit[2], track_word[0], track_word[1], track_word[2],
    issue_count, parent_count, run_index,
    slot_xs[0], slot_xs[1], slot_xs[2], slot_xs[3], slot_xs[4], slot_xs[5], slot_xs[6], slot_xs[7],
    slot_xe[0], slot_xe[1], slot_xe[2], slot_xe[3], slot_xe[4], slot_xe[5], slot_xe[6], slot_xe[7],
    slot_label[0], slot_label[1], slot_label[2], slot_label[3], slot_label[4], slot_label[5], slot_label[6],
    slot_label[7],
    slot_run_ok[0], slot_run_ok[1], slot_run_ok[2], slot_run_ok[3], slot_run_ok[4], slot_run_ok[5],
    slot_run_ok[6], slot_run_ok[7],
    slot_word_ok[0], slot_word_ok[1], slot_word_ok[2], slot_word_ok[3], slot_word_ok[4], slot_word_ok[5],
    slot_word_ok[6], slot_word_ok[7]}))
);

bind blob_table blob_table_gate_checks u_gate_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .unit_enable (u_unit_gate.enable),
  .acc_enable  (u_acc_gate.enable),
  .stage_load  ({g_stage[3].u_gate.enable, g_stage[2].u_gate.enable, g_stage[1].u_gate.enable}),
  .stage_data  ('{64'({stage_kind[1], stage_label[1], stage_last[1], stage_root[1], stage_pad[1], stage_area[1]}),
                  64'({stage_kind[2], stage_label[2], stage_last[2], stage_root[2], stage_pad[2], stage_area[2]}),
                  64'({stage_kind[3], stage_label[3], stage_last[3], stage_root[3], stage_pad[3], stage_area[3]})}),
  .acc         (acc),
  .hist_load   ({g_hist[3].u_gate.enable, g_hist[2].u_gate.enable, g_hist[1].u_gate.enable,
                 g_hist[0].u_gate.enable}),
  .hist_data   ('{64'({hist_addr[0], hist_rec[0]}), 64'({hist_addr[1], hist_rec[1]}),
                  64'({hist_addr[2], hist_rec[2]}), 64'({hist_addr[3], hist_rec[3]})}),
  .event_load  ({g_event[7].u_gate.enable, g_event[6].u_gate.enable, g_event[5].u_gate.enable,
                 g_event[4].u_gate.enable, g_event[3].u_gate.enable, g_event[2].u_gate.enable,
                 g_event[1].u_gate.enable, g_event[0].u_gate.enable}),
  .event_data  ('{64'({event_first_a[0], event_pad_a[0], event_new_a[0], event_bridge_a[0],
                       event_first_b[0], event_pad_b[0], event_new_b[0], event_bridge_b[0]}),
                  64'({event_first_a[1], event_pad_a[1], event_new_a[1], event_bridge_a[1],
                       event_first_b[1], event_pad_b[1], event_new_b[1], event_bridge_b[1]}),
                  64'({event_first_a[2], event_pad_a[2], event_new_a[2], event_bridge_a[2],
                       event_first_b[2], event_pad_b[2], event_new_b[2], event_bridge_b[2]}),
                  64'({event_first_a[3], event_pad_a[3], event_new_a[3], event_bridge_a[3],
                       event_first_b[3], event_pad_b[3], event_new_b[3], event_bridge_b[3]}),
                  64'({event_first_a[4], event_pad_a[4], event_new_a[4], event_bridge_a[4],
                       event_first_b[4], event_pad_b[4], event_new_b[4], event_bridge_b[4]}),
                  64'({event_first_a[5], event_pad_a[5], event_new_a[5], event_bridge_a[5],
                       event_first_b[5], event_pad_b[5], event_new_b[5], event_bridge_b[5]}),
                  64'({event_first_a[6], event_pad_a[6], event_new_a[6], event_bridge_a[6],
                       event_first_b[6], event_pad_b[6], event_new_b[6], event_bridge_b[6]}),
                  64'({event_first_a[7], event_pad_a[7], event_new_a[7], event_bridge_a[7],
                       event_first_b[7], event_pad_b[7], event_new_b[7], event_bridge_b[7]})}),
  .unit_state  (1024'({
    stage_valid[1], stage_valid[2], stage_valid[3], forward,
    hist_valid[0], hist_valid[1], hist_valid[2], hist_valid[3], bridge_flag, max_blob_area,
    event_head, event_tail, sent, blob_ready,
    pu_even_valid, pu_even_pad, pu_even_partner, pu_odd_valid, pu_odd_pad, pu_odd_partner}))
);

bind skate_spa skate_spa_gate_checks u_gate_checks (
  .clk        (clk),
  .rst_core_n (rst_core_n),
  .in_enable  (u_in_gate.enable),
  .in_data    (in_data)
);

bind axi_regs axi_regs_gate_checks u_gate_checks (
  .axi_clk       (axi_clk),
  .rst_axi_n     (rst_axi_n),
  .config_enable (u_config_gate.enable),
  .config_state  (96'({tile_shift, band_shift, lines, threshold, reject, init_height, pad_count, table_stage}))
);

bind record_stream record_stream_gate_checks u_gate_checks (
  .clk         (clk),
  .rst_core_n  (rst_core_n),
  .unit_enable (u_unit_gate.enable),
  .unit_state  (256'({
    active, all_sent, readout_done, fetch_count, waiting, available, ro_valid, ro_entry,
    next_pad, capture_done, cap_valid, busy, count[0], count[1], count[2], in_ptr, out_ptr,
    rec_valid, skid_valid}))
);

bind sram_1p_512x64 sram_1p_512x64_gate_checks u_gate_checks (
  .clk            (clk),
  .request_enable (u_request_gate.enable),
  .read_enable    (u_read_gate.enable),
  .read_data      (64'(rd_data)),
  .read_request   (read_q),
  .read_next      (64'(test_mode ? write_data_q : macro_data)),
  .request_state  (128'({access_q, write_q, read_q, addr_q, write_data_q}))
);

bind sram_2p_512x32 sram_2p_512x32_gate_checks u_gate_checks (
  .clk            (clk),
  .request_enable (u_request_gate.enable),
  .read_enable    (u_read_gate.enable),
  .read_data      (64'(rd_data)),
  .read_request   (read_q),
  .read_next      (64'(test_mode ? write_data_q : macro_data)),
  .request_state  (128'({read_q, read_addr_q, write_q, write_addr_q, write_data_q}))
);

bind sram_2p_512x16 sram_2p_512x16_gate_checks u_gate_checks (
  .clk            (clk),
  .request_enable (u_request_gate.enable),
  .read_enable    (u_read_gate.enable),
  .read_data      (64'(rd_data)),
  .read_request   (read_q),
  .read_next      (64'(test_mode ? write_data_q : macro_data)),
  .request_state  (128'({read_q, read_addr_q, write_q, write_addr_q, write_data_q}))
);

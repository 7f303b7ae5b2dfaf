module segment_encoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [11:0]      cfg_threshold,
  input  logic             ref_valid,
  input  logic [9:0]       ref_beat,
  input  logic             ref_line_end,
  input  logic             ref_field_end,
  input  logic [3:0][9:0]  ref_pad,
  input  logic [3:0][12:0] ref_hc,
  output logic [5:0]       next_items,
  output logic             front_valid,
  output logic [11:0]      front_x,
  output logic             group_valid,
  output logic [5:0]       group_items,
  output logic             group_field_end,
  output logic             group_part,
  output logic [9:0]       group_beat,
  output logic [4:0][11:0] slot_xs,
  output logic [4:0][9:0]  slot_pad,
  output logic [4:0]       slot_cont,
  output logic [4:0][23:0] slot_volume,
  output logic [4:0][31:0] slot_moment
);

  // beat held for the sums, also the previous beat of the incoming one
  logic             beat_valid;
  logic [3:0]       beat_paste;
  logic [3:0]       beat_join;
  logic [3:0]       beat_cont;
  logic [3:0][11:0] beat_height;
  logic [3:0][9:0]  beat_pad;
  logic [5:0]       beat_items;
  logic             beat_part;
  logic [9:0]       beat_number;
  logic             beat_line_end;
  logic             beat_field_end;

  // paste and segment boundaries of the incoming beat
  logic [3:0] paste;
  logic [3:0] join_previous;
  logic [3:0] start_cont;
  logic [5:0] items;
  logic       part;
  logic       previous_paste;

  assign previous_paste = beat_paste[3] & ~beat_line_end;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      paste[l] = $signed(ref_hc[l]) >= $signed({1'b0, cfg_threshold});
    end
    join_previous[0] = paste[0] & previous_paste & (ref_pad[0] == beat_pad[3]);
    start_cont[0] = previous_paste;
    for (int l = 1; l < 4; l++) begin
      join_previous[l] = paste[l] & paste[l-1] & (ref_pad[l] == ref_pad[l-1]);
      start_cont[l] = paste[l-1];
    end
    items[0] = previous_paste & ~join_previous[0];
    for (int l = 0; l < 3; l++) begin
      items[l+1] = paste[l] & ~join_previous[l+1];
    end
    items[4] = paste[3] & ref_line_end;
    items[5] = ref_line_end;

    // a segment over this whole beat and the one before sends its progress up to the beat before in
    // slot 0, which no segment closes in such a beat, so the labeler takes its runs before it closes
    part = (join_previous == 4'b1111) & (beat_join == 4'b1111) & ~ref_line_end;
    items[0] = items[0] | part;
  end

  assign next_items = ref_valid ? items : 6'd0;

  logic beat_clock;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ref_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock or negedge rst_n) begin
    if (!rst_n) begin
      beat_paste <= '0;
      beat_join <= '0;
      beat_cont <= '0;
      beat_height <= '0;
      beat_pad <= '0;
      beat_items <= '0;
      beat_part <= 1'b0;
      beat_number <= '0;
      beat_line_end <= 1'b0;
      beat_field_end <= 1'b0;
    end else begin
      beat_paste <= paste;
      beat_join <= join_previous;
      beat_cont <= start_cont;
      for (int l = 0; l < 4; l++) begin
        beat_height[l] <= ref_hc[l][11:0];
      end
      beat_pad <= ref_pad;
      beat_items <= items;
      beat_part <= part;
      beat_number <= ref_beat;
      beat_line_end <= ref_line_end;
      beat_field_end <= ref_field_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ref_valid;
    end
  end

  // segment open across the beat boundary
  logic [11:0] run_xs;
  logic [9:0]  run_pad;
  logic        run_cont;
  logic [23:0] run_volume;
  logic [31:0] run_moment;

  // member[l][i]: lane i belongs to the segment that lane l is in
  logic [3:0][3:0]  member;
  logic [3:0]       carried;
  logic [3:0][11:0] masked [4];
  logic [3:0][23:0] carried_volume;
  logic [3:0][31:0] carried_moment;
  logic [3:0][23:0] volume;
  logic [3:0][32:0] moment;
  logic [3:0][31:0] moment_saturated;
  logic [3:0][11:0] segment_xs;
  logic [3:0]       segment_cont;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      member[l] = '0;
      member[l][l] = beat_paste[l];
      for (int i = l - 1; i >= 0; i--) begin
        member[l][i] = member[l][i+1] & beat_join[i+1];
      end
      carried[l] = member[l][0] & beat_join[0];
      carried_volume[l] = {24{carried[l]}} & run_volume;
      carried_moment[l] = {32{carried[l]}} & run_moment;
      for (int i = 0; i < 4; i++) begin
        masked[l][i] = {12{member[l][i]}} & beat_height[i];
      end
    end
  end

  // the moment grows at each height by the volume before it
  always_comb begin
    volume[0] = carried_volume[0] + 24'(masked[0][0]);
    volume[1] = carried_volume[1] + 24'(masked[1][0]) + 24'(masked[1][1]);
    volume[2] = carried_volume[2] + 24'(masked[2][0]) + 24'(masked[2][1]) + 24'(masked[2][2]);
    volume[3] = carried_volume[3] + 24'(masked[3][0]) + 24'(masked[3][1]) + 24'(masked[3][2]) + 24'(masked[3][3]);
    moment[0] = 33'(carried_moment[0]) + 33'(carried_volume[0]);
    moment[1] = 33'(carried_moment[1]) + (33'(carried_volume[1]) << 1) + 33'(masked[1][0]);
    moment[2] = 33'(carried_moment[2]) + (33'(carried_volume[2]) << 1) + 33'(carried_volume[2])
              + (33'(masked[2][0]) << 1) + 33'(masked[2][1]);
    moment[3] = 33'(carried_moment[3]) + (33'(carried_volume[3]) << 2)
              + (33'(masked[3][0]) << 1) + 33'(masked[3][0]) + (33'(masked[3][1]) << 1) + 33'(masked[3][2]);
    for (int l = 0; l < 4; l++) begin
      moment_saturated[l] = moment[l][31:0] | {32{moment[l][32]}};
    end
  end

  assign segment_xs[0] = beat_join[0] ? run_xs : {beat_number, 2'd0};
  assign segment_cont[0] = beat_join[0] ? run_cont : beat_cont[0];

  for (genvar l = 1; l < 4; l++) begin : g_start
    assign segment_xs[l] = beat_join[l] ? segment_xs[l-1] : {beat_number, 2'(l)};
    assign segment_cont[l] = beat_join[l] ? segment_cont[l-1] : beat_cont[l];
  end

  logic run_load;
  logic run_clock;

  assign run_load = beat_valid & beat_paste[3] & ~beat_line_end;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_load),
    .test_enable (scan_en),
    .gated_clk   (run_clock)
  );

  always_ff @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      run_xs <= '0;
      run_pad <= '0;
      run_cont <= 1'b0;
      run_volume <= '0;
      run_moment <= '0;
    end else begin
      run_xs <= segment_xs[3];
      run_pad <= beat_pad[3];
      run_cont <= segment_cont[3];
      run_volume <= volume[3];
      run_moment <= moment_saturated[3];
    end
  end

  // how far the line is cut: every segment that will start below front_x has been sent
  logic front_clock;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (front_clock)
  );

  always_ff @(posedge front_clock or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_x <= '0;
    end else begin
      front_valid <= ~beat_line_end;
      front_x <= beat_paste[3] ? segment_xs[3] : {beat_number + 10'd1, 2'd0};
    end
  end

  // closed segments: the one running in, then lanes 0 to 3
  assign group_valid = beat_valid & (beat_items != 6'd0);
  assign group_items = beat_items;
  assign group_field_end = beat_field_end;
  assign group_part = beat_part;
  assign group_beat = beat_number;

  assign slot_xs[0] = run_xs;
  assign slot_pad[0] = run_pad;
  assign slot_cont[0] = run_cont;
  assign slot_volume[0] = run_volume;
  assign slot_moment[0] = run_moment;

  for (genvar l = 0; l < 4; l++) begin : g_slot
    assign slot_xs[l+1] = segment_xs[l];
    assign slot_pad[l+1] = beat_pad[l];
    assign slot_cont[l+1] = segment_cont[l];
    assign slot_volume[l+1] = volume[l];
    assign slot_moment[l+1] = moment_saturated[l];
  end

endmodule

module board_ref #(
  parameter int TILES_X = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             field_start,
  input  logic [2:0]       cfg_tile_shift,
  input  logic [2:0]       cfg_band_shift,
  input  logic [3:0]       cfg_ref_shift,
  input  logic [3:0]       cfg_init_shift,
  input  logic [11:0]      cfg_lines,
  input  logic [11:0]      cfg_reject,
  input  logic [12:0]      cfg_reject_low,
  input  logic [11:0]      cfg_init_height,
  input  logic             in_valid,
  input  logic [9:0]       in_beat,
  input  logic [11:0]      in_y,
  input  logic             in_line_end,
  input  logic             in_band_end,
  input  logic             in_field_end,
  input  logic [87:0]      in_data,
  output logic             ref_hold,
  output logic             ref_valid,
  output logic [9:0]       ref_beat,
  output logic             ref_line_end,
  output logic             ref_field_end,
  output logic [3:0][9:0]  ref_pad,
  output logic [3:0][12:0] ref_hc
);

  localparam int TW = $clog2(TILES_X);
  localparam int SMAX = $clog2(1024 / TILES_X);
  localparam int LW = SMAX + 19;
  localparam int CW = SMAX + 8;
  localparam int SW = SMAX + 19;
  localparam int PCW = SMAX + 3;
  localparam int PSW = SMAX + 14;
  localparam int DEPTH = 3;
  localparam logic [TW:0] TILES = (TW + 1)'(TILES_X);

  // geometry
  logic [SMAX-1:0] tile_mask;
  logic [SMAX-1:0] center_phase;
  logic [4:0]      band_mask;
  logic [3:0]      ref_shift;
  logic [LW-1:0]   init_value;

  assign tile_mask = SMAX'((8'd1 << cfg_tile_shift) - 8'd1);
  assign center_phase = SMAX'((8'd1 << (cfg_tile_shift - 3'd1)) - 8'd1);
  assign band_mask = 5'((6'd1 << cfg_band_shift) - 6'd1);
  // both shifts are the tile and band shifts' sum, plus 2 and plus 1, copied with the configuration
  assign ref_shift = cfg_ref_shift;
  assign init_value = LW'({cfg_init_height, 1'b1}) << cfg_init_shift;

  // position of the incoming beat
  logic [SMAX-1:0] beat_phase;
  logic [TW-1:0]   beat_tile;
  logic            center_next;
  logic            last_tile;
  logic            in_band_first;
  logic            in_band_last;

  assign beat_phase = in_beat[SMAX-1:0] & tile_mask;
  assign beat_tile = TW'(in_beat >> cfg_tile_shift);
  assign center_next = beat_phase == center_phase;
  assign last_tile = beat_tile == TW'(TILES_X - 1);
  assign in_band_first = (in_y[4:0] & band_mask) == 5'd0;
  assign in_band_last = ((in_y[4:0] & band_mask) == band_mask) & (in_y != cfg_lines);

  // row value queue, filled ahead of the beats
  logic [DEPTH-1:0][LW-1:0] row_queue;
  logic [1:0]               queue_read;
  logic [1:0]               queue_write;
  logic [1:0]               queue_count;
  logic [LW-1:0]            queue_head;
  logic                     queue_push;
  logic [LW-1:0]            push_value;
  logic                     queue_pop;
  logic                     region_pop;
  logic                     start_pending;
  logic                     start_wait;
  logic                     start_load;

  assign queue_head = row_queue[queue_read];
  assign region_pop = in_valid & ~in_line_end & center_next & ~last_tile;
  assign start_wait = (in_valid & in_line_end) | start_pending;
  assign start_load = start_wait & (queue_count != 2'd0);
  assign queue_pop = region_pop | start_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (field_start) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= start_wait & (queue_count == 2'd0);
    end
  end

  // the field starts with equal rows, so every queued slope is zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 2'd0;
    end else if (field_start) begin
      queue_read <= 2'd0;
      queue_write <= region_pop ? 2'(DEPTH - 1) : 2'd0;
      queue_count <= region_pop ? 2'(DEPTH - 1) : 2'(DEPTH);
    end else begin
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      if (queue_push) begin
        queue_write <= (queue_write == 2'(DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic entry_load;
    logic entry_clock;

    assign entry_load = field_start | (queue_push & (queue_write == 2'(i)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [LW-1:0] entry;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= field_start ? '0 : push_value;
      end
    end

    assign row_queue[i] = entry;
  end

  // lane values of the next beat, N plus the rounding half
  logic [LW-1:0]      base;
  logic signed [17:0] slope;
  logic [LW-1:0]      base_now;
  logic [LW-1:0]      slope_now;
  logic               lane_load;

  // field_start can arrive with the first beat, so its values are used at once
  assign base_now = field_start ? init_value : base;
  assign slope_now = field_start ? '0 : LW'(slope);
  assign lane_load = field_start | in_valid | start_load;

  logic lane_clock;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      slope <= '0;
    end else if (field_start) begin
      base <= init_value;
      slope <= '0;
    end else if (start_load) begin
      base <= queue_head;
      slope <= '0;
    end else begin
      base <= base + (slope_now << 2);
      if (in_line_end | (center_next & last_tile)) begin
        slope <= '0;
      end else if (center_next) begin
        slope <= queue_head[17:0];
      end
    end
  end

  // reference and corrected height
  logic [3:0][LW-1:0] lane_value;
  logic [3:0][11:0]   lane_ref;
  logic [3:0][11:0]   height;
  logic [3:0][12:0]   corrected;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      height[l] = in_data[22*l +: 12];
    end
    lane_value[0] = base_now;
    lane_value[1] = base_now + slope_now;
    lane_value[2] = base_now + (slope_now << 1);
    lane_value[3] = base_now + slope_now + (slope_now << 1);
    for (int l = 0; l < 4; l++) begin
      lane_ref[l] = 12'(lane_value[l] >> ref_shift);
      corrected[l] = {1'b0, height[l]} - {1'b0, lane_ref[l]};
    end
  end

  // output stage
  logic [3:0][11:0] accept_height;
  logic             accept_band_first;
  logic             accept_band_last;
  logic             out_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock or negedge rst_n) begin
    if (!rst_n) begin
      ref_beat <= '0;
      ref_line_end <= 1'b0;
      ref_field_end <= 1'b0;
      ref_pad <= '0;
      ref_hc <= '0;
      accept_height <= '0;
      accept_band_first <= 1'b0;
      accept_band_last <= 1'b0;
    end else begin
      ref_beat <= in_beat;
      ref_line_end <= in_line_end;
      ref_field_end <= in_field_end;
      for (int l = 0; l < 4; l++) begin
        ref_pad[l] <= in_data[22*l+12 +: 10];
      end
      ref_hc <= corrected;
      accept_height <= height;
      accept_band_first <= in_band_first;
      accept_band_last <= in_band_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
    end else begin
      ref_valid <= in_valid;
    end
  end

  // acceptance into the tile's line sum
  logic [3:0]       accept;
  logic [13:0]      beat_sum;
  logic [2:0]       beat_count;
  logic [SMAX-1:0]  out_phase;
  logic [PSW-1:0]   line_sum;
  logic [PCW-1:0]   line_count;
  logic             flush_valid;
  logic [TW-1:0]    flush_tile;
  logic             flush_first;
  logic             flush_last;

  // The accepted heights are summed as a balanced tree, two pairs and their sum, so that the acceptance
  // test and the line sum's adder are three additions apart and not four.
  logic [3:0][11:0] accepted_height;
  logic [12:0]      pair_sum_low;
  logic [12:0]      pair_sum_high;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      accept[l] = (ref_pad[l] == 10'd0)
                & ($signed(ref_hc[l]) <= $signed({1'b0, cfg_reject}))
                & ($signed(ref_hc[l]) >= $signed(cfg_reject_low));
      accepted_height[l] = accept[l] ? accept_height[l] : 12'd0;
    end
    pair_sum_low = 13'(accepted_height[0]) + 13'(accepted_height[1]);
    pair_sum_high = 13'(accepted_height[2]) + 13'(accepted_height[3]);
    beat_sum = 14'(pair_sum_low) + 14'(pair_sum_high);
    beat_count = 3'(accept[0]) + 3'(accept[1]) + 3'(accept[2]) + 3'(accept[3]);
  end

  assign out_phase = ref_beat[SMAX-1:0] & tile_mask;

  logic line_clock;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (ref_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_sum <= '0;
      line_count <= '0;
      flush_tile <= '0;
      flush_first <= 1'b0;
      flush_last <= 1'b0;
    end else begin
      if (out_phase == '0) begin
        line_sum <= PSW'(beat_sum);
        line_count <= PCW'(beat_count);
      end else begin
        line_sum <= line_sum + PSW'(beat_sum);
        line_count <= line_count + PCW'(beat_count);
      end
      flush_tile <= TW'(ref_beat >> cfg_tile_shift);
      flush_first <= accept_band_first;
      flush_last <= accept_band_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= ref_valid & (out_phase == tile_mask);
    end
  end

  // tile estimates and band sums
  logic [TILES_X-1:0][11:0]   older;
  logic [TILES_X-1:0][11:0]   newer;
  logic [TILES_X-1:0][SW-1:0] tile_sum;
  logic [TILES_X-1:0][CW-1:0] tile_count;
  logic [TW:0]                done_tiles;
  logic [TW:0]                flushed_tiles;
  logic [11:0]                estimate_line;
  logic [11:0]                ready_line;
  logic [TW-1:0]              read_tile;
  logic [SW-1:0]              sum_read;
  logic [CW-1:0]              count_read;
  logic [SW-1:0]              sum_write;
  logic [CW-1:0]              count_write;
  logic [11:0]                newer_read;
  logic [11:0]                older_write;
  logic [11:0]                newer_write;
  logic                       divide_start;
  logic                       divide_busy;
  logic                       divide_done;
  logic [11:0]                quotient;
  logic                       empty_tile;

  assign read_tile = flush_valid ? flush_tile : done_tiles[TW-1:0];
  assign sum_read = tile_sum[read_tile];
  assign count_read = tile_count[read_tile];
  assign sum_write = (flush_first ? '0 : sum_read) + SW'(line_sum);
  assign count_write = (flush_first ? '0 : count_read) + CW'(line_count);
  assign newer_read = newer[done_tiles[TW-1:0]];
  assign older_write = field_start ? cfg_init_height : newer_read;
  assign newer_write = field_start ? cfg_init_height : (empty_tile ? newer_read : quotient);

  for (genvar t = 0; t < TILES_X; t++) begin : g_tile
    logic sum_load;
    logic row_load;
    logic sum_clock;
    logic row_clock;

    assign sum_load = flush_valid & (flush_tile == TW'(t));
    assign row_load = field_start | (divide_done & (done_tiles[TW-1:0] == TW'(t)));

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_load),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    logic [SW-1:0] sum;
    logic [CW-1:0] count;
    logic [11:0]   older_row;
    logic [11:0]   newer_row;

    always_ff @(posedge sum_clock or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
        count <= '0;
      end else begin
        sum <= sum_write;
        count <= count_write;
      end
    end

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        older_row <= '0;
        newer_row <= '0;
      end else begin
        older_row <= older_write;
        newer_row <= newer_write;
      end
    end

    assign tile_sum[t] = sum;
    assign tile_count[t] = count;
    assign older[t] = older_row;
    assign newer[t] = newer_row;
  end

  // band end sequence, one tile at a time as the band's last line passes
  logic estimate_begin;

  // one-line bands start the next sequence before their own line is fetched, so the finished rows stay marked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_line <= '0;
    end else if (field_start) begin
      ready_line <= '0;
    end else if (divide_done & (done_tiles == TILES - 1'b1)) begin
      ready_line <= estimate_line;
    end
  end

  assign estimate_begin = in_valid & (in_beat == 10'd0) & in_band_last;
  assign divide_start = ~divide_busy & ~divide_done & (flushed_tiles > done_tiles) & ~flush_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_line <= '0;
      flushed_tiles <= TILES;
      done_tiles <= TILES;
    end else if (estimate_begin) begin
      estimate_line <= in_y + 12'd1;
      flushed_tiles <= '0;
      done_tiles <= '0;
    end else begin
      if (field_start) begin
        estimate_line <= '0;
      end
      if (flush_valid & flush_last) begin
        flushed_tiles <= flushed_tiles + 1'b1;
      end
      if (divide_done) begin
        done_tiles <= done_tiles + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_tile <= 1'b0;
    end else if (divide_start) begin
      empty_tile <= count_read == '0;
    end
  end

  mean_divider #(
    .NW (SW + 1),
    .DW (CW + 1)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (divide_start),
    .numerator   ({sum_read, 1'b0} + (SW + 1)'(count_read)),
    .denominator ({count_read, 1'b0}),
    .busy        (divide_busy),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // row value fetch, one tile a cycle ahead of the beats
  logic [11:0]        fetch_y;
  logic [TW-1:0]      fetch_tile;
  logic               fetch_space;
  logic               fetch_band_start;
  logic               fetch_rows_ready;
  logic               fetch_issue;
  logic [4:0]         fetch_phase;
  logic [5:0]         weight_sum;
  logic [5:0]         band_lines;
  logic [5:0]         fetch_weight;
  logic               fa_valid;
  logic [11:0]        fa_older;
  logic signed [12:0] fa_diff;
  logic [5:0]         fa_weight;
  logic               fa_first;
  logic               fb_valid;
  logic [16:0]        fb_row;
  logic               fb_first;
  logic [16:0]        row_previous;
  logic [16:0]        row_value;
  logic [17:0]        row_slope;

  assign fetch_space = ({1'b0, queue_count} + 3'(fa_valid) + 3'(fb_valid)) < 3'(DEPTH);
  assign fetch_band_start = ((fetch_y[4:0] & band_mask) == 5'd0) & (fetch_y != 12'd0);
  assign fetch_rows_ready = (ready_line == fetch_y) | ((estimate_line == fetch_y) & (done_tiles > {1'b0, fetch_tile}));
  assign fetch_issue = fetch_space & ~field_start & ~(fetch_band_start & ~fetch_rows_ready);

  assign fetch_phase = fetch_y[4:0] & band_mask;
  assign band_lines = 6'd1 << cfg_band_shift;
  assign weight_sum = {1'b0, fetch_phase} + (band_lines >> 1);
  assign fetch_weight = (weight_sum > band_lines) ? band_lines : weight_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_y <= '0;
      fetch_tile <= '0;
    end else if (field_start) begin
      fetch_y <= '0;
      fetch_tile <= TW'(DEPTH + 1);
    end else if (fetch_issue) begin
      fetch_tile <= fetch_tile + 1'b1;
      if (fetch_tile == TW'(TILES_X - 1)) begin
        fetch_y <= fetch_y + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fa_valid <= 1'b0;
      fb_valid <= 1'b0;
    end else begin
      fa_valid <= fetch_issue;
      fb_valid <= fa_valid & ~field_start;
    end
  end

  logic fa_clock;
  logic fb_clock;
  logic previous_load;
  logic previous_clock;

  clock_gate u_fa_gate (
    .clk         (clk),
    .enable      (fetch_issue),
    .test_enable (scan_en),
    .gated_clk   (fa_clock)
  );

  always_ff @(posedge fa_clock or negedge rst_n) begin
    if (!rst_n) begin
      fa_older <= '0;
      fa_diff <= '0;
      fa_weight <= '0;
      fa_first <= 1'b0;
    end else begin
      fa_older <= older[fetch_tile];
      fa_diff <= $signed({1'b0, newer[fetch_tile]}) - $signed({1'b0, older[fetch_tile]});
      fa_weight <= fetch_weight;
      fa_first <= fetch_tile == '0;
    end
  end

  // R = P * (Hb - ny) + Q * ny
  assign row_value = 17'($signed({5'd0, fa_older} << cfg_band_shift) + fa_diff * $signed({1'b0, fa_weight}));

  clock_gate u_fb_gate (
    .clk         (clk),
    .enable      (fa_valid),
    .test_enable (scan_en),
    .gated_clk   (fb_clock)
  );

  always_ff @(posedge fb_clock or negedge rst_n) begin
    if (!rst_n) begin
      fb_row <= '0;
      fb_first <= 1'b0;
    end else begin
      fb_row <= row_value;
      fb_first <= fa_first;
    end
  end

  assign queue_push = fb_valid & ~field_start;
  assign row_slope = {1'b0, fb_row} - {1'b0, row_previous};
  assign push_value = fb_first ? ((LW'({fb_row, 1'b0}) + (LW'(1) << cfg_band_shift)) << (4'(cfg_tile_shift) + 4'd1))
                               : LW'($signed(row_slope));
  assign previous_load = field_start | queue_push;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (previous_load),
    .test_enable (scan_en),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_previous <= '0;
    end else if (field_start) begin
      row_previous <= 17'(cfg_init_height) << cfg_band_shift;
    end else begin
      row_previous <= fb_row;
    end
  end

  // input hold after a band end, until the new rows are in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_hold <= 1'b0;
    end else if (in_valid & in_band_end) begin
      ref_hold <= 1'b1;
    end else if ((done_tiles == TILES) & ~start_pending & (queue_count == 2'(DEPTH))) begin
      ref_hold <= 1'b0;
    end
  end

  always @(posedge clk) begin
    assert (!(region_pop & ~field_start & (queue_count == 2'd0)));
    assert (!(in_valid & start_pending & ~field_start));
  end

endmodule

module skate_spa #(
  parameter int TILES_X = 8
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        hgt_valid,
  output logic        hgt_ready,
  input  logic        hgt_sof,
  input  logic        hgt_eol,
  input  logic [87:0] hgt_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic        rec_summary,
  output logic        rec_last,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq
);

  import skate_spa_pkg::*;

  localparam int MAX_TILE_SHIFT = $clog2(1024 / TILES_X);

  // scan chains are stitched in layout
  assign scan_out = 16'd0;

  // pins with no function in rtl, the two low address bits included
  logic unused_pins;

  assign unused_pins = ^{scan_in, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // resets
  logic rst_core_n;
  logic rst_axi_n;
  logic axi_running;
  logic core_running;

  reset_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_axi_rst (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_axi_n)
  );

  // each reset into the other domain, through a flop that the reset clears
  logic core_alive;
  logic axi_alive;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_alive <= 1'b0;
    end else begin
      axi_alive <= 1'b1;
    end
  end

  sync_2ff u_axi_rst_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (axi_alive),
    .q     (axi_running)
  );

  sync_2ff #(
    .RESET_VALUE (1)
  ) u_core_rst_sync (
    .clk   (axi_clk),
    .rst_n (rst_axi_n),
    .d     (core_alive),
    .q     (core_running)
  );

  // registers
  logic        ctrl_enable;
  logic [2:0]  reg_tile_shift;
  logic [2:0]  reg_band_shift;
  logic [11:0] reg_lines;
  logic [11:0] reg_threshold;
  logic [11:0] reg_reject;
  logic [11:0] reg_init_height;
  logic [9:0]  reg_pads;
  logic        core_busy;
  logic        core_init;
  logic        report_done;
  logic        report_bridge;
  logic        report_overflow;
  logic        report_saturated;
  logic        report_format;
  logic        format_drop;
  logic [15:0] field_number;
  logic        tbl_valid;
  logic        tbl_write;
  logic        tbl_high;
  logic [9:0]  tbl_pad;
  logic [63:0] tbl_wdata;
  logic        tbl_done;
  logic        tbl_error;
  logic [31:0] tbl_rdata;

  axi_regs u_axi (
    .axi_clk          (axi_clk),
    .scan_en          (scan_en),
    .rst_axi_n        (rst_axi_n),
    .s_axi_awaddr     (s_axi_awaddr[15:2]),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr[15:2]),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .ctrl_enable      (ctrl_enable),
    .tile_shift       (reg_tile_shift),
    .band_shift       (reg_band_shift),
    .lines            (reg_lines),
    .threshold        (reg_threshold),
    .reject           (reg_reject),
    .init_height      (reg_init_height),
    .pad_count        (reg_pads),
    .core_running     (core_running),
    .core_busy        (core_busy),
    .core_init        (core_init),
    .report_done      (report_done),
    .report_bridge    (report_bridge),
    .report_overflow  (report_overflow),
    .report_saturated (report_saturated),
    .report_format    (report_format),
    .format_drop      (format_drop),
    .field_count      (field_number),
    .tbl_valid        (tbl_valid),
    .tbl_write        (tbl_write),
    .tbl_high         (tbl_high),
    .tbl_pad          (tbl_pad),
    .tbl_wdata        (tbl_wdata),
    .tbl_done         (tbl_done),
    .tbl_error        (tbl_error),
    .tbl_rdata        (tbl_rdata)
  );

  // nominal table access
  logic        table_open;
  logic        table_busy;
  logic        bank_req_even;
  logic        bank_req_odd;
  logic        bank_we;
  logic [8:0]  bank_entry;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata_even;
  logic [63:0] bank_rdata_odd;
  logic        bank_done_even;
  logic        bank_done_odd;

  table_port u_table (
    .axi_clk         (axi_clk),
    .rst_axi_n       (rst_axi_n),
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .core_running    (core_running),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_high        (tbl_high),
    .tbl_pad         (tbl_pad),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (tbl_done),
    .tbl_error       (tbl_error),
    .tbl_rdata       (tbl_rdata),
    .axi_running     (axi_running),
    .table_open      (table_open),
    .table_busy      (table_busy),
    .bank_req_even   (bank_req_even),
    .bank_req_odd    (bank_req_odd),
    .bank_we         (bank_we),
    .bank_entry      (bank_entry),
    .bank_wdata      (bank_wdata),
    .bank_rdata_even (bank_rdata_even),
    .bank_rdata_odd  (bank_rdata_odd),
    .bank_done_even  (bank_done_even),
    .bank_done_odd   (bank_done_odd)
  );

  // enable into the core domain
  logic enable_seen;

  sync_2ff u_enable_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (ctrl_enable),
    .q     (enable_seen)
  );

  // core control
  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_COPY,
    STATE_READY,
    STATE_FIELD,
    STATE_DRAIN,
    STATE_READOUT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [1:0]  init_wait;
  logic        init_start;
  logic        init_busy_even;
  logic        init_busy_odd;
  logic [1:0]  copy_phase;
  logic        copy_take;
  logic        copy_fail;
  logic        labeler_done;
  logic        bank_idle_even;
  logic        bank_idle_odd;
  logic        readout_done;
  logic        readout_start;
  logic        ref_hold;
  logic        q_hold;

  // input handshake
  logic accept;
  logic starting;
  logic field_beat;
  logic dropping;

  assign accept = hgt_valid & hgt_ready;
  assign starting = accept & hgt_sof & (state == STATE_READY);
  assign dropping = accept & ~hgt_sof & (state == STATE_READY);
  assign field_beat = accept & (state == STATE_FIELD);

  // beat and line counters
  logic [9:0]  beat_count;
  logic [11:0] line_count;
  logic [9:0]  cfg_last_beat;
  logic [4:0]  cfg_band_mask;
  logic [11:0] cfg_lines;
  logic        line_end;
  logic        field_end;
  logic        band_end;

  assign line_end = beat_count == cfg_last_beat;
  assign field_end = line_end & (line_count == cfg_lines);
  assign band_end = line_end & ((line_count[4:0] & cfg_band_mask) == cfg_band_mask) & ~field_end;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_count <= 10'd0;
      line_count <= 12'd0;
    end else if (starting | field_beat) begin
      if (field_end) begin
        beat_count <= 10'd0;
        line_count <= 12'd0;
      end else if (line_end) begin
        beat_count <= 10'd0;
        line_count <= line_count + 12'd1;
      end else begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  // state machine
  assign copy_take = (state == STATE_COPY) & (copy_phase == 2'd0) & enable_seen & axi_running & ~table_busy;
  assign copy_fail = ~enable_seen | ~axi_running | table_busy;
  assign table_open = (state == STATE_COPY) | ((state == STATE_READY) & ~starting);

  always_comb begin
    state_next = state;
    case (state)
      STATE_INIT: begin
        if ((init_wait == 2'd3) & ~init_busy_even & ~init_busy_odd) begin
          state_next = STATE_COPY;
        end
      end
      STATE_COPY: begin
        if ((copy_phase == 2'd3) & ~copy_fail) begin
          state_next = STATE_READY;
        end
      end
      STATE_READY: begin
        if (starting) begin
          state_next = STATE_FIELD;
        end else if (copy_fail) begin
          state_next = STATE_COPY;
        end
      end
      STATE_FIELD: begin
        if (field_beat & field_end) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (labeler_done & bank_idle_even & bank_idle_odd) begin
          state_next = STATE_READOUT;
        end
      end
      default: begin
        if (readout_done) begin
          state_next = STATE_COPY;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= STATE_INIT;
    end else begin
      state <= state_next;
    end
  end

  // table clearing after a core reset
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      init_start <= 1'b1;
      init_wait <= 2'd0;
    end else begin
      init_start <= 1'b0;
      if (init_wait != 2'd3) begin
        init_wait <= init_wait + 2'd1;
      end
    end
  end

  // configuration copy, used only once enable and the axi domain have held for three cycles
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      copy_phase <= 2'd0;
    end else if (state != STATE_COPY) begin
      copy_phase <= 2'd0;
    end else if (copy_take) begin
      copy_phase <= 2'd1;
    end else if (copy_phase != 2'd0) begin
      copy_phase <= copy_fail ? 2'd0 : copy_phase + 2'd1;
    end
  end

  logic [2:0]  tile_shift_clamped;
  logic [2:0]  band_shift_clamped;
  logic [2:0]  cfg_tile_shift;
  logic [2:0]  cfg_band_shift;
  // the board reference's two shifts, the tile and band shifts' sum plus 2 and plus 1, copied with the
  // configuration so that no adder stands before its shifters
  logic [3:0]  cfg_ref_shift;
  logic [3:0]  cfg_init_shift;
  logic [11:0] cfg_threshold;
  logic [11:0] cfg_reject;
  // the reject bound's negative, copied with the configuration, so that no negation stands in the
  // board reference's acceptance path
  logic [12:0] cfg_reject_low;
  logic [11:0] cfg_init_height;
  logic [9:0]  cfg_pads;
  logic [10:0] line_beats;
  logic        copy_clock;

  always_comb begin
    if (reg_tile_shift == 3'd0) begin
      tile_shift_clamped = 3'd1;
    end else if (reg_tile_shift >= 3'(MAX_TILE_SHIFT)) begin
      tile_shift_clamped = 3'(MAX_TILE_SHIFT);
    end else begin
      tile_shift_clamped = reg_tile_shift;
    end
    band_shift_clamped = (reg_band_shift > 3'd5) ? 3'd5 : reg_band_shift;
  end

  assign line_beats = 11'(TILES_X) << tile_shift_clamped;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_take),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_tile_shift <= 3'd1;
      cfg_band_shift <= 3'd0;
      cfg_ref_shift <= 4'd3;
      cfg_init_shift <= 4'd2;
      cfg_lines <= 12'd0;
      cfg_threshold <= 12'd0;
      cfg_reject <= 12'd0;
      cfg_reject_low <= 13'd0;
      cfg_init_height <= 12'd0;
      cfg_pads <= 10'd0;
      cfg_last_beat <= 10'd0;
      cfg_band_mask <= 5'd0;
    end else begin
      cfg_tile_shift <= tile_shift_clamped;
      cfg_band_shift <= band_shift_clamped;
      cfg_ref_shift <= 4'(tile_shift_clamped) + 4'(band_shift_clamped) + 4'd2;
      cfg_init_shift <= 4'(tile_shift_clamped) + 4'(band_shift_clamped) + 4'd1;
      cfg_lines <= reg_lines;
      cfg_threshold <= reg_threshold;
      cfg_reject <= reg_reject;
      cfg_reject_low <= -{1'b0, reg_reject};
      cfg_init_height <= reg_init_height;
      cfg_pads <= reg_pads;
      cfg_last_beat <= 10'(line_beats - 11'd1);
      cfg_band_mask <= 5'((6'd1 << band_shift_clamped) - 6'd1);
    end
  end

  // band ends wait for the new reference rows, checked from the second cycle after the beat
  logic band_block;
  logic band_settled;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      band_block <= 1'b0;
      band_settled <= 1'b0;
    end else if (field_beat & band_end) begin
      band_block <= 1'b1;
      band_settled <= 1'b0;
    end else if (band_block & ~band_settled) begin
      band_settled <= 1'b1;
    end else if (band_block & ~ref_hold) begin
      band_block <= 1'b0;
    end
  end

  // flow control
  logic band_block_next;
  logic ready_next;

  assign band_block_next = (field_beat & band_end) | (band_block & ~(band_settled & ~ref_hold));

  always_comb begin
    ready_next = 1'b0;
    if (state_next == STATE_READY) begin
      ready_next = 1'b1;
    end
    if ((state_next == STATE_FIELD) & ~band_block_next) begin
      ready_next = 1'b1;
    end
    if (q_hold | ref_hold) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hgt_ready <= 1'b0;
    end else begin
      hgt_ready <= ready_next;
    end
  end

  // input registers
  logic        in_valid;
  logic [9:0]  in_beat;
  logic [11:0] in_y;
  logic        in_line_end;
  logic        in_band_end;
  logic        in_field_end;
  logic [87:0] in_data;
  logic        field_start;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
      in_beat <= 10'd0;
      in_y <= 12'd0;
      in_line_end <= 1'b0;
      in_band_end <= 1'b0;
      in_field_end <= 1'b0;
      field_start <= 1'b0;
    end else begin
      in_valid <= starting | field_beat;
      in_beat <= beat_count;
      in_y <= line_count;
      in_line_end <= line_end;
      in_band_end <= band_end;
      in_field_end <= field_end;
      field_start <= starting;
    end
  end

  // the heights are clocked only with an accepted beat, since the board reference reads them only then
  logic in_clock;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (starting | field_beat),
    .test_enable (scan_en),
    .gated_clk   (in_clock)
  );

  always_ff @(posedge in_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_data <= 88'd0;
    end else if (starting | field_beat) begin
      in_data <= hgt_data;
    end
  end

  // format flag of the field, and beats dropped while waiting
  logic format_flag;
  logic format_beat;
  logic drop_last;

  assign format_beat = (hgt_eol ^ line_end) | (hgt_sof & (state == STATE_FIELD));

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      format_flag <= 1'b0;
    end else if (starting) begin
      format_flag <= format_beat;
    end else if (field_beat) begin
      format_flag <= format_flag | format_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_last <= 1'b0;
      format_drop <= 1'b0;
    end else begin
      drop_last <= dropping;
      format_drop <= dropping | drop_last;
    end
  end

  // a field counts as done once its last record is taken, clearing may go on after
  // The take is registered, so rec_ready loads one register stage here; the field number, the report
  // registers and the state follow a cycle after the take.
  logic last_record;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      last_record <= 1'b0;
    end else begin
      last_record <= (state == STATE_READOUT) & rec_valid & rec_ready & rec_last;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      field_number <= 16'd0;
    end else if (last_record) begin
      field_number <= field_number + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      readout_start <= 1'b0;
    end else begin
      readout_start <= (state == STATE_DRAIN) & (state_next == STATE_READOUT);
    end
  end

  // status towards the axi domain, each held for at least two cycles
  logic report_lost;
  logic report_event;
  logic report_age;
  logic bridge_flag;
  logic overflow_flag;
  logic line_overflow_flag;
  logic label_overflow_flag;
  logic sat_flag_even;
  logic sat_flag_odd;

  assign report_event = last_record & ~report_lost;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      report_lost <= 1'b0;
    end else if (starting) begin
      report_lost <= ~axi_running;
    end else if (~axi_running) begin
      report_lost <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      report_done <= 1'b0;
      report_bridge <= 1'b0;
      report_overflow <= 1'b0;
      report_saturated <= 1'b0;
      report_format <= 1'b0;
      report_age <= 1'b0;
    end else if (report_event) begin
      report_done <= 1'b1;
      report_bridge <= bridge_flag;
      report_overflow <= overflow_flag;
      report_saturated <= sat_flag_even | sat_flag_odd;
      report_format <= format_flag;
      report_age <= 1'b0;
    end else if (report_done & ~report_age) begin
      report_age <= 1'b1;
    end else begin
      report_done <= 1'b0;
      report_bridge <= 1'b0;
      report_overflow <= 1'b0;
      report_saturated <= 1'b0;
      report_format <= 1'b0;
      report_age <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_busy <= 1'b0;
      core_init <= 1'b1;
    end else begin
      core_busy <= (state_next == STATE_FIELD) | (state_next == STATE_DRAIN) | (state_next == STATE_READOUT);
      core_init <= state_next == STATE_INIT;
    end
  end

  // board reference
  logic             ref_valid;
  logic [9:0]       ref_beat;
  logic             ref_line_end;
  logic             ref_field_end;
  logic [3:0][9:0]  ref_pad;
  logic [3:0][12:0] ref_hc;

  board_ref #(
    .TILES_X (TILES_X)
  ) u_board_ref (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .field_start     (field_start),
    .cfg_tile_shift  (cfg_tile_shift),
    .cfg_band_shift  (cfg_band_shift),
    .cfg_ref_shift   (cfg_ref_shift),
    .cfg_init_shift  (cfg_init_shift),
    .cfg_lines       (cfg_lines),
    .cfg_reject      (cfg_reject),
    .cfg_reject_low  (cfg_reject_low),
    .cfg_init_height (cfg_init_height),
    .in_valid        (in_valid),
    .in_beat         (in_beat),
    .in_y            (in_y),
    .in_line_end     (in_line_end),
    .in_band_end     (in_band_end),
    .in_field_end    (in_field_end),
    .in_data         (in_data),
    .ref_hold        (ref_hold),
    .ref_valid       (ref_valid),
    .ref_beat        (ref_beat),
    .ref_line_end    (ref_line_end),
    .ref_field_end   (ref_field_end),
    .ref_pad         (ref_pad),
    .ref_hc          (ref_hc)
  );

  // segment encoder and queue
  logic [5:0]       next_items;
  logic             front_valid;
  logic [11:0]      front_x;
  logic             group_valid;
  logic [5:0]       group_items;
  logic             group_field_end;
  logic             group_part;
  logic [9:0]       group_beat;
  logic [4:0][11:0] slot_xs;
  logic [4:0][9:0]  slot_pad;
  logic [4:0]       slot_cont;
  logic [4:0][23:0] slot_volume;
  logic [4:0][31:0] slot_moment;
  logic             q_valid;
  logic             q_empty;
  segment_t         q_entry;
  logic             q_pop;

  segment_encoder u_encoder (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .cfg_threshold   (cfg_threshold),
    .ref_valid       (ref_valid),
    .ref_beat        (ref_beat),
    .ref_line_end    (ref_line_end),
    .ref_field_end   (ref_field_end),
    .ref_pad         (ref_pad),
    .ref_hc          (ref_hc),
    .next_items      (next_items),
    .front_valid     (front_valid),
    .front_x         (front_x),
    .group_valid     (group_valid),
    .group_items     (group_items),
    .group_field_end (group_field_end),
    .group_part      (group_part),
    .group_beat      (group_beat),
    .slot_xs         (slot_xs),
    .slot_pad        (slot_pad),
    .slot_cont       (slot_cont),
    .slot_volume     (slot_volume),
    .slot_moment     (slot_moment)
  );

  segment_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .field_start     (field_start),
    .next_items      (next_items),
    .group_valid     (group_valid),
    .group_items     (group_items),
    .group_field_end (group_field_end),
    .group_part      (group_part),
    .group_beat      (group_beat),
    .slot_xs         (slot_xs),
    .slot_pad        (slot_pad),
    .slot_cont       (slot_cont),
    .slot_volume     (slot_volume),
    .slot_moment     (slot_moment),
    .q_pop           (q_pop),
    .q_valid         (q_valid),
    .q_empty         (q_empty),
    .q_entry         (q_entry),
    .q_hold          (q_hold)
  );

  // labeler and blob table
  logic        q_ready;
  logic        op_valid;
  logic [1:0]  op_kind;
  logic [8:0]  op_label;
  logic        op_last;
  logic [8:0]  op_root;
  logic [9:0]  op_pad;
  logic [12:0] op_area;
  logic        blob_ready;
  logic        blob_idle;
  logic        pu_even_valid;
  logic [9:0]  pu_even_pad;
  logic [9:0]  pu_even_partner;
  logic        pu_even_ready;
  logic        pu_odd_valid;
  logic [9:0]  pu_odd_pad;
  logic [9:0]  pu_odd_partner;
  logic        pu_odd_ready;
  logic [23:0] max_blob_area;

  assign q_pop = q_valid & q_ready;

  run_labeler u_labeler (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .field_start   (field_start),
    .q_valid       (q_valid),
    .q_empty       (q_empty),
    .front_valid   (front_valid),
    .front_x       (front_x),
    .q_entry       (q_entry),
    .q_ready       (q_ready),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_label      (op_label),
    .op_last       (op_last),
    .op_root       (op_root),
    .op_pad        (op_pad),
    .op_area       (op_area),
    .blob_ready    (blob_ready),
    .blob_idle     (blob_idle),
    .overflow_flag (overflow_flag),
    .line_overflow_flag (line_overflow_flag),
    .label_overflow_flag (label_overflow_flag),
    .labeler_done  (labeler_done)
  );

  blob_table u_blob (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .field_start     (field_start),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_label        (op_label),
    .op_last         (op_last),
    .op_root         (op_root),
    .op_pad          (op_pad),
    .op_area         (op_area),
    .blob_ready      (blob_ready),
    .blob_idle       (blob_idle),
    .pu_even_valid   (pu_even_valid),
    .pu_even_pad     (pu_even_pad),
    .pu_even_partner (pu_even_partner),
    .pu_even_ready   (pu_even_ready),
    .pu_odd_valid    (pu_odd_valid),
    .pu_odd_pad      (pu_odd_pad),
    .pu_odd_partner  (pu_odd_partner),
    .pu_odd_ready    (pu_odd_ready),
    .bridge_flag     (bridge_flag),
    .max_blob_area   (max_blob_area)
  );

  // pad banks
  logic [1:0]       ro_valid;
  logic [1:0][8:0]  ro_entry;
  logic [1:0]       ro_return;
  logic [1:0][31:0] ro_vol;
  logic [1:0][31:0] ro_area;
  logic [1:0][31:0] ro_mx;
  logic [1:0][31:0] ro_my;
  logic [1:0][39:0] ro_nominal;

  pad_bank #(
    .BANK (0)
  ) u_bank_even (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .init_start  (init_start),
    .init_busy   (init_busy_even),
    .field_start (field_start),
    .q_pop       (q_pop),
    .q_entry     (q_entry),
    .pu_valid    (pu_even_valid),
    .pu_pad      (pu_even_pad),
    .pu_partner  (pu_even_partner),
    .pu_ready    (pu_even_ready),
    .tbl_req     (bank_req_even),
    .tbl_we      (bank_we),
    .tbl_entry   (bank_entry),
    .tbl_wdata   (bank_wdata),
    .tbl_rdata   (bank_rdata_even),
    .tbl_done    (bank_done_even),
    .ro_valid    (ro_valid[0]),
    .ro_entry    (ro_entry[0]),
    .ro_return   (ro_return[0]),
    .ro_vol      (ro_vol[0]),
    .ro_area     (ro_area[0]),
    .ro_mx       (ro_mx[0]),
    .ro_my       (ro_my[0]),
    .ro_nominal  (ro_nominal[0]),
    .sat_flag    (sat_flag_even),
    .bank_idle   (bank_idle_even)
  );

  pad_bank #(
    .BANK (1)
  ) u_bank_odd (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .init_start  (init_start),
    .init_busy   (init_busy_odd),
    .field_start (field_start),
    .q_pop       (q_pop),
    .q_entry     (q_entry),
    .pu_valid    (pu_odd_valid),
    .pu_pad      (pu_odd_pad),
    .pu_partner  (pu_odd_partner),
    .pu_ready    (pu_odd_ready),
    .tbl_req     (bank_req_odd),
    .tbl_we      (bank_we),
    .tbl_entry   (bank_entry),
    .tbl_wdata   (bank_wdata),
    .tbl_rdata   (bank_rdata_odd),
    .tbl_done    (bank_done_odd),
    .ro_valid    (ro_valid[1]),
    .ro_entry    (ro_entry[1]),
    .ro_return   (ro_return[1]),
    .ro_vol      (ro_vol[1]),
    .ro_area     (ro_area[1]),
    .ro_mx       (ro_mx[1]),
    .ro_my       (ro_my[1]),
    .ro_nominal  (ro_nominal[1]),
    .sat_flag    (sat_flag_odd),
    .bank_idle   (bank_idle_odd)
  );

  // records
  record_stream u_records (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .start         (readout_start),
    .bridge_flag   (bridge_flag),
    .overflow_flag (overflow_flag),
    .line_overflow_flag (line_overflow_flag),
    .label_overflow_flag (label_overflow_flag),
    .format_flag   (format_flag),
    .sat_flag      ({sat_flag_odd, sat_flag_even}),
    .field_number  (field_number),
    .max_blob_area (max_blob_area),
    .cfg_pads      (cfg_pads),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_summary   (rec_summary),
    .rec_last      (rec_last),
    .readout_done  (readout_done),
    .ro_valid      (ro_valid),
    .ro_entry      (ro_entry),
    .ro_return     (ro_return),
    .ro_vol        (ro_vol),
    .ro_area       (ro_area),
    .ro_mx         (ro_mx),
    .ro_my         (ro_my),
    .ro_nominal    (ro_nominal),
    .bank_idle     ({bank_idle_odd, bank_idle_even})
  );

endmodule

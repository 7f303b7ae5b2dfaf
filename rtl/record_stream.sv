module record_stream (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             bridge_flag,
  input  logic             overflow_flag,
  input  logic             line_overflow_flag,
  input  logic             label_overflow_flag,
  input  logic             format_flag,
  input  logic [1:0]       sat_flag,
  input  logic [15:0]      field_number,
  input  logic [23:0]      max_blob_area,
  input  logic [9:0]       cfg_pads,
  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [63:0]      rec_data,
  output logic             rec_summary,
  output logic             rec_last,
  output logic             readout_done,
  output logic [1:0]       ro_valid,
  output logic [1:0][8:0]  ro_entry,
  input  logic [1:0]       ro_return,
  input  logic [1:0][31:0] ro_vol,
  input  logic [1:0][31:0] ro_area,
  input  logic [1:0][31:0] ro_mx,
  input  logic [1:0][31:0] ro_my,
  input  logic [1:0][39:0] ro_nominal,
  input  logic [1:0]       bank_idle
);

  localparam int ENGINES = 3;
  localparam int STEPS = 10;

  typedef struct packed {
    logic [9:0]  pad;
    logic [9:0]  partner;
    logic        x_negative;
    logic        y_negative;
    logic        saturated;
    logic        nv_zero;
    logic        na_zero;
    logic        vol_zero;
    logic [23:0] nv;
    logic [15:0] na;
    logic [31:0] vol;
  } engine_t;

  logic             active;
  logic             all_sent;

  logic [1:0][9:0]  fetch_count;
  logic [1:0][8:0]  fetch_entry;
  logic [1:0]       fetch_done;
  logic [1:0]       fetch_needed;
  logic [1:0]       fetch_issue;
  logic [1:0]       waiting;
  logic [1:0]       available;
  logic [1:0]       capture_bank;

  logic [9:0]       next_pad;
  logic             capture_done;
  logic             capture_take;
  logic             capture_clk;
  logic             cap_valid;
  logic [9:0]       cap_pad;
  logic [31:0]      cap_vol;
  logic [31:0]      cap_area;
  logic [31:0]      cap_mx;
  logic [31:0]      cap_my;
  logic [15:0]      cap_na;
  logic [23:0]      cap_nv;
  logic             bank;

  logic [38:0]      vol_numerator;
  logic [28:0]      area_numerator;
  logic [31:0]      mx_magnitude;
  logic [31:0]      my_magnitude;
  logic             pad_saturated;

  logic [1:0]       in_ptr;
  logic [1:0]       out_ptr;
  logic [ENGINES-1:0] busy;
  logic [ENGINES-1:0] done;
  logic [ENGINES-1:0] load;
  logic [ENGINES-1:0] release_engine;
  logic [ENGINES-1:0] engine_free;
  logic [ENGINES-1:0] data_clk;
  logic [ENGINES-1:0] divide_clk;
  logic [3:0]       count [ENGINES];
  engine_t          engine [ENGINES];
  engine_t          loaded;
  logic [8:0]       vol_quotient [ENGINES];
  logic [8:0]       area_quotient [ENGINES];
  logic [8:0]       x_quotient [ENGINES];
  logic [8:0]       y_quotient [ENGINES];
  logic [ENGINES-1:0] vol_overflow;
  logic [ENGINES-1:0] area_overflow;
  logic [ENGINES-1:0] x_overflow;
  logic [ENGINES-1:0] y_overflow;

  logic [7:0]       volume_percent;
  logic [7:0]       area_percent;
  logic [8:0]       x_magnitude;
  logic [8:0]       y_magnitude;
  logic [9:0]       x_offset;
  logic [9:0]       y_offset;
  logic [63:0]      record;
  logic             record_last;
  logic             record_valid;
  logic             forward;

  logic             out_free;
  logic             out_load;
  logic             out_request;
  logic             out_clk;
  logic             skid_valid;
  logic [63:0]      skid_data;
  logic             skid_last;
  logic             skid_clk;
  logic [63:0]      summary;
  logic             unit_request;
  logic [1:0]       unit_hold;
  logic             unit_enable;
  logic             unit_clk;

  // readout control
  always_ff @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      all_sent <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      readout_done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        all_sent <= 1'b0;
      end else if (active & all_sent & (&fetch_done) & (&bank_idle)) begin
        active <= 1'b0;
        readout_done <= 1'b1;
      end else if (rec_valid & rec_ready & rec_last) begin
        all_sent <= 1'b1;
      end
    end
  end

  // read and clear every entry of both banks; the even bank takes entry 0 (pad 0) last
  for (genvar b = 0; b < 2; b++) begin : g_fetch
    assign fetch_entry[b] = fetch_count[b][8:0] + 9'(1 - b);
    assign fetch_done[b] = fetch_count[b][9];
    assign fetch_needed[b] = ({fetch_entry[b], 1'(b)} != 10'd0) & ({fetch_entry[b], 1'(b)} <= cfg_pads);
    assign capture_bank[b] = capture_take & (bank == 1'(b));
    assign fetch_issue[b] = active & ~fetch_done[b] & ~waiting[b] & ~available[b];

    always_ff @(posedge unit_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        fetch_count[b] <= 10'd0;
        waiting[b] <= 1'b0;
        available[b] <= 1'b0;
        ro_valid[b] <= 1'b0;
        ro_entry[b] <= 9'd0;
      end else begin
        ro_valid[b] <= fetch_issue[b];
        if (start) begin
          fetch_count[b] <= 10'd0;
        end else if (fetch_issue[b]) begin
          fetch_count[b] <= fetch_count[b] + 10'd1;
          ro_entry[b] <= fetch_entry[b];
        end
        if (fetch_issue[b]) begin
          waiting[b] <= fetch_needed[b];
        end else if (ro_return[b]) begin
          waiting[b] <= 1'b0;
        end
        if (ro_return[b] & waiting[b]) begin
          available[b] <= 1'b1;
        end else if (capture_bank[b]) begin
          available[b] <= 1'b0;
        end
      end
    end
  end

  // capture one pad at a time, in pad order
  assign bank = next_pad[0];
  assign capture_take = active & ~capture_done & available[bank] & ~cap_valid;

  always_ff @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_pad <= 10'd1;
      capture_done <= 1'b1;
      cap_valid <= 1'b0;
    end else begin
      if (start) begin
        next_pad <= 10'd1;
        capture_done <= cfg_pads == 10'd0;
      end else if (capture_take) begin
        next_pad <= next_pad + 10'd1;
        capture_done <= next_pad == cfg_pads;
      end
      if (capture_take) begin
        cap_valid <= 1'b1;
      end else if (|load) begin
        cap_valid <= 1'b0;
      end
    end
  end

  clock_gate u_capture_gate (.clk(unit_clk), .enable(capture_take), .test_enable(scan_en), .gated_clk(capture_clk));

  always_ff @(posedge capture_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cap_pad <= 10'd0;
      cap_vol <= 32'd0;
      cap_area <= 32'd0;
      cap_mx <= 32'd0;
      cap_my <= 32'd0;
      cap_na <= 16'd0;
      cap_nv <= 24'd0;
    end else begin
      cap_pad <= next_pad;
      cap_vol <= ro_vol[bank];
      cap_area <= ro_area[bank];
      cap_mx <= ro_mx[bank];
      cap_my <= ro_my[bank];
      cap_na <= ro_nominal[bank][15:0];
      cap_nv <= ro_nominal[bank][39:16];
    end
  end

  // numerators
  assign vol_numerator = {1'b0, cap_vol, 6'd0} + {2'd0, cap_vol, 5'd0} + {5'd0, cap_vol, 2'd0};
  assign area_numerator = {1'b0, cap_area[21:0], 6'd0} + {2'd0, cap_area[21:0], 5'd0} + {5'd0, cap_area[21:0], 2'd0};
  assign mx_magnitude = cap_mx[31] ? -cap_mx : cap_mx;
  assign my_magnitude = cap_my[31] ? -cap_my : cap_my;
  assign pad_saturated = (cap_vol == 32'hFFFF_FFFF) | (cap_area[21:0] == 22'h3F_FFFF) | (cap_mx == 32'h7FFF_FFFF) | (cap_mx == 32'h8000_0000) | (cap_my == 32'h7FFF_FFFF) | (cap_my == 32'h8000_0000);

  assign loaded.pad = cap_pad;
  assign loaded.partner = cap_area[31:22];
  assign loaded.x_negative = cap_mx[31];
  assign loaded.y_negative = cap_my[31];
  assign loaded.saturated = pad_saturated;
  assign loaded.nv_zero = cap_nv == 24'd0;
  assign loaded.na_zero = cap_na == 16'd0;
  assign loaded.vol_zero = cap_vol == 32'd0;
  assign loaded.nv = cap_nv;
  assign loaded.na = cap_na;
  assign loaded.vol = cap_vol;

  // division engines, loaded and emptied in turn
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign done[e] = busy[e] & (count[e] == 4'(STEPS));
    assign release_engine[e] = forward & (out_ptr == 2'(e));
    assign engine_free[e] = ~busy[e] | release_engine[e];
    assign load[e] = cap_valid & (in_ptr == 2'(e)) & engine_free[e];

    always_ff @(posedge unit_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        busy[e] <= 1'b0;
        count[e] <= 4'd0;
      end else if (load[e]) begin
        busy[e] <= 1'b1;
        count[e] <= 4'd0;
      end else if (release_engine[e]) begin
        busy[e] <= 1'b0;
      end else if (busy[e] & ~done[e]) begin
        count[e] <= count[e] + 4'd1;
      end
    end

    clock_gate u_data_gate (.clk(unit_clk), .enable(load[e]), .test_enable(scan_en), .gated_clk(data_clk[e]));

    engine_t held;

    always_ff @(posedge data_clk[e] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        held <= '0;
      end else begin
        held <= loaded;
      end
    end

    assign engine[e] = held;

    clock_gate u_divide_gate (
      .clk         (unit_clk),
      .enable      (load[e] | (busy[e] & ~done[e])),
      .test_enable (scan_en),
      .gated_clk   (divide_clk[e])
    );

    record_divider #(.NUMERATOR_WIDTH(39), .DIVISOR_WIDTH(24)) u_vol_divider (
      .clk        (divide_clk[e]),
      .rst_core_n (rst_core_n),
      .load       (load[e]),
      .numerator  (vol_numerator),
      .divisor    (held.nv),
      .quotient   (vol_quotient[e]),
      .overflow   (vol_overflow[e])
    );

    record_divider #(.NUMERATOR_WIDTH(29), .DIVISOR_WIDTH(16)) u_area_divider (
      .clk        (divide_clk[e]),
      .rst_core_n (rst_core_n),
      .load       (load[e]),
      .numerator  (area_numerator),
      .divisor    (held.na),
      .quotient   (area_quotient[e]),
      .overflow   (area_overflow[e])
    );

    record_divider #(.NUMERATOR_WIDTH(34), .DIVISOR_WIDTH(32)) u_x_divider (
      .clk        (divide_clk[e]),
      .rst_core_n (rst_core_n),
      .load       (load[e]),
      .numerator  ({mx_magnitude, 2'd0}),
      .divisor    (held.vol),
      .quotient   (x_quotient[e]),
      .overflow   (x_overflow[e])
    );

    record_divider #(.NUMERATOR_WIDTH(34), .DIVISOR_WIDTH(32)) u_y_divider (
      .clk        (divide_clk[e]),
      .rst_core_n (rst_core_n),
      .load       (load[e]),
      .numerator  ({my_magnitude, 2'd0}),
      .divisor    (held.vol),
      .quotient   (y_quotient[e]),
      .overflow   (y_overflow[e])
    );
  end

  always_ff @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_ptr <= 2'd0;
      out_ptr <= 2'd0;
    end else begin
      if (|load) begin
        in_ptr <= (in_ptr == 2'(ENGINES - 1)) ? 2'd0 : in_ptr + 2'd1;
      end
      if (forward) begin
        out_ptr <= (out_ptr == 2'(ENGINES - 1)) ? 2'd0 : out_ptr + 2'd1;
      end
    end
  end

  // pad record of the oldest engine
  always_comb begin
    volume_percent = vol_quotient[out_ptr][7:0];
    if (engine[out_ptr].nv_zero) begin
      volume_percent = 8'd0;
    end else if (vol_overflow[out_ptr] | vol_quotient[out_ptr][8]) begin
      volume_percent = 8'd255;
    end
  end

  always_comb begin
    area_percent = area_quotient[out_ptr][7:0];
    if (engine[out_ptr].na_zero) begin
      area_percent = 8'd0;
    end else if (area_overflow[out_ptr] | area_quotient[out_ptr][8]) begin
      area_percent = 8'd255;
    end
  end

  always_comb begin
    x_magnitude = x_quotient[out_ptr];
    y_magnitude = y_quotient[out_ptr];
    if (engine[out_ptr].vol_zero) begin
      x_magnitude = 9'd0;
      y_magnitude = 9'd0;
    end else begin
      if (x_overflow[out_ptr]) begin
        x_magnitude = 9'd511;
      end
      if (y_overflow[out_ptr]) begin
        y_magnitude = 9'd511;
      end
    end
  end

  assign x_offset = engine[out_ptr].x_negative ? -{1'b0, x_magnitude} : {1'b0, x_magnitude};
  assign y_offset = engine[out_ptr].y_negative ? -{1'b0, y_magnitude} : {1'b0, y_magnitude};

  assign record[9:0] = engine[out_ptr].pad;
  assign record[19:10] = engine[out_ptr].partner;
  assign record[27:20] = volume_percent;
  assign record[35:28] = area_percent;
  assign record[45:36] = x_offset;
  assign record[55:46] = y_offset;
  assign record[56] = engine[out_ptr].partner != 10'd0;
  assign record[57] = engine[out_ptr].saturated;
  assign record[58] = engine[out_ptr].nv_zero | engine[out_ptr].na_zero;
  assign record[63:59] = 5'd0;
  assign record_last = engine[out_ptr].pad == cfg_pads;

  // output register with a skid register, so rec_ready reaches no engine
  // rec_ready loads one register stage: the output and skid registers' clock gates take enables without it,
  // and the output register's hold select alone takes it, so the port's path ends at register inputs.
  assign record_valid = done[out_ptr];
  assign forward = record_valid & ~skid_valid;
  assign out_free = ~rec_valid | rec_ready;
  assign out_load = start | (out_free & (skid_valid | forward));
  assign out_request = start | skid_valid | forward;

  assign summary[0] = bridge_flag;
  assign summary[1] = overflow_flag;
  assign summary[2] = |sat_flag;
  assign summary[3] = format_flag;
  assign summary[4] = line_overflow_flag;
  assign summary[5] = label_overflow_flag;
  assign summary[15:6] = 10'd0;
  assign summary[31:16] = field_number;
  assign summary[55:32] = max_blob_area;
  assign summary[63:56] = 8'd0;

  always_ff @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (forward) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The gate opens whenever a record could move; the register loads when the output is free, which makes
  // the same loads as out_load.
  clock_gate u_out_gate (.clk(unit_clk), .enable(out_request), .test_enable(scan_en), .gated_clk(out_clk));

  always_ff @(posedge out_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_data <= 64'd0;
      rec_summary <= 1'b0;
      rec_last <= 1'b0;
    end else if (start) begin
      rec_data <= summary;
      rec_summary <= 1'b1;
      rec_last <= cfg_pads == 10'd0;
    end else if (out_free) begin
      if (skid_valid) begin
        rec_data <= skid_data;
        rec_summary <= 1'b0;
        rec_last <= skid_last;
      end else begin
        rec_data <= record;
        rec_summary <= 1'b0;
        rec_last <= record_last;
      end
    end
  end

  // The skid register takes every forwarded record. It is read only once skid_valid is set, which happens
  // only when the output was not free, so a record taken while the output was free is never read from it.
  clock_gate u_skid_gate (.clk(unit_clk), .enable(forward), .test_enable(scan_en), .gated_clk(skid_clk));

  always_ff @(posedge skid_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skid_data <= 64'd0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= record;
      skid_last <= record_last;
    end
  end

  // record stream clock
  // The stream works only from the readout's start until its last record is taken and both banks are
  // cleared, so the whole unit, its own gates included, is clocked from one gate. It runs two cycles past
  // the last request, so that the fetch valids and the done pulse fall.
  assign unit_request = start | active | readout_done | cap_valid | (|busy) | rec_valid | skid_valid | (|ro_valid);
  assign unit_enable = unit_request | (unit_hold != 2'd0);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      unit_hold <= 2'd2;
    end else if (unit_request) begin
      unit_hold <= 2'd2;
    end else if (unit_hold != 2'd0) begin
      unit_hold <= unit_hold - 2'd1;
    end
  end

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

endmodule

module axi_regs (
  input  logic        axi_clk,
  input  logic        scan_en,
  input  logic        rst_axi_n,

  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic        ctrl_enable,
  output logic [2:0]  tile_shift,
  output logic [2:0]  band_shift,
  output logic [11:0] lines,
  output logic [11:0] threshold,
  output logic [11:0] reject,
  output logic [11:0] init_height,
  output logic [9:0]  pad_count,

  input  logic        core_running,
  input  logic        core_busy,
  input  logic        core_init,
  input  logic        report_done,
  input  logic        report_bridge,
  input  logic        report_overflow,
  input  logic        report_saturated,
  input  logic        report_format,
  input  logic        format_drop,
  input  logic [15:0] field_count,

  output logic        tbl_valid,
  output logic        tbl_write,
  output logic        tbl_high,
  output logic [9:0]  tbl_pad,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_done,
  input  logic        tbl_error,
  input  logic [31:0] tbl_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5350_0002;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_CTRL = 14'h0001;
  localparam logic [13:0] WORD_STATUS = 14'h0002;
  localparam logic [13:0] WORD_FIELDS = 14'h0003;
  localparam logic [13:0] WORD_GEOMETRY = 14'h0004;
  localparam logic [13:0] WORD_THRESHOLD = 14'h0005;
  localparam logic [13:0] WORD_REJECT = 14'h0006;
  localparam logic [13:0] WORD_INIT_HEIGHT = 14'h0007;
  localparam logic [13:0] WORD_PADS = 14'h0008;
  localparam logic [13:0] WORD_TABLE_STAGE = 14'h0009;

  // core status into this domain
  logic       busy_seen;
  logic       init_seen;
  logic       done_seen;
  logic       bridge_seen;
  logic       overflow_seen;
  logic       saturated_seen;
  logic       format_seen;
  logic       drop_seen;
  logic [15:0] fields_seen;

  sync_2ff u_busy_sync (
    .clk   (axi_clk),
    .rst_n (rst_axi_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  sync_2ff u_init_sync (
    .clk   (axi_clk),
    .rst_n (rst_axi_n),
    .d     (core_init),
    .q     (init_seen)
  );

  sync_2ff u_done_sync (
    .clk   (axi_clk),
    .rst_n (rst_axi_n),
    .d     (report_done),
    .q     (done_seen)
  );

  sync_2ff u_bridge_sync (
    .clk   (axi_clk),
    .rst_n (rst_axi_n),
    .d     (report_bridge),
    .q     (bridge_seen)
  );

  sync_2ff u_overflow_sync (
    .clk   (axi_clk),
    .rst_n (rst_axi_n),
    .d     (report_overflow),
    .q     (overflow_seen)
  );

  sync_2ff u_saturated_sync (
    .clk   (axi_clk),
    .rst_n (rst_axi_n),
    .d     (report_saturated),
    .q     (saturated_seen)
  );

  sync_2ff u_format_sync (
    .clk   (axi_clk),
    .rst_n (rst_axi_n),
    .d     (report_format),
    .q     (format_seen)
  );

  sync_2ff u_drop_sync (
    .clk   (axi_clk),
    .rst_n (rst_axi_n),
    .d     (format_drop),
    .q     (drop_seen)
  );

  for (genvar i = 0; i < 16; i++) begin : g_fields_sync
    sync_2ff u_sync (
      .clk   (axi_clk),
      .rst_n (rst_axi_n),
      .d     (field_count[i]),
      .q     (fields_seen[i])
    );
  end

  // registers
  logic        irq_enable;
  logic [5:0]  status_sticky;
  logic [31:0] table_stage;

  // write channel
  logic        aw_full;
  logic [13:0] aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_table;

  // read channel
  logic        ar_full;
  logic [13:0] ar_word;
  logic        read_table;

  // decode of the pending write
  logic        write_ready;
  logic        write_start;
  logic        write_window;
  logic        write_listed;
  logic        write_entry;
  logic        write_stage;
  logic [31:0] byte_mask;

  assign write_ready = aw_full & w_full;
  assign write_start = write_ready & ~read_table;
  assign write_window = aw_word[13:11] == 3'b100;
  assign write_entry = write_window & aw_word[0];
  assign write_stage = (write_window & ~aw_word[0]) | (aw_word == WORD_TABLE_STAGE);
  assign byte_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  always_comb begin
    case (aw_word)
      WORD_ID,
      WORD_CTRL,
      WORD_STATUS,
      WORD_FIELDS,
      WORD_GEOMETRY,
      WORD_THRESHOLD,
      WORD_REJECT,
      WORD_INIT_HEIGHT,
      WORD_PADS,
      WORD_TABLE_STAGE: write_listed = 1'b1;
      default: write_listed = write_window;
    endcase
  end

  // decode of the pending read
  logic        read_start;
  logic        read_window;
  logic        read_listed;
  logic [31:0] read_value;

  assign read_start = ar_full & ~write_table & ~write_ready;
  assign read_window = ar_word[13:11] == 3'b100;

  always_comb begin
    read_listed = 1'b1;
    read_value = 32'd0;
    case (ar_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {30'd0, irq_enable, ctrl_enable};
      WORD_STATUS: read_value = {24'd0, status_sticky, init_seen, busy_seen};
      WORD_FIELDS: read_value = {16'd0, fields_seen};
      WORD_GEOMETRY: read_value = {4'd0, lines, 9'd0, band_shift, 1'b0, tile_shift};
      WORD_THRESHOLD: read_value = {20'd0, threshold};
      WORD_REJECT: read_value = {20'd0, reject};
      WORD_INIT_HEIGHT: read_value = {20'd0, init_height};
      WORD_PADS: read_value = {22'd0, pad_count};
      WORD_TABLE_STAGE: read_value = table_stage;
      default: read_listed = 1'b0;
    endcase
  end

  // write and read address and data
  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      aw_full <= 1'b0;
      aw_word <= 14'd0;
    end else if (s_axi_awvalid & s_axi_awready) begin
      aw_full <= 1'b1;
      aw_word <= s_axi_awaddr[15:2];
    end else if (write_start) begin
      aw_full <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      w_full <= 1'b0;
      w_data <= 32'd0;
      w_strb <= 4'd0;
    end else if (s_axi_wvalid & s_axi_wready) begin
      w_full <= 1'b1;
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end else if (write_start) begin
      w_full <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      ar_full <= 1'b0;
      ar_word <= 14'd0;
    end else if (s_axi_arvalid & s_axi_arready) begin
      ar_full <= 1'b1;
      ar_word <= s_axi_araddr[15:2];
    end else if (read_start) begin
      ar_full <= 1'b0;
    end
  end

  // write execution
  logic write_error;
  logic write_to_table;
  logic write_table_next;
  logic bvalid_next;

  assign write_error = ~write_listed | (write_entry & (w_strb != 4'hf));
  assign write_to_table = write_start & write_entry & ~write_error;
  assign write_table_next = write_to_table | (write_table & ~tbl_done);
  assign bvalid_next = (write_start & ~write_to_table) | (write_table & tbl_done) | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      write_table <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_table <= write_table_next;
      s_axi_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (write_start) begin
      s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (write_table & tbl_done) begin
      s_axi_bresp <= tbl_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // read execution
  logic read_to_table;
  logic read_table_next;
  logic rvalid_next;

  assign read_to_table = read_start & read_window;
  assign read_table_next = read_to_table | (read_table & ~tbl_done);
  assign rvalid_next = (read_start & ~read_window) | (read_table & tbl_done) | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      read_table <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_table <= read_table_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (read_start & ~read_window) begin
      s_axi_rresp <= read_listed ? RESP_OKAY : RESP_SLVERR;
      s_axi_rdata <= read_value;
    end else if (read_table & tbl_done) begin
      s_axi_rresp <= tbl_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= tbl_error ? 32'd0 : tbl_rdata;
    end
  end

  // ready signals are registered and reset low, so they are also low in the first cycle after reset
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  assign aw_full_next = (aw_full | (s_axi_awvalid & s_axi_awready)) & ~write_start;
  assign w_full_next = (w_full | (s_axi_wvalid & s_axi_wready)) & ~write_start;
  assign ar_full_next = (ar_full | (s_axi_arvalid & s_axi_arready)) & ~read_start;

  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= ~aw_full_next & ~write_table_next & ~bvalid_next;
      s_axi_wready <= ~w_full_next & ~write_table_next & ~bvalid_next;
      s_axi_arready <= ~ar_full_next & ~read_table_next & ~rvalid_next;
    end
  end

  // table request, held until done
  assign tbl_valid = write_table | read_table;
  assign tbl_write = write_table;
  assign tbl_high = write_table | ar_word[0];
  assign tbl_pad = write_table ? aw_word[10:1] : ar_word[10:1];
  assign tbl_wdata = {w_data, table_stage};

  // register writes
  logic register_write;

  assign register_write = write_start & ~write_error;

  // the configuration and table staging registers are clocked only by a register write
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (axi_clk),
    .enable      (register_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      ctrl_enable <= 1'b0;
      irq_enable <= 1'b0;
    end else begin
      if (register_write & (aw_word == WORD_CTRL) & w_strb[0]) begin
        ctrl_enable <= w_data[0];
        irq_enable <= w_data[1];
      end
      if (!core_running) begin
        ctrl_enable <= 1'b0;
      end
    end
  end

  always_ff @(posedge config_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      tile_shift <= 3'd0;
      band_shift <= 3'd0;
      lines <= 12'd0;
    end else if (register_write & (aw_word == WORD_GEOMETRY)) begin
      if (w_strb[0]) begin
        tile_shift <= w_data[2:0];
        band_shift <= w_data[6:4];
      end
      if (w_strb[2]) begin
        lines[7:0] <= w_data[23:16];
      end
      if (w_strb[3]) begin
        lines[11:8] <= w_data[27:24];
      end
    end
  end

  always_ff @(posedge config_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      threshold <= 12'd0;
      reject <= 12'd0;
      init_height <= 12'd0;
      pad_count <= 10'd0;
    end else if (register_write) begin
      if (aw_word == WORD_THRESHOLD) begin
        threshold <= (threshold & ~byte_mask[11:0]) | (w_data[11:0] & byte_mask[11:0]);
      end
      if (aw_word == WORD_REJECT) begin
        reject <= (reject & ~byte_mask[11:0]) | (w_data[11:0] & byte_mask[11:0]);
      end
      if (aw_word == WORD_INIT_HEIGHT) begin
        init_height <= (init_height & ~byte_mask[11:0]) | (w_data[11:0] & byte_mask[11:0]);
      end
      if (aw_word == WORD_PADS) begin
        pad_count <= (pad_count & ~byte_mask[9:0]) | (w_data[9:0] & byte_mask[9:0]);
      end
    end
  end

  always_ff @(posedge config_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      table_stage <= 32'd0;
    end else if (register_write & write_stage) begin
      table_stage <= (table_stage & ~byte_mask) | (w_data & byte_mask);
    end
  end

  // sticky status, a set wins over a clear in the same cycle
  logic [5:0] status_set;
  logic [5:0] status_clear;

  assign status_set = {~core_running, format_seen | drop_seen, saturated_seen, overflow_seen, bridge_seen, done_seen};
  assign status_clear = (register_write & (aw_word == WORD_STATUS) & w_strb[0]) ? w_data[7:2] : 6'd0;

  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      status_sticky <= 6'd0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  // interrupt from the next register values, so it follows them without delay
  logic irq_enable_next;
  logic done_next;

  assign irq_enable_next = (register_write & (aw_word == WORD_CTRL) & w_strb[0]) ? w_data[1] : irq_enable;
  assign done_next = (status_sticky[0] & ~status_clear[0]) | status_set[0];

  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable_next & done_next;
    end
  end

endmodule

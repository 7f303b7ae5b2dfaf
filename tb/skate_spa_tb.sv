module skate_spa_tb;

  localparam int MAX_BEATS = 1 << 19;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_WRITES = 8192;
  localparam int MAX_PARTS = 64;
  localparam int PART_WORDS = 16;

  // registers
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_FIELDS = 16'h000C;
  localparam logic [15:0] ADDRESS_GEOMETRY = 16'h0010;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0014;
  localparam logic [15:0] ADDRESS_REJECT = 16'h0018;
  localparam logic [15:0] ADDRESS_INIT_HEIGHT = 16'h001C;
  localparam logic [15:0] ADDRESS_PADS = 16'h0020;
  localparam logic [15:0] ADDRESS_TABLE_STAGE = 16'h0024;
  localparam logic [15:0] ADDRESS_NOMINAL = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h5350_0002;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h2;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_INIT = 32'h02;
  localparam logic [31:0] STATUS_DONE = 32'h04;
  localparam logic [31:0] STATUS_BRIDGE = 32'h08;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h10;
  localparam logic [31:0] STATUS_SATURATED = 32'h20;
  localparam logic [31:0] STATUS_FORMAT = 32'h40;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h80;
  localparam logic [31:0] STATUS_STICKY = 32'hFC;

  // summary record bits
  localparam int SUMMARY_OVERFLOW = 1;
  localparam int SUMMARY_LINE_OVERFLOW = 4;
  localparam int SUMMARY_LABEL_OVERFLOW = 5;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // part options
  localparam int OPTION_CONFIGURE = 1;
  localparam int OPTION_IRQ_ENABLE = 2;
  localparam int OPTION_BACK_TO_BACK = 4;

  // part word 15, set by the generator for a field within the labeler work condition of the summary bound
  localparam int SUMMARY_BOUND = 1;

  // cycle budgets of the peak workload
  localparam int LINE_BUDGET = 1105;
  localparam int SUMMARY_BUDGET = 24;
  localparam int READOUT_BUDGET = 4096;

  // initialization bound after a core reset, plus the synchronizers and one STATUS read
  localparam int INIT_CYCLES = 520;
  localparam int INIT_SLACK = 40;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  // both resets fall 1 ps after time 0, so that asynchronous resets see an edge in a four-state simulator too
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  initial begin
    #0.001;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
  end
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;
  logic hgt_valid = 1'b0;
  logic hgt_ready;
  logic hgt_sof = 1'b0;
  logic hgt_eol = 1'b0;
  logic [87:0] hgt_data = 88'd0;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic [63:0] rec_data;
  logic rec_summary;
  logic rec_last;
  logic [15:0] s_axi_awaddr = 16'd0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'd0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = 16'd0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic irq;

  skate_spa dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hgt_valid(hgt_valid),
    .hgt_ready(hgt_ready),
    .hgt_sof(hgt_sof),
    .hgt_eol(hgt_eol),
    .hgt_data(hgt_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_summary(rec_summary),
    .rec_last(rec_last),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq)
  );

  // clocks
  real period_ns = 8.695;

  // inputs change a quarter period after the edge, so no clock path inside the block races them
  real skew = 8.695 / 4.0;
  longint cycle = 0;
  longint axi_cycle = 0;

  // axi_clk is toggled in the same step as the rising clk, so both domains see one edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    skew = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // failure
  string test_name = "workload";
  bit finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("cycle %0d, %s: %s", cycle, test_name, reason);
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // case files
  logic [31:0] info_memory [0:15];
  logic [31:0] part_memory [0:MAX_PARTS * PART_WORDS - 1];
  logic [31:0] write_memory [0:2 * MAX_WRITES - 1];
  logic [89:0] beat_memory [0:MAX_BEATS - 1];
  logic [65:0] record_memory [0:MAX_RECORDS - 1];
  int part_total;
  int case_segments;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) info_memory[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "info.hex"}, info_memory);
    if (info_memory[0] == 32'hFFFF_FFFF || info_memory[4] == 32'hFFFF_FFFF) fail({"cannot read ", folder, "info.hex"});
    part_total = int'(info_memory[0]);
    case_segments = int'(info_memory[1]);
    if (part_total > MAX_PARTS || info_memory[2] > MAX_BEATS || info_memory[3] > MAX_RECORDS
        || info_memory[4] > MAX_WRITES)
      fail({"case ", name, " is larger than the bench memories"});
    // all ones never occurs in a case file, so it marks a short file
    beat_memory[info_memory[2] - 1] = '1;
    record_memory[info_memory[3] - 1] = '1;
    $readmemh({folder, "parts.hex"}, part_memory);
    if (info_memory[4] != 0) $readmemh({folder, "writes.hex"}, write_memory);
    if (info_memory[2] != 0) $readmemh({folder, "beats.hex"}, beat_memory);
    if (info_memory[3] != 0) $readmemh({folder, "records.hex"}, record_memory);
    if (info_memory[2] != 0 && &beat_memory[info_memory[2] - 1]) fail({"short beats file in ", folder});
    if (info_memory[3] != 0 && &record_memory[info_memory[3] - 1]) fail({"short records file in ", folder});
  endtask

  function automatic int part_word(input int part, input int word);
    return int'(part_memory[part * PART_WORDS + word]);
  endfunction

  // stream state, all of it changed by the test between clk edges
  typedef struct {
    int first;
    int last;
    int line_beats;
    bit bounded;
  } field_t;

  int source_queue[$];
  int source_index = -1;
  int source_gap_percent = 0;
  int sink_stall_percent = 0;
  bit sink_hold = 1'b0;
  bit expect_ready_low = 1'b0;
  logic [65:0] expected_records[$];
  field_t fields[$];
  int readout_pending = 0;

  int beats_accepted = 0;
  int records_accepted = 0;
  int fields_completed = 0;
  int field_number = 0;
  longint last_record_cycle = 0;

  // figures
  longint line_start_cycle = 0;
  longint last_beat_cycle = 0;
  bit summary_waiting = 1'b0;
  bit summary_bounded = 1'b0;
  int line_cycles_max = 0;
  int summary_cycles_max = -1;
  int summary_fields = 0;
  int summary_records = 0;
  int summary_misses = 0;
  longint summary_cycle = 0;
  int readout_cycles_max = 0;
  longint field_start_cycle = 0;
  // field times are taken from the simulation time, since the half period is rounded to the time precision
  realtime field_start_time = 0;
  realtime field_end_time = 0;
  realtime field_lines_end_time = 0;
  bit stop_at_field_end = $test$plusargs("stop_at_field_end");
  bit stop_at_lines_end = $test$plusargs("stop_at_lines_end");

  bit previous_rec_pending = 1'b0;
  logic [65:0] previous_record;
  logic [63:0] last_summary = 64'd0;
  longint idle_cycles = 0;

  // height source and record sink
  always @(posedge clk) begin
    logic [65:0] seen;
    logic [65:0] wanted;
    logic [89:0] next_beat;
    bit next_valid;
    bit next_ready;
    bit transfer;

    transfer = 1'b0;
    if (!rst_n) begin
      if (hgt_ready !== 1'b0) fail("hgt_ready is not low in core reset");
      if (rec_valid !== 1'b0) fail("rec_valid is not low in core reset");
    end
    if (rst_n && hgt_ready === 1'bx) fail("hgt_ready is unknown");
    if (rst_n && rec_valid === 1'bx) fail("rec_valid is unknown");
    if (expect_ready_low && hgt_ready !== 1'b0) fail("hgt_ready is high while the block must not take a field");
    if (readout_pending > 0 && hgt_ready !== 1'b0) fail("hgt_ready is high while a field drains or is read out");

    // beats
    if (hgt_valid && hgt_ready === 1'b1) begin
      transfer = 1'b1;
      beats_accepted++;
      if (fields.size() != 0) begin
        field_t field;
        int position;
        field = fields[0];
        if (source_index == field.first) begin
          field_start_cycle = cycle;
          field_start_time = $realtime;
          summary_waiting = 1'b0;
        end
        if (source_index >= field.first && source_index <= field.last) begin
          position = (source_index - field.first) % field.line_beats;
          if (position == 0) line_start_cycle = cycle;
          if (position == field.line_beats - 1 && int'(cycle - line_start_cycle + 1) > line_cycles_max)
            line_cycles_max = int'(cycle - line_start_cycle + 1);
        end
        if (source_index == field.last) begin
          last_beat_cycle = cycle;
          field_lines_end_time = $realtime;
          // an activity capture of the first field's lines ends with its last height
          if (stop_at_lines_end) begin
            $display("BENCH STOP at the last height of the first field, %0d ns",
                     longint'(field_lines_end_time));
            $finish;
          end
          summary_waiting = 1'b1;
          summary_bounded = field.bounded;
          readout_pending++;
          void'(fields.pop_front());
        end
      end
      source_index = -1;
    end

    if (source_index < 0 && source_queue.size() != 0 && $urandom_range(99) >= source_gap_percent)
      source_index = source_queue.pop_front();
    if (source_index >= 0) begin
      next_valid = 1'b1;
      next_beat = beat_memory[source_index];
    end else begin
      next_valid = 1'b0;
      next_beat = {$urandom, $urandom, $urandom};
    end

    // records
    if (rst_n && rec_valid === 1'b1) begin
      seen = {rec_summary, rec_last, rec_data};
      if ($isunknown(seen)) fail("record with unknown bits");
      if (rec_summary && seen[SUMMARY_OVERFLOW] !== (seen[SUMMARY_LINE_OVERFLOW] | seen[SUMMARY_LABEL_OVERFLOW]))
        fail($sformatf("summary overflow bit %b with line overflow %b and label overflow %b", seen[SUMMARY_OVERFLOW],
                       seen[SUMMARY_LINE_OVERFLOW], seen[SUMMARY_LABEL_OVERFLOW]));
      if (previous_rec_pending && seen !== previous_record)
        fail($sformatf("record changed while waiting for rec_ready: %h then %h", previous_record, seen));
      if (summary_waiting && rec_summary) begin
        summary_waiting = 1'b0;
        summary_cycle = cycle;
        // every field's delay makes the figure; a field within the work condition also fails the run
        summary_records++;
        if (int'(cycle - last_beat_cycle) > summary_cycles_max) summary_cycles_max = int'(cycle - last_beat_cycle);
        $display("summary record of field %0d came %0d cycles after its last beat", rec_data[31:16],
                 cycle - last_beat_cycle);
        if (summary_bounded) begin
          summary_fields++;
          if (int'(cycle - last_beat_cycle) > SUMMARY_BUDGET) summary_misses++;
        end
      end
      if (expected_records.size() == 0) fail($sformatf("record %h offered with none expected", seen));
      if (rec_ready) begin
        transfer = 1'b1;
        wanted = expected_records.pop_front();
        if (seen !== wanted)
          fail($sformatf("record %0d: got summary %b last %b data %h, expected summary %b last %b data %h",
                         records_accepted, seen[65], seen[64], seen[63:0], wanted[65], wanted[64], wanted[63:0]));
        records_accepted++;
        last_record_cycle = cycle;
        if (seen[65]) last_summary = seen[63:0];
        if (seen[64]) begin
          fields_completed++;
          field_end_time = $realtime;
          // an activity capture of the first field ends with it
          if (stop_at_field_end) begin
            $display("BENCH STOP at the end of the first field, %0d ns", longint'(field_end_time));
            $finish;
          end
          if (int'(cycle - summary_cycle) > readout_cycles_max) readout_cycles_max = int'(cycle - summary_cycle);
          if (readout_pending > 0) readout_pending--;
        end
      end
    end else if (rst_n && previous_rec_pending) begin
      fail("rec_valid fell without a transfer");
    end
    previous_rec_pending = rst_n && rec_valid === 1'b1 && !rec_ready;
    previous_record = {rec_summary, rec_last, rec_data};
    next_ready = !sink_hold && $urandom_range(99) >= sink_stall_percent;

    if (transfer) idle_cycles = 0;
    else idle_cycles++;

    #(skew);
    hgt_valid = next_valid;
    {hgt_sof, hgt_eol, hgt_data} = next_beat;
    rec_ready = next_ready;

    // a short pulse on hgt_valid or rec_ready between edges must not reach hgt_ready or rec_valid
    if (!next_valid || !next_ready) begin
      bit ready_before;
      bit valid_before;
      ready_before = hgt_ready;
      valid_before = rec_valid;
      hgt_valid = 1'b1;
      rec_ready = 1'b1;
      #(skew / 4.0);
      if (hgt_ready !== ready_before) fail("hgt_ready follows hgt_valid");
      if (rec_valid !== valid_before) fail("rec_valid follows rec_ready");
      hgt_valid = next_valid;
      rec_ready = next_ready;
    end
  end

  // the test changes stream state only at the falling clk edge
  task automatic stream_flush();
    source_queue.delete();
    source_index = -1;
    expected_records.delete();
    fields.delete();
    readout_pending = 0;
    summary_waiting = 1'b0;
    previous_rec_pending = 1'b0;
  endtask

  // AXI master
  logic [31:0] shadow_ctrl = 32'd0;
  bit ctrl_writing = 1'b0;
  bit master_reset_request = 1'b0;
  int axi_guard = 4000;

  // handshakes at the last axi_clk edge; the master drives its signals a skew after that edge
  bit aw_hs;
  bit w_hs;
  bit ar_hs;
  bit b_hs;
  bit r_hs;
  logic [1:0] sampled_bresp;
  logic [1:0] sampled_rresp;
  logic [31:0] sampled_rdata;

  task automatic axi_tick();
    @(posedge axi_clk);
    aw_hs = s_axi_awvalid && s_axi_awready;
    w_hs = s_axi_wvalid && s_axi_wready;
    ar_hs = s_axi_arvalid && s_axi_arready;
    b_hs = s_axi_bvalid && s_axi_bready;
    r_hs = s_axi_rvalid && s_axi_rready;
    sampled_bresp = s_axi_bresp;
    sampled_rresp = s_axi_rresp;
    sampled_rdata = s_axi_rdata;
    #(skew);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write_order(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int delay;
    int guard;

    address_done = 1'b0;
    data_done = 1'b0;
    delay = 1 + $urandom_range(2);
    axi_tick();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    if (order != 2) s_axi_awvalid = 1'b1;
    if (order != 1) s_axi_wvalid = 1'b1;
    guard = 0;
    while (!(address_done && data_done)) begin
      axi_tick();
      if (aw_hs) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 16'($urandom);
      end
      if (w_hs) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
      end
      delay--;
      if (delay == 0 && order == 1) s_axi_wvalid = 1'b1;
      if (delay == 0 && order == 2) s_axi_awvalid = 1'b1;
      if (++guard > axi_guard) fail($sformatf("write to %h not accepted", address));
    end
    s_axi_bready = $urandom_range(3) != 0;
    guard = 0;
    forever begin
      axi_tick();
      if (b_hs) break;
      s_axi_bready = $urandom_range(3) != 0;
      if (++guard > axi_guard) fail($sformatf("no write response for %h", address));
    end
    response = sampled_bresp;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write_response(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    output logic [1:0] response);
    axi_write_order(address, data, strobe, $urandom_range(2), response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int guard;
    axi_tick();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    guard = 0;
    forever begin
      axi_tick();
      if (ar_hs) break;
      if (++guard > axi_guard) fail($sformatf("read of %h not accepted", address));
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'($urandom);
    s_axi_rready = $urandom_range(3) != 0;
    guard = 0;
    forever begin
      axi_tick();
      if (r_hs) break;
      s_axi_rready = $urandom_range(3) != 0;
      if (++guard > axi_guard) fail($sformatf("no read response for %h", address));
    end
    data = sampled_rdata;
    response = sampled_rresp;
    s_axi_rready = 1'b0;
  endtask

  function automatic logic [31:0] apply_strobe(input logic [31:0] old, input logic [31:0] data,
                                               input logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++)
      if (strobe[b]) value[8 * b +: 8] = data[8 * b +: 8];
    return value;
  endfunction

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit control;
    control = address[15:2] == ADDRESS_CTRL[15:2];
    if (control) ctrl_writing = 1'b1;
    axi_write_response(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("%s: write %h to %h got response %0d, expected %0d", what, data, address, response, expected));
    if (control && response == OKAY) shadow_ctrl = apply_strobe(shadow_ctrl, data, strobe) & 32'h3;
    ctrl_writing = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY, "register write");
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("%s: read of %h got response %0d, expected %0d", what, address, response, expected_response));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %h returned %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %h got response %0d", address, response));
  endtask

  // nominal table entries as the bench believes them to be
  logic [63:0] table_shadow [0:1023];

  task automatic table_write(input int pad, input logic [63:0] entry);
    write_register(ADDRESS_NOMINAL + 16'(8 * pad), entry[31:0]);
    write_register(ADDRESS_NOMINAL + 16'(8 * pad + 4), entry[63:32]);
    table_shadow[pad] = entry;
  endtask

  task automatic table_check(input int pad, input string what);
    read_expect(ADDRESS_NOMINAL + 16'(8 * pad), table_shadow[pad][31:0], 32'hFFFF_FFFF, OKAY, what);
    read_expect(ADDRESS_NOMINAL + 16'(8 * pad + 4), table_shadow[pad][63:32], 32'hFFFF_FFFF, OKAY, what);
  endtask

  // AXI and interrupt rules
  bit axi_reset_seen = 1'b1;
  int axi_release_edges = 0;
  bit previous_b_pending = 1'b0;
  bit previous_r_pending = 1'b0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  logic [1:0] previous_bresp;
  logic [33:0] previous_read;
  logic [31:0] shadow_ctrl_previous = 32'd0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) axi_release_edges = 0;
    if (!axi_rst_n || axi_release_edges < 2) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready high in reset or in the first cycle after it");
    end
    if (axi_rst_n) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail("AXI handshake or irq unknown");
      if (previous_b_pending && (!s_axi_bvalid || s_axi_bresp !== previous_bresp))
        fail("write response changed before bready");
      if (previous_r_pending && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== previous_read))
        fail("read response changed before rready");
      if (write_outstanding && s_axi_awvalid && s_axi_awready && !(s_axi_bvalid && s_axi_bready))
        fail("write address taken before the previous write response");
      if (read_outstanding && s_axi_arvalid && s_axi_arready && !(s_axi_rvalid && s_axi_rready))
        fail("read address taken before the previous read response");
      if (irq && !ctrl_writing && !shadow_ctrl[1] && !shadow_ctrl_previous[1]) fail("irq high with CTRL.IRQ_EN clear");
    end
    if (!axi_rst_n) begin
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) write_outstanding = 1'b1;
      else if (s_axi_bvalid && s_axi_bready) write_outstanding = 1'b0;
      if (s_axi_arvalid && s_axi_arready) read_outstanding = 1'b1;
      else if (s_axi_rvalid && s_axi_rready) read_outstanding = 1'b0;
    end
    previous_b_pending = axi_rst_n && s_axi_bvalid && !s_axi_bready;
    previous_r_pending = axi_rst_n && s_axi_rvalid && !s_axi_rready;
    previous_bresp = s_axi_bresp;
    previous_read = {s_axi_rresp, s_axi_rdata};
    shadow_ctrl_previous = shadow_ctrl;
    if (axi_rst_n) axi_release_edges++;
  end

  // watchdog on stalled streams
  int idle_limit = 20000;

  always @(posedge clk) begin
    if (idle_cycles > idle_limit && (source_queue.size() != 0 || source_index >= 0 || expected_records.size() != 0))
      fail($sformatf("no beat or record moved for %0d cycles (%0d beats and %0d records waiting)", idle_limit,
                     source_queue.size() + (source_index >= 0), expected_records.size()));
  end

  // resets
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_init_done(input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_register(ADDRESS_STATUS, status);
      if (!status[1]) break;
      if (cycle - start > INIT_CYCLES + INIT_SLACK) fail($sformatf("%s: STATUS.INIT still set after %0d cycles", what,
                                                                   cycle - start));
    end
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    stream_flush();
    shadow_ctrl = 32'd0;
    axi_idle();
    wait_clk(8);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    fields_completed = 0;
    field_number = 0;
    wait_clk(4);
    wait_init_done("power-up");
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    read_expect(ADDRESS_STATUS, 32'd0, 32'hFF, OKAY, "status after power-up");
    for (int pad = 0; pad < 1024; pad++) table_shadow[pad] = 64'd0;
  endtask

  // parts
  logic [31:0] status_expected = 32'd0;

  task automatic part_configure(input int part);
    int options;
    int first;
    int count;
    logic [31:0] control;
    options = part_word(part, 0);
    first = part_word(part, 1);
    count = part_word(part, 2);
    control = (options & OPTION_IRQ_ENABLE) != 0 ? CTRL_IRQ_EN : 32'd0;
    write_register(ADDRESS_CTRL, control);
    for (int w = first; w < first + count; w++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = 16'(write_memory[2 * w]);
      data = write_memory[2 * w + 1];
      write_register(address, data);
      if (address >= ADDRESS_NOMINAL) begin
        if (address[2]) table_shadow[(address - ADDRESS_NOMINAL) >> 3][63:32] = data;
        else table_shadow[(address - ADDRESS_NOMINAL) >> 3][31:0] = data;
      end
    end
    write_register(ADDRESS_CTRL, control | CTRL_ENABLE);
  endtask

  // queue a part's records and beats; the summary's field number is the bench's own count
  task automatic part_queue(input int part, input bit with_records);
    int beat_start;
    int beat_count;
    int record_start;
    int record_count;
    int sof;
    beat_start = part_word(part, 3);
    beat_count = part_word(part, 4);
    record_start = part_word(part, 5);
    record_count = part_word(part, 6);
    sof = part_word(part, 8);
    if (with_records) begin
      for (int r = record_start; r < record_start + record_count; r++) begin
        logic [65:0] record;
        record = record_memory[r];
        if (record[65]) record[31:16] = 16'(field_number);
        expected_records.push_back(record);
      end
    end
    if (sof != -1) begin
      field_t field;
      field.first = beat_start + sof;
      field.last = beat_start + sof + part_word(part, 14) - 1;
      field.line_beats = part_word(part, 9);
      field.bounded = (part_word(part, 15) & SUMMARY_BOUND) != 0;
      fields.push_back(field);
      field_number++;
    end
    source_gap_percent = part_word(part, 12);
    sink_stall_percent = part_word(part, 13);
    for (int b = beat_start; b < beat_start + beat_count; b++) source_queue.push_back(b);
    status_expected |= part_memory[part * PART_WORDS + 7];
  endtask

  task automatic part_stream(input int part, input bit with_records);
    @(negedge clk);
    part_queue(part, with_records);
  endtask

  task automatic wait_stream_done(input string what);
    wait (source_queue.size() == 0 && source_index < 0 && expected_records.size() == 0);
    wait_clk(2);
  endtask

  // status after a part: sticky bits as expected, then cleared
  task automatic part_status(input string what, input bit irq_enabled);
    logic [31:0] status;
    logic [31:0] fields_count;
    longint start;
    start = cycle;
    forever begin
      read_register(ADDRESS_STATUS, status);
      if (!status[0] && (status & status_expected) == status_expected) break;
      if (cycle - start > 9000) break;
    end
    if ((status & 32'hFF) !== status_expected)
      fail($sformatf("%s: STATUS %h, expected %h", what, status & 32'hFF, status_expected));
    if (irq !== (irq_enabled && status_expected[2])) fail($sformatf("%s: irq %b with STATUS %h", what, irq, status));
    read_register(ADDRESS_FIELDS, fields_count);
    if (fields_count !== 32'(fields_completed & 16'hFFFF))
      fail($sformatf("%s: FIELDS %0d, expected %0d", what, fields_count, fields_completed));
    write_register(ADDRESS_STATUS, status_expected);
    read_expect(ADDRESS_STATUS, 32'd0, STATUS_STICKY, OKAY, {what, ", status cleared"});
    wait_clk(4);
    if (irq !== 1'b0) fail({what, ": irq high after DONE was cleared"});
    status_expected = 32'd0;
  endtask

  task automatic run_part(input int part);
    int options;
    string what;
    options = part_word(part, 0);
    what = $sformatf("%s part %0d", test_name, part);
    if ((options & OPTION_CONFIGURE) != 0) part_configure(part);
    part_stream(part, 1'b1);
    if ((options & OPTION_BACK_TO_BACK) == 0) begin
      wait_stream_done(what);
      part_status(what, shadow_ctrl[1]);
    end
  endtask

  task automatic run_case(input string name);
    load_case(name);
    for (int part = 0; part < part_total; part++) run_part(part);
  endtask

  task automatic check_no_overflow(input string what);
    if (last_summary[SUMMARY_OVERFLOW] || last_summary[SUMMARY_LINE_OVERFLOW] || last_summary[SUMMARY_LABEL_OVERFLOW])
      fail($sformatf("%s: summary %h has an overflow bit set", what, last_summary));
  endtask

  // workload figures
  task automatic workload();
    load_case("workload");
    run_part(0);
    if (summary_fields == 0) fail("the workload field is outside the labeler work condition");

    // 512 segments on every line fill the run line exactly and find a free label every time
    check_no_overflow("workload");
    $display("FIGURE line_cycles %0d", line_cycles_max);
    $display("FIGURE line_segments %0d", case_segments);
    $display("FIGURE readout_cycles %0d", readout_cycles_max);
    $display("FIGURE field_start_ns %0d", longint'(field_start_time));
    $display("FIGURE field_end_ns %0d", longint'(field_end_time));
    $display("FIGURE field_lines_end_ns %0d", longint'(field_lines_end_time));
    if (line_cycles_max > LINE_BUDGET) fail($sformatf("a line took %0d cycles", line_cycles_max));
    if (readout_cycles_max > READOUT_BUDGET) fail($sformatf("readout took %0d cycles", readout_cycles_max));

    // the heaviest ends of field that the condition allows, so the summary figure is the worst of both
    run_case("summary_end");

    // full lines of paste in long segments, source always valid: the line bound holds for them too, and the
    // figure goes to a goal of its own, so that the workload's figures stand whatever it is
    line_cycles_max = 0;
    run_case("long_segments");
    $display("FIGURE long_segment_line_cycles %0d", line_cycles_max);

    // lines of at most 512 segments in bursts, as pads in rows give them, each field within the labeler work
    // condition, source always valid: the line bound holds for them too, and the figure goes to a goal of its own.
    // The resets clear the nominal table, so that the case needs no entry of the cases before it.
    reset_all();
    line_cycles_max = 0;
    run_case("burst_segments");
    $display("FIGURE burst_line_cycles %0d", line_cycles_max);
  endtask

  // the fields of the overflow case in turn, then its first field again, cut by a core reset once both causes are
  // set, and its last part, which configures again after the reset
  task automatic overflow_test();
    int cut;
    longint release_cycle;
    load_case("overflow");
    for (int part = 0; part < part_total - 1; part++) run_part(part);

    part_configure(0);
    cut = beats_accepted + part_word(0, 14) * 3 / 4;
    part_stream(0, 1'b0);
    wait (beats_accepted >= cut);
    core_reset_assert("overflow field");
    wait_clk(10);
    core_reset_release();
    release_cycle = cycle;
    wait_init_bounded(release_cycle, "after a core reset in an overflow field");
    read_expect(ADDRESS_STATUS, STATUS_CORE_RESET, STATUS_STICKY | STATUS_INIT | STATUS_BUSY, OKAY,
                "STATUS after a core reset in an overflow field");
    write_register(ADDRESS_STATUS, STATUS_CORE_RESET);

    run_part(part_total - 1);
    check_no_overflow("first field after a core reset in an overflow field");
  endtask

  `include "skate_spa_tb_resets.svh"
  `include "skate_spa_tb_registers.svh"

  // test selection
  initial begin
    int seed;
    int limit_us;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    limit_us = 4000;
    void'($value$plusargs("limit_us=%d", limit_us));
    fork
      begin
        #(1000.0 * limit_us);
        fail($sformatf("watchdog: %0d us of simulated time", limit_us));
      end
    join_none

    reset_all();
    case (test_name)
      "workload": workload();
      "core_reset": core_reset_test();
      "axi_reset": axi_reset_test();
      "axi_tables": axi_tables_test();
      "overflow": overflow_test();
      "bridges", "malformed", "backpressure", "reference", "random", "rank_chain", "bridge_events": run_case(test_name);
      default: fail({"unknown test ", test_name});
    endcase

    // every run with a field reports its slowest summary, whatever the work of the field
    if (summary_records != 0) $display("FIGURE summary_cycles %0d", summary_cycles_max);
    if (summary_misses != 0)
      fail($sformatf("%0d summary records of fields within the work condition over %0d cycles, the slowest after %0d",
                     summary_misses, SUMMARY_BUDGET, summary_cycles_max));

    // nothing left over
    wait_clk(20);
    if (rec_valid !== 1'b0) fail("a record is offered after the last one expected");
    if (source_queue.size() != 0 || expected_records.size() != 0) fail("beats or records left over");
    finished = 1'b1;
    $display("%s: %0d beats and %0d records checked", test_name, beats_accepted, records_accepted);
    $display("BENCH PASS");
    $finish;
  end

endmodule

  // resets asserted and released between clock edges
  task automatic core_reset_assert(input string what);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    if (hgt_ready !== 1'b0 || rec_valid !== 1'b0) fail({what, ": hgt_ready or rec_valid not dropped at once by rst_n"});
    stream_flush();
    status_expected = 32'd0;
    shadow_ctrl[0] = 1'b0;
    fields_completed = 0;
    field_number = 0;
    for (int pad = 0; pad < 1024; pad++) table_shadow[pad] = 64'd0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  longint axi_reset_cycle = 0;

  task automatic axi_reset_assert();
    @(negedge clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b0;
    axi_reset_cycle = cycle;
    shadow_ctrl = 32'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_reset_release();
    @(negedge clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
  endtask

  task automatic write_registers_only(input int part);
    int first;
    int count;
    first = part_word(part, 1);
    count = part_word(part, 2);
    for (int w = first; w < first + count; w++)
      if (write_memory[2 * w] < 32'(ADDRESS_NOMINAL)) write_register(16'(write_memory[2 * w]), write_memory[2 * w + 1]);
  endtask

  task automatic check_registers_kept(input int part, input string what);
    int first;
    int count;
    first = part_word(part, 1);
    count = part_word(part, 2);
    for (int w = first; w < first + count; w++)
      if (write_memory[2 * w] < 32'(ADDRESS_NOMINAL))
        read_expect(16'(write_memory[2 * w]), write_memory[2 * w + 1], 32'hFFFF_FFFF, OKAY, what);
  endtask

  // ENABLE goes up last, after the expectation that hgt_ready stays low is dropped
  task automatic enable_fields(input logic [31:0] control);
    write_register(ADDRESS_CTRL, control & ~CTRL_ENABLE);
    @(negedge clk);
    expect_ready_low = 1'b0;
    write_register(ADDRESS_CTRL, control | CTRL_ENABLE);
  endtask

  task automatic reload_part(input int part, input logic [31:0] control);
    int first;
    int count;
    first = part_word(part, 1);
    count = part_word(part, 2);
    write_register(ADDRESS_CTRL, control & ~CTRL_ENABLE);
    for (int w = first; w < first + count; w++) begin
      logic [15:0] address;
      address = 16'(write_memory[2 * w]);
      write_register(address, write_memory[2 * w + 1]);
      if (address >= ADDRESS_NOMINAL) begin
        if (address[2]) table_shadow[(address - ADDRESS_NOMINAL) >> 3][63:32] = write_memory[2 * w + 1];
        else table_shadow[(address - ADDRESS_NOMINAL) >> 3][31:0] = write_memory[2 * w + 1];
      end
    end
    enable_fields(control);
  endtask

  // pads of a part that have table entries
  function automatic int part_pad(input int part, input int index);
    int first;
    int count;
    int seen;
    first = part_word(part, 1);
    count = part_word(part, 2);
    seen = 0;
    for (int w = first; w < first + count; w++)
      if (write_memory[2 * w] >= 32'(ADDRESS_NOMINAL) && write_memory[2 * w][2] == 1'b0) begin
        if (seen == index) return int'((write_memory[2 * w] - 32'(ADDRESS_NOMINAL)) >> 3);
        seen++;
      end
    return -1;
  endfunction

  task automatic wait_init_bounded(input longint release_cycle, input string what);
    wait_init_done(what);
    if (cycle - release_cycle > INIT_CYCLES + INIT_SLACK)
      fail($sformatf("%s: initialization took %0d cycles", what, cycle - release_cycle));
  endtask

  // a core reset in the cycle after a table access's address handshake, so the access gets SLVERR
  task automatic table_access_meets_core_reset(input bit write_access, input int pad, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0] response;
    realtime reset_time;
    realtime response_time;
    longint release_cycle;
    reset_time = 0;
    fork
      begin
        if (write_access) axi_write_order(ADDRESS_NOMINAL + 16'(8 * pad + 4), value, 4'hF, 0, response);
        else axi_read(ADDRESS_NOMINAL + 16'(8 * pad), data, response);
        response_time = $realtime;
      end
      begin
        if (write_access) @(posedge axi_clk iff (s_axi_wvalid && s_axi_wready && s_axi_awaddr[15]));
        else @(posedge axi_clk iff (s_axi_arvalid && s_axi_arready));
        core_reset_assert("table access");
        reset_time = $realtime;
      end
    join
    if (response !== SLVERR || response_time < reset_time)
      fail($sformatf("table %s with a core reset right after its address got response %0d", write_access ? "write" :
                     "read", response));
    wait_clk(6);
    core_reset_release();
    release_cycle = cycle;
    wait_init_bounded(release_cycle, "after a core reset during a table access");
  endtask

  // core reset during a table access, in clk cycles from the address handshake, and the latest OKAY response
  // after the reset in axi_clk cycles
  localparam int RESET_SLVERR_LAST = 20;
  localparam int RESET_OKAY_FIRST = 25;
  localparam int RESET_RESPONSE_AXI_CYCLES = 5;

  // a table access met by a core reset in every clk cycle of its course, from before its address is taken to
  // after its response; the access after the initialization must succeed, so a fault seen by the raced access must
  // not outlive it
  task automatic table_core_reset_sweep(input bit write_access, input int pad, input int last_delay);
    string what;
    what = write_access ? "table write" : "table read";
    for (int delay = 0; delay <= last_delay; delay++) begin
      logic [31:0] data;
      logic [1:0] response;
      logic [63:0] entry;
      longint handshake_cycle;
      longint reset_cycle;
      longint response_cycle;
      longint release_cycle;
      int after;

      entry = {32'(delay), 32'hA5A5_0000 | 32'(delay)};
      table_write(pad, entry);
      fork
        begin
          if (write_access) axi_write_order(ADDRESS_NOMINAL + 16'(8 * pad + 4), ~entry[63:32], 4'hF, 0, response);
          else axi_read(ADDRESS_NOMINAL + 16'(8 * pad), data, response);
        end
        begin
          if (write_access) begin
            @(posedge axi_clk iff (s_axi_wvalid && s_axi_wready));
            handshake_cycle = cycle;
            @(posedge axi_clk iff (s_axi_bvalid === 1'b1));
          end else begin
            @(posedge axi_clk iff (s_axi_arvalid && s_axi_arready));
            handshake_cycle = cycle;
            @(posedge axi_clk iff (s_axi_rvalid === 1'b1));
          end
          response_cycle = cycle;
        end
        begin
          repeat (delay) @(posedge clk);
          core_reset_assert({what, " sweep"});
          reset_cycle = cycle;
        end
      join
      after = int'(reset_cycle - handshake_cycle);
      if (!write_access && response === OKAY && data !== entry[31:0])
        fail($sformatf("table read with a core reset %0d cycles after its address returned OKAY and %h, expected %h",
                       after, data, entry[31:0]));
      if (response !== OKAY && response !== SLVERR)
        fail($sformatf("%s with a core reset %0d cycles after its address got response %0d", what, after, response));
      if (after <= RESET_SLVERR_LAST && response !== SLVERR)
        fail($sformatf("%s with a core reset %0d cycles after its address got response %0d, not SLVERR", what, after,
                       response));
      if (after >= RESET_OKAY_FIRST && response !== OKAY)
        fail($sformatf("%s with a core reset %0d cycles after its address got response %0d, not OKAY", what, after,
                       response));
      if (response === OKAY && response_cycle - reset_cycle > 2 * RESET_RESPONSE_AXI_CYCLES)
        fail($sformatf("%s returned OKAY %0d cycles after a core reset", what, response_cycle - reset_cycle));
      $display("%s, core reset %0d cycles after the address: response %0d, %0d cycles after the reset", what, after,
               response, response_cycle - reset_cycle);
      wait_clk(6);
      core_reset_release();
      release_cycle = cycle;
      wait_init_bounded(release_cycle, {what, " sweep"});
    end
    table_write(pad, {32'h0000_0FED, 32'hCBA9_8765});
    table_check(pad, "table after the core reset sweep");
    write_register(ADDRESS_STATUS, STATUS_CORE_RESET);
  endtask

  // a table read cut by axi_rst_n in every clk cycle of its course, with its response never taken, and the next
  // read presented in the first cycle after the release
  task automatic table_read_axi_reset_sweep(input int pad, input int last_delay);
    for (int delay = 0; delay <= last_delay; delay++) begin
      int guard;
      axi_tick();
      s_axi_araddr = ADDRESS_NOMINAL + 16'(8 * pad);
      s_axi_arvalid = 1'b1;
      guard = 0;
      do begin
        axi_tick();
        if (++guard > axi_guard) fail("table read of the AXI reset sweep not accepted");
      end while (!ar_hs);
      s_axi_arvalid = 1'b0;
      repeat (delay) @(posedge clk);
      axi_reset_assert();
      wait_clk(4);
      axi_reset_release();
      table_check(pad, $sformatf("table read in the first cycle after an AXI reset %0d cycles into a read", delay));
    end
  endtask

  task automatic core_reset_test();
    int beat_count;
    int pad;
    int other;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] control;
    longint release_cycle;

    load_case("core_reset");
    beat_count = part_word(0, 4);
    control = CTRL_IRQ_EN;
    pad = part_pad(0, 3);
    other = part_pad(0, 4);

    // a field cut by rst_n alone in its middle
    part_configure(0);
    table_check(pad, "nominal entry before the core reset");
    part_stream(0, 1'b0);
    wait (beats_accepted >= beat_count / 2);
    core_reset_assert("mid-field");
    wait_clk(10);
    read_expect(ADDRESS_STATUS, STATUS_INIT, STATUS_INIT, OKAY, "STATUS.INIT in core reset");

    // the first cycle after the release: a beat that is not taken and table accesses that are refused
    expect_ready_low = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    part_queue(0, 1'b1);
    fork
      axi_write_order(ADDRESS_NOMINAL + 16'(8 * pad + 4), 32'h1234_5678, 4'hF, 0, write_response);
      axi_read(ADDRESS_NOMINAL + 16'(8 * pad), data, read_response);
    join
    if (write_response !== SLVERR) fail($sformatf("table write while initializing got response %0d", write_response));
    if (read_response !== SLVERR) fail($sformatf("table read while initializing got response %0d", read_response));
    wait_init_bounded(release_cycle, "after a core reset");

    // CORE_RESET set, ENABLE cleared, other registers kept, nominal table cleared
    read_expect(ADDRESS_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET | STATUS_INIT | STATUS_BUSY | STATUS_DONE, OKAY,
                "STATUS after a core reset");
    read_expect(ADDRESS_CTRL, control, 32'hFFFF_FFFF, OKAY, "CTRL after a core reset");
    check_registers_kept(0, "register after a core reset");
    table_check(pad, "nominal entry after a core reset");
    table_check(other, "nominal entry after a core reset");
    read_expect(ADDRESS_FIELDS, 32'd0, 32'hFFFF_FFFF, OKAY, "FIELDS after a core reset");
    write_register(ADDRESS_STATUS, STATUS_CORE_RESET);
    read_expect(ADDRESS_STATUS, 32'd0, STATUS_STICKY, OKAY, "STATUS after clearing CORE_RESET");

    // table accesses in flight when rst_n comes, then no replay and no stale read
    table_write(pad, {32'hCAFE_0001, 32'h0BAD_F00D});
    table_write(other, {32'h0000_7777, 32'h5555_AAAA});
    table_access_meets_core_reset(1'b1, pad, 32'h0000_0042);
    table_check(pad, "nominal entry after a write cut by a core reset");
    table_write(pad, {32'h0000_1111, 32'h2222_3333});
    table_write(other, {32'h0000_4444, 32'h5555_6666});
    table_access_meets_core_reset(1'b0, pad, 32'd0);
    table_check(other, "first table read after a read cut by a core reset");
    table_check(pad, "nominal entry after a read cut by a core reset");
    table_write(other, {32'h0000_0ABC, 32'h0000_0DEF});
    table_check(other, "table write and read after a core reset");
    write_register(ADDRESS_STATUS, STATUS_CORE_RESET);

    // a complete field after the reload
    @(negedge clk);
    part_queue(0, 1'b1);
    wait_clk(50);
    reload_part(0, control);
    wait_stream_done("core_reset field");
    part_status("core_reset field after reload", 1'b1);

    // a core reset while a record waits for rec_ready loses the record
    @(negedge clk);
    sink_hold = 1'b1;
    part_queue(0, 1'b1);
    wait (rec_valid === 1'b1);
    wait_clk(3);
    core_reset_assert("readout");
    @(negedge clk);
    sink_hold = 1'b0;
    wait_clk(4);
    expect_ready_low = 1'b1;
    core_reset_release();
    release_cycle = cycle;
    wait_init_bounded(release_cycle, "after a core reset in readout");
    read_expect(ADDRESS_STATUS, STATUS_CORE_RESET, STATUS_STICKY | STATUS_INIT | STATUS_BUSY, OKAY,
                "STATUS after a core reset in readout");
    read_expect(ADDRESS_FIELDS, 32'd0, 32'hFFFF_FFFF, OKAY, "FIELDS after a core reset in readout");
    write_register(ADDRESS_STATUS, STATUS_CORE_RESET);
    wait_clk(200);
    reload_part(0, control);
    part_stream(0, 1'b1);
    wait_stream_done("core_reset last field");
    part_status("core_reset field after a reset in readout", 1'b1);

    // core resets over the whole course of a table read and a table write
    table_core_reset_sweep(1'b0, pad, 44);
    table_core_reset_sweep(1'b1, pad, 44);
  endtask

  // an AXI reset in the cycles around a start of field
  task automatic axi_reset_near_sof(input int offset, input logic [31:0] control);
    int beats_before;
    int guard;
    bit started;
    string what;
    what = $sformatf("AXI reset %0d cycles after sof", offset);
    guard = 0;
    while (hgt_ready !== 1'b1) begin
      @(posedge clk);
      if (++guard > 20000) fail({what, ": hgt_ready never rose"});
    end
    beats_before = beats_accepted;
    if (offset > 0) begin
      part_stream(0, 1'b1);
      wait_clk(offset - 1);
      axi_reset_assert();
    end else begin
      axi_reset_assert();
      wait_clk(-offset);
      part_stream(0, 1'b1);
    end
    wait_clk(6);
    axi_reset_release();
    wait_clk(20);
    started = beats_accepted != beats_before;
    if (started && field_start_cycle > axi_reset_cycle + 8)
      fail($sformatf("%s: field started %0d cycles after axi_rst_n", what, field_start_cycle - axi_reset_cycle));
    if (started) $display("%s: the field ran on the configuration copied before", what);
    else $display("%s: the field waited for ENABLE", what);
    if (started) wait_stream_done(what);

    // either way the block now waits for ENABLE
    @(negedge clk);
    expect_ready_low = 1'b1;
    wait_clk(300);
    write_registers_only(0);
    enable_fields(control);
    if (!started) wait_stream_done(what);
    wait_clk(50);
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    status_expected = 32'd0;
  endtask

  task automatic axi_reset_test();
    int beat_count;
    int pad;
    int other;
    logic [31:0] data;
    logic [31:0] control;

    load_case("axi_reset");
    beat_count = part_word(0, 4);
    control = CTRL_IRQ_EN;
    pad = part_pad(0, 2);
    other = part_pad(0, 5);

    // axi_rst_n alone in the middle of a field
    part_configure(0);
    part_stream(0, 1'b1);
    wait (beats_accepted >= beat_count / 2);
    axi_reset_assert();
    wait_clk(7);
    axi_reset_release();
    read_expect(ADDRESS_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "CTRL read in the first cycle after an AXI reset");
    for (int i = 0; i < 10; i++)
      read_expect(16'(4 * i), i == 0 ? ID_VALUE : 32'd0, i == 2 ? STATUS_STICKY : 32'hFFFF_FFFF, OKAY,
                  "register after an AXI reset");

    // the field runs to its end without DONE, then the block waits for ENABLE
    wait_stream_done("field cut by an AXI reset");
    wait_clk(50);
    read_expect(ADDRESS_STATUS, 32'd0, STATUS_STICKY, OKAY, "STATUS after a field cut by an AXI reset");
    read_expect(ADDRESS_FIELDS, 32'd1, 32'hFFFF_FFFF, OKAY, "FIELDS after a field cut by an AXI reset");
    if (irq !== 1'b0) fail("irq after a field cut by an AXI reset");
    @(negedge clk);
    expect_ready_low = 1'b1;
    part_queue(0, 1'b1);
    wait_clk(400);
    write_registers_only(0);
    enable_fields(control);
    wait_stream_done("field after an AXI reset");
    status_expected = part_memory[7];
    part_status("field after an AXI reset", 1'b1);

    // a table write of an unchanged entry and a table read cut by axi_rst_n
    for (int access = 0; access < 2; access++) begin
      logic [1:0] response;
      write_register(ADDRESS_CTRL, control);

      // the inner fork keeps disable fork away from the watchdog
      fork begin
      fork
        begin
          if (access == 0) begin
            write_register(ADDRESS_NOMINAL + 16'(8 * pad), table_shadow[pad][31:0]);
            axi_write_order(ADDRESS_NOMINAL + 16'(8 * pad + 4), table_shadow[pad][63:32], 4'hF, 0, response);
          end else begin
            axi_read(ADDRESS_NOMINAL + 16'(8 * pad), data, response);
          end
        end
        begin
          if (access == 0) begin
            @(posedge axi_clk iff (s_axi_awvalid && s_axi_awready && s_axi_awaddr[2]));
          end else begin
            @(posedge axi_clk iff (s_axi_arvalid && s_axi_arready));
          end
          axi_reset_assert();
        end
      join_any
      wait (axi_rst_n === 1'b0);
      disable fork;
      end join
      axi_reset_assert();
      wait_clk(6);
      axi_reset_release();
      wait_clk(8);
      table_check(other, "table after an access cut by an AXI reset");
      table_check(pad, "table after an access cut by an AXI reset");
    end

    // AXI resets over the whole course of a table read
    table_read_axi_reset_sweep(pad, 40);

    // axi_rst_n in the cycles around a start of field never lets a field run on reset values
    write_registers_only(0);
    enable_fields(control);
    for (int offset = -3; offset <= 4; offset++) axi_reset_near_sof(offset, control);
    read_expect(ADDRESS_FIELDS, 32'(fields_completed), 32'hFFFF_FFFF, OKAY, "FIELDS after the AXI resets");
  endtask

  // a write and a read presented in the same cycle
  task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                input logic [15:0] read_address, output logic [31:0] read_data,
                                output logic [1:0] write_response, output logic [1:0] read_response);
    bit address_done;
    bit data_done;
    bit read_done;
    bit response_done;
    bit data_back;
    int guard;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    response_done = 1'b0;
    data_back = 1'b0;
    axi_tick();
    s_axi_awaddr = write_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    guard = 0;
    while (!(address_done && data_done && read_done && response_done && data_back)) begin
      axi_tick();
      if (aw_hs) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_hs) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (ar_hs) begin
        read_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (b_hs && !response_done) begin
        response_done = 1'b1;
        write_response = sampled_bresp;
        s_axi_bready = 1'b0;
      end
      if (r_hs && !data_back) begin
        data_back = 1'b1;
        read_response = sampled_rresp;
        read_data = sampled_rdata;
        s_axi_rready = 1'b0;
      end
      if (++guard > 200) fail("write and read in one cycle did not complete");
    end
  endtask

  // a second request waits while the first response is held back
  task automatic held_responses();
    int guard;
    int writes_done;
    int reads_done;
    logic [31:0] data;

    axi_tick();
    s_axi_awaddr = ADDRESS_THRESHOLD;
    s_axi_wdata = 32'h0000_0321;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    guard = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      axi_tick();
      if (aw_hs) s_axi_awvalid = 1'b0;
      if (w_hs) s_axi_wvalid = 1'b0;
      if (++guard > 200) fail("held write not accepted");
    end
    axi_tick();
    s_axi_awaddr = ADDRESS_REJECT;
    s_axi_wdata = 32'h0000_0654;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    repeat (8) axi_tick();
    if (!s_axi_bvalid) fail("no write response while bready is low");
    s_axi_bready = 1'b1;
    writes_done = 0;
    guard = 0;
    while (writes_done < 2) begin
      axi_tick();
      if (aw_hs) s_axi_awvalid = 1'b0;
      if (w_hs) s_axi_wvalid = 1'b0;
      if (b_hs) begin
        if (sampled_bresp !== OKAY) fail("held write got an error");
        writes_done++;
      end
      if (++guard > 200) fail("held writes did not complete");
    end
    s_axi_bready = 1'b0;

    axi_tick();
    s_axi_araddr = ADDRESS_THRESHOLD;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    guard = 0;
    while (s_axi_arvalid) begin
      axi_tick();
      if (ar_hs) s_axi_arvalid = 1'b0;
      if (++guard > 200) fail("held read not accepted");
    end
    axi_tick();
    s_axi_araddr = ADDRESS_REJECT;
    s_axi_arvalid = 1'b1;
    repeat (8) axi_tick();
    if (!s_axi_rvalid) fail("no read response while rready is low");
    s_axi_rready = 1'b1;
    reads_done = 0;
    guard = 0;
    while (reads_done < 2) begin
      axi_tick();
      if (ar_hs) s_axi_arvalid = 1'b0;
      if (r_hs) begin
        data = reads_done == 0 ? 32'h321 : 32'h654;
        if (sampled_rresp !== OKAY || sampled_rdata !== data)
          fail($sformatf("held read %0d returned %h, expected %h", reads_done, sampled_rdata, data));
        reads_done++;
      end
      if (++guard > 200) fail("held reads did not complete");
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic check_irq(input logic expected, input string what);
    repeat (3) @(posedge axi_clk);
    if (irq !== expected) fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
  endtask

  task automatic axi_tables_test();
    logic [15:0] addresses [10];
    logic [31:0] masks [10];
    logic [31:0] values [10];
    logic [15:0] unmapped [12];
    int pads [10];
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] expected;
    logic [31:0] status;
    int beat_start;

    load_case("axi_tables");
    addresses = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_FIELDS, ADDRESS_GEOMETRY, ADDRESS_THRESHOLD,
                   ADDRESS_REJECT, ADDRESS_INIT_HEIGHT, ADDRESS_PADS, ADDRESS_TABLE_STAGE};
    masks = '{32'h0, 32'h3, 32'h0, 32'h0, 32'h0FFF_0077, 32'hFFF, 32'hFFF, 32'hFFF, 32'h3FF, 32'hFFFF_FFFF};
    unmapped = '{16'h0028, 16'h002C, 16'h0030, 16'h0040, 16'h00FC, 16'h0100, 16'h1000, 16'h4000, 16'h7FFC,
                 16'hA000, 16'hC004, 16'hFFFC};

    // reset values after an AXI reset alone, with the core idle
    write_register(ADDRESS_GEOMETRY, 32'h0003_0012);
    axi_reset_assert();
    wait_clk(6);
    axi_reset_release();
    for (int i = 0; i < 10; i++)
      read_expect(addresses[i], i == 0 ? ID_VALUE : 32'd0, 32'hFFFF_FFFF, OKAY, "reset value");
    read_expect(16'h0002, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID with low address bits");
    read_expect(16'h0013, 32'd0, 32'hFFFF_FFFF, OKAY, "GEOMETRY with low address bits");

    // read-write bits and byte strobes
    for (int i = 1; i < 10; i++) begin
      if (masks[i] == 0) continue;
      foreach (values[v]) values[v] = $urandom;
      values[0] = 32'hFFFF_FFFF;
      values[1] = 32'h0;
      for (int v = 0; v < 4; v++) begin
        write_register(addresses[i], values[v]);
        read_expect(addresses[i], values[v] & masks[i], 32'hFFFF_FFFF, OKAY, "read-write bits");
      end
      expected = values[3] & masks[i];
      for (int strobe = 1; strobe < 16; strobe += 3) begin
        data = $urandom;
        write_expect(addresses[i] | 16'(strobe & 3), data, 4'(strobe), OKAY, "strobed write");
        expected = apply_strobe(expected, data, 4'(strobe)) & masks[i];
        read_expect(addresses[i], expected, 32'hFFFF_FFFF, OKAY, "strobed write");
      end
      write_register(addresses[i], 32'd0);
    end
    write_register(ADDRESS_CTRL, 32'd0);

    // read-only registers and bits ignore writes
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_FIELDS, 32'hFFFF_FFFF);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after a write");
    read_expect(ADDRESS_FIELDS, 32'd0, 32'hFFFF_FFFF, OKAY, "FIELDS after a write");
    read_expect(ADDRESS_STATUS, 32'd0, 32'hFFFF_FFFF, OKAY, "STATUS after a write");

    // unmapped addresses
    write_register(ADDRESS_THRESHOLD, 32'h0000_0ABC);
    write_register(ADDRESS_TABLE_STAGE, 32'h1357_9BDF);
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF, SLVERR, "unmapped read");
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
    end
    read_expect(ADDRESS_THRESHOLD, 32'h0000_0ABC, 32'hFFFF_FFFF, OKAY, "THRESHOLD after unmapped writes");
    read_expect(ADDRESS_TABLE_STAGE, 32'h1357_9BDF, 32'hFFFF_FFFF, OKAY, "TABLE_STAGE after unmapped writes");
    read_expect(ADDRESS_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "CTRL after unmapped writes");

    // nominal window: staged low word, whole entry on the high word, both words read back
    pads = '{0, 1, 2, 3, 510, 511, 512, 513, 1022, 1023};
    foreach (pads[i]) begin
      table_write(pads[i], {$urandom, $urandom});
      read_expect(ADDRESS_TABLE_STAGE, table_shadow[pads[i]][31:0], 32'hFFFF_FFFF, OKAY, "TABLE_STAGE from the window");
    end
    foreach (pads[i]) table_check(pads[i], "nominal window");
    write_register(ADDRESS_NOMINAL + 16'(8 * 511), 32'h0F0F_0F0F);
    for (int strobe = 1; strobe < 15; strobe += 2)
      write_expect(ADDRESS_NOMINAL + 16'(8 * 511 + 4), 32'hFFFF_FFFF, 4'(strobe), SLVERR, "table write with strobes");
    table_check(511, "nominal entry after refused writes");
    read_expect(ADDRESS_TABLE_STAGE, 32'h0F0F_0F0F, 32'hFFFF_FFFF, OKAY, "TABLE_STAGE after a low-word write");

    // a write and a read in one cycle: the read sees the write
    write_and_read(ADDRESS_THRESHOLD, 32'h0000_0777, ADDRESS_THRESHOLD, data, write_response, read_response);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h777)
      fail($sformatf("write and read of THRESHOLD in one cycle returned %h", data));
    write_register(ADDRESS_TABLE_STAGE, 32'h2468_ACE0);
    write_and_read(ADDRESS_NOMINAL + 16'(8 * 700 + 4), 32'h1122_3344, ADDRESS_NOMINAL + 16'(8 * 700 + 4), data,
                   write_response, read_response);
    table_shadow[700] = {32'h1122_3344, 32'h2468_ACE0};
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h1122_3344)
      fail($sformatf("write and read of a table entry in one cycle returned %h", data));
    table_check(700, "table entry written and read in one cycle");
    held_responses();

    // a field that sets every STATUS flag, cleared one bit at a time
    part_configure(0);
    part_stream(0, 1'b1);
    wait_stream_done("flag field");
    expected = part_memory[7];
    if (expected !== (STATUS_DONE | STATUS_BRIDGE | STATUS_OVERFLOW | STATUS_SATURATED | STATUS_FORMAT))
      fail("axi_tables case does not set every flag");
    data = 0;
    for (int guard = 0; guard < 100 && data !== expected; guard++) read_register(ADDRESS_STATUS, data);
    read_expect(ADDRESS_STATUS, expected, 32'hFFFF_FFFF, OKAY, "STATUS after the flag field");
    check_irq(1'b1, "DONE with IRQ_EN");
    write_register(ADDRESS_CTRL, CTRL_ENABLE);
    check_irq(1'b0, "DONE without IRQ_EN");
    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
    check_irq(1'b1, "IRQ_EN set again");
    write_register(ADDRESS_STATUS, 32'h0000_0003);
    read_expect(ADDRESS_STATUS, expected, 32'hFFFF_FFFF, OKAY, "STATUS after writing 0 to its flags");
    for (int b = 7; b >= 2; b--) begin
      write_register(ADDRESS_STATUS, 32'(1 << b));
      expected &= ~(32'(1 << b));
      read_expect(ADDRESS_STATUS, expected, 32'hFFFF_FFFF, OKAY, "STATUS after clearing one flag");
      check_irq(expected[2], "irq while clearing flags");
    end
    read_expect(ADDRESS_FIELDS, 32'd1, 32'hFFFF_FFFF, OKAY, "FIELDS after the flag field");
    status_expected = 32'd0;

    // table accesses while a field runs are refused, register writes are taken
    part_configure(1);
    beat_start = beats_accepted;
    part_stream(1, 1'b1);
    wait (beats_accepted > beat_start + 20);
    read_expect(ADDRESS_NOMINAL + 16'(8 * 700 + 4), 32'd0, 32'd0, SLVERR, "table read while a field runs");
    write_expect(ADDRESS_NOMINAL + 16'(8 * 700 + 4), 32'h0BAD_0BAD, 4'hF, SLVERR, "table write while a field runs");
    write_register(ADDRESS_THRESHOLD, 32'h0000_0FFF);
    read_expect(ADDRESS_THRESHOLD, 32'h0000_0FFF, 32'hFFFF_FFFF, OKAY, "register written while a field runs");
    read_expect(ADDRESS_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_INIT, OKAY, "STATUS.BUSY while a field runs");
    if (beats_accepted >= beat_start + part_word(1, 4)) fail("the slow field ended before its table accesses");
    wait_stream_done("slow field");
    part_status("slow field", shadow_ctrl[1]);
    table_check(700, "table entry after accesses during a field");
    read_expect(ADDRESS_FIELDS, 32'd2, 32'hFFFF_FFFF, OKAY, "FIELDS after two fields");

    // a table access meeting a start of field wins, or is refused and has no effect
    part_configure(1);
    for (int offset = 0; offset < 10; offset++) begin
      int pad;
      int guard;
      logic [63:0] entry;
      pad = 900 + offset;
      entry = {$urandom, $urandom};
      guard = 0;
      while (hgt_ready !== 1'b1) begin
        @(posedge clk);
        if (++guard > 20000) fail("hgt_ready never rose between fields");
      end
      if (offset % 2 == 0) write_register(ADDRESS_NOMINAL + 16'(8 * pad), entry[31:0]);
      fork
        begin
          wait_clk(3 * offset);
          part_stream(1, 1'b1);
        end
        begin
          if (offset % 2 == 0) begin
            axi_write_order(ADDRESS_NOMINAL + 16'(8 * pad + 4), entry[63:32], 4'hF, 0, write_response);
            if (write_response === OKAY) table_shadow[pad] = entry;
            else if (write_response !== SLVERR) fail("table write at a start of field got a bad response");
          end else begin
            axi_read(ADDRESS_NOMINAL + 16'(8 * 700 + 4), data, read_response);
            if (read_response === OKAY && data !== table_shadow[700][63:32])
              fail($sformatf("table read at a start of field returned %h", data));
            if (read_response !== OKAY && read_response !== SLVERR)
              fail("table read at a start of field got a bad response");
          end
        end
      join
      if (offset % 2 == 0) $display("table write with the field %0d cycles later: response %0d", 3 * offset,
                                    write_response);
      else $display("table read with the field %0d cycles later: response %0d", 3 * offset, read_response);
      wait_stream_done("field meeting a table access");
      part_status("field meeting a table access", shadow_ctrl[1]);
      if (offset % 2 == 0) table_check(pad, "table entry written at a start of field");
    end
  endtask

module blob_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        field_start,
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [8:0]  op_label,
  input  logic        op_last,
  input  logic [8:0]  op_root,
  input  logic [9:0]  op_pad,
  input  logic [12:0] op_area,
  output logic        blob_ready,
  output logic        blob_idle,
  output logic        pu_even_valid,
  output logic [9:0]  pu_even_pad,
  output logic [9:0]  pu_even_partner,
  input  logic        pu_even_ready,
  output logic        pu_odd_valid,
  output logic [9:0]  pu_odd_pad,
  output logic [9:0]  pu_odd_partner,
  input  logic        pu_odd_ready,
  output logic        bridge_flag,
  output logic [23:0] max_blob_area
);

  localparam logic [1:0] OP_NEW = 2'd0;
  localparam logic [1:0] OP_START = 2'd1;
  localparam logic [1:0] OP_MERGE = 2'd2;
  localparam logic [1:0] OP_END = 2'd3;

  localparam int EVENTS = 8;

  typedef struct packed {
    logic [9:0]  first;
    logic [9:0]  second;
    logic [23:0] area;
  } record_t;

  typedef struct packed {
    logic [9:0] first;
    logic [9:0] second;
    logic       new_second;
    logic       bridge;
  } meet_t;

  function automatic meet_t meet(input logic [9:0] first, input logic [9:0] second, input logic [9:0] pad);
    meet_t result;
    result.first = first;
    result.second = second;
    result.new_second = 1'b0;
    result.bridge = 1'b0;
    if (pad != 10'd0) begin
      if (first == 10'd0) begin
        result.first = pad;
      end else if (pad != first && pad != second) begin
        result.bridge = 1'b1;
        if (second == 10'd0) begin
          result.second = pad;
          result.new_second = 1'b1;
        end
      end
    end
    return result;
  endfunction

  // unit clock
  logic       unit_request;
  logic [1:0] unit_hold;
  logic       unit_enable;
  logic       unit_clk;

  // record reads

  logic        read_en;
  logic [31:0] low_data;
  logic [31:0] high_data;
  logic        hist_valid [4];
  logic [8:0]  hist_addr [4];
  record_t     hist_rec [4];

  assign read_en = op_valid & ((op_kind == OP_START) | (op_kind == OP_MERGE));

  // the address is held at zero between reads, so the labeler's idle steps do not reach the macro pins
  logic [8:0] read_addr;

  assign read_addr = read_en ? op_label : 9'd0;

  sram_2p_512x32 u_blob_lo (
    .clk            (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .request_enable (unit_enable),
    .rd_en     (read_en),
    .rd_addr   (read_addr),
    .rd_data   (low_data),
    .wr_en     (hist_valid[0]),
    .wr_addr   (hist_addr[0]),
    .wr_data   ({8'd0, hist_rec[0].area})
  );

  sram_2p_512x32 u_blob_hi (
    .clk            (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .request_enable (unit_enable),
    .rd_en     (read_en),
    .rd_addr   (read_addr),
    .rd_data   (high_data),
    .wr_en     (hist_valid[0]),
    .wr_addr   (hist_addr[0]),
    .wr_data   ({12'd0, hist_rec[0].second, hist_rec[0].first})
  );

  // operation pipeline

  logic        stage_valid [1:3];
  logic [1:0]  stage_kind [1:3];
  logic [8:0]  stage_label [1:3];
  logic        stage_last [1:3];
  logic [8:0]  stage_root [1:3];
  logic [9:0]  stage_pad [1:3];
  logic [12:0] stage_area [1:3];
  logic [2:0]  forward_next;
  logic [2:0]  forward;

  // the forwarding choice is made a stage early, so the merge cycle only selects
  always_comb begin
    forward_next = 3'd0;
    if (hist_valid[2] && hist_addr[2] == stage_label[2]) begin
      forward_next = 3'd4;
    end
    if (hist_valid[1] && hist_addr[1] == stage_label[2]) begin
      forward_next = 3'd3;
    end
    if (hist_valid[0] && hist_addr[0] == stage_label[2]) begin
      forward_next = 3'd2;
    end
    if (stage_valid[3] && stage_last[3] && stage_root[3] == stage_label[2]) begin
      forward_next = 3'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 3; i++) begin
        stage_valid[i] <= 1'b0;
      end
      forward <= 3'd0;
    end else begin
      stage_valid[1] <= op_valid;
      for (int i = 2; i <= 3; i++) begin
        stage_valid[i] <= stage_valid[i - 1];
      end
      forward <= forward_next;
    end
  end

  // each stage's operation is clocked only when a valid one moves in
  logic [3:1] stage_load;

  assign stage_load = {stage_valid[2], stage_valid[1], op_valid};

  for (genvar i = 1; i <= 3; i++) begin : g_stage
    logic stage_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_kind[i] <= OP_NEW;
        stage_label[i] <= 9'd0;
        stage_last[i] <= 1'b0;
        stage_root[i] <= 9'd0;
        stage_pad[i] <= 10'd0;
        stage_area[i] <= 13'd0;
      end else if (stage_load[i] && i == 1) begin
        stage_kind[i] <= op_kind;
        stage_label[i] <= op_label;
        stage_last[i] <= op_last;
        stage_root[i] <= op_root;
        stage_pad[i] <= op_pad;
        stage_area[i] <= op_area;
      end else if (stage_load[i]) begin
        stage_kind[i] <= stage_kind[i - 1];
        stage_label[i] <= stage_label[i - 1];
        stage_last[i] <= stage_last[i - 1];
        stage_root[i] <= stage_root[i - 1];
        stage_pad[i] <= stage_pad[i - 1];
        stage_area[i] <= stage_area[i - 1];
      end
    end
  end

  // merge

  record_t     memory_rec;
  record_t     read_rec;
  record_t     acc;
  record_t     base;
  record_t     merged;
  logic [9:0]  pad_a;
  logic [9:0]  pad_b;
  logic [23:0] addend;
  logic [12:0] segment_area;
  logic [25:0] area_sum;
  meet_t       meet_a;
  meet_t       meet_b;
  logic        is_merge;

  assign memory_rec = {high_data[9:0], high_data[19:10], low_data[23:0]};
  assign is_merge = stage_kind[3] == OP_MERGE;

  always_comb begin
    case (forward)
      3'd1: read_rec = hist_rec[0];
      3'd2: read_rec = hist_rec[1];
      3'd3: read_rec = hist_rec[2];
      3'd4: read_rec = hist_rec[3];
      default: read_rec = memory_rec;
    endcase
  end

  always_comb begin
    case (stage_kind[3])
      OP_NEW: base = '0;
      OP_START: base = read_rec;
      default: base = acc;
    endcase
    pad_a = stage_pad[3];
    pad_b = 10'd0;
    addend = 24'd0;
    if (is_merge) begin
      pad_a = read_rec.first;
      pad_b = read_rec.second;
      addend = read_rec.area;
    end else if (stage_kind[3] == OP_END) begin
      pad_a = 10'd0;
    end
  end

  // the segment's area joins with its last operation, since a segment taken in parts has no area before
  assign segment_area = stage_last[3] ? stage_area[3] : 13'd0;

  assign meet_a = meet(base.first, base.second, pad_a);
  assign meet_b = meet(meet_a.first, meet_a.second, pad_b);
  assign area_sum = 26'(base.area) + 26'(addend) + 26'(segment_area);
  assign merged.first = meet_b.first;
  assign merged.second = meet_b.second;
  assign merged.area = (area_sum[25:24] != 2'd0) ? 24'hffffff : area_sum[23:0];

  logic event_push;

  assign event_push = stage_valid[3] & (meet_a.bridge | meet_b.bridge);

  // the accumulator and each history entry are clocked only when they load
  logic       acc_clk;
  logic [3:0] hist_load;

  assign hist_load = {hist_valid[2], hist_valid[1], hist_valid[0], stage_valid[3] & stage_last[3]};

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (stage_valid[3]) begin
      acc <= merged;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_hist
    logic hist_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hist_load[i]),
      .test_enable (scan_en),
      .gated_clk   (hist_clk)
    );

    always_ff @(posedge hist_clk or negedge rst_n) begin
      if (!rst_n) begin
        hist_addr[i] <= 9'd0;
        hist_rec[i] <= '0;
      end else if (hist_load[i] && i == 0) begin
        hist_addr[i] <= stage_root[3];
        hist_rec[i] <= merged;
      end else if (hist_load[i]) begin
        hist_addr[i] <= hist_addr[i - 1];
        hist_rec[i] <= hist_rec[i - 1];
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        hist_valid[i] <= 1'b0;
      end
      bridge_flag <= 1'b0;
      max_blob_area <= 24'd0;
    end else begin
      hist_valid[0] <= stage_valid[3] & stage_last[3];
      for (int i = 1; i < 4; i++) begin
        hist_valid[i] <= hist_valid[i - 1];
      end
      if (field_start) begin
        bridge_flag <= 1'b0;
        max_blob_area <= 24'd0;
      end else begin
        if (event_push) begin
          bridge_flag <= 1'b1;
        end
        if (hist_valid[0] && hist_rec[0].area > max_blob_area) begin
          max_blob_area <= hist_rec[0].area;
        end
      end
    end
  end

  // partner events

  logic [9:0]  event_first_a [EVENTS];
  logic [9:0]  event_pad_a [EVENTS];
  logic        event_new_a [EVENTS];
  logic        event_bridge_a [EVENTS];
  logic [9:0]  event_first_b [EVENTS];
  logic [9:0]  event_pad_b [EVENTS];
  logic        event_new_b [EVENTS];
  logic        event_bridge_b [EVENTS];
  logic [3:0]  event_head;
  logic [3:0]  event_tail;
  logic [3:0]  event_count;
  logic [3:0]  event_count_next;
  logic        event_pop;
  logic [2:0]  head;
  logic [3:0]  sent;
  logic [3:0]  update_valid;
  logic [9:0]  update_pad [4];
  logic [9:0]  update_partner [4];
  logic [3:0]  pending;
  logic [1:0]  pick;
  logic        pick_valid;
  logic [3:0]  pick_mask;
  logic        even_free;
  logic        odd_free;
  logic        send;
  logic        send_odd;

  assign head = event_head[2:0];
  assign event_count = event_tail - event_head;

  assign update_valid[0] = event_new_a[head];
  assign update_valid[1] = event_bridge_a[head];
  assign update_valid[2] = event_new_b[head];
  assign update_valid[3] = event_bridge_b[head];
  assign update_pad[0] = event_first_a[head];
  assign update_partner[0] = event_pad_a[head];
  assign update_pad[1] = event_pad_a[head];
  assign update_partner[1] = event_first_a[head];
  assign update_pad[2] = event_first_b[head];
  assign update_partner[2] = event_pad_b[head];
  assign update_pad[3] = event_pad_b[head];
  assign update_partner[3] = event_first_b[head];

  assign pending = (event_count != 4'd0) ? (update_valid & ~sent) : 4'd0;

  always_comb begin
    pick = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (pending[k]) begin
        pick = 2'(k);
      end
    end
  end

  assign pick_valid = pending != 4'd0;
  assign pick_mask = 4'd1 << pick;
  assign even_free = ~pu_even_valid | pu_even_ready;
  assign odd_free = ~pu_odd_valid | pu_odd_ready;
  assign send_odd = update_pad[pick][0];
  assign send = pick_valid & (send_odd ? odd_free : even_free);
  assign event_pop = send & ((pending & ~pick_mask) == 4'd0);
  assign event_count_next = event_count + 4'(event_push) - 4'(event_pop);

  // each event entry is clocked only when an operation completes at the tail, a step ahead of the bridge
  // decision, which comes late from the merge
  logic [EVENTS-1:0] event_load;

  for (genvar i = 0; i < EVENTS; i++) begin : g_event
    logic event_clk;

    assign event_load[i] = stage_valid[3] & (event_tail[2:0] == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (event_load[i]),
      .test_enable (scan_en),
      .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        event_first_a[i] <= 10'd0;
        event_pad_a[i] <= 10'd0;
        event_new_a[i] <= 1'b0;
        event_bridge_a[i] <= 1'b0;
        event_first_b[i] <= 10'd0;
        event_pad_b[i] <= 10'd0;
        event_new_b[i] <= 1'b0;
        event_bridge_b[i] <= 1'b0;
      end else if (event_push && event_tail[2:0] == 3'(i)) begin
        event_first_a[i] <= base.first;
        event_pad_a[i] <= pad_a;
        event_new_a[i] <= meet_a.new_second;
        event_bridge_a[i] <= meet_a.bridge;
        event_first_b[i] <= meet_a.first;
        event_pad_b[i] <= pad_b;
        event_new_b[i] <= meet_b.new_second;
        event_bridge_b[i] <= meet_b.bridge;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_head <= 4'd0;
      event_tail <= 4'd0;
      sent <= 4'd0;
      blob_ready <= 1'b0;
    end else begin
      if (event_push) begin
        event_tail <= event_tail + 4'd1;
      end
      if (event_pop) begin
        event_head <= event_head + 4'd1;
        sent <= 4'd0;
      end else if (send) begin
        sent <= sent | pick_mask;
      end
      // five operations can still be on their way when the labeler sees this
      blob_ready <= (event_count_next <= 4'(EVENTS - 5));
    end
  end

  // partner update outputs

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pu_even_valid <= 1'b0;
      pu_even_pad <= 10'd0;
      pu_even_partner <= 10'd0;
      pu_odd_valid <= 1'b0;
      pu_odd_pad <= 10'd0;
      pu_odd_partner <= 10'd0;
    end else begin
      if (send && !send_odd) begin
        pu_even_valid <= 1'b1;
        pu_even_pad <= update_pad[pick];
        pu_even_partner <= update_partner[pick];
      end else if (pu_even_ready) begin
        pu_even_valid <= 1'b0;
      end
      if (send && send_odd) begin
        pu_odd_valid <= 1'b1;
        pu_odd_pad <= update_pad[pick];
        pu_odd_partner <= update_partner[pick];
      end else if (pu_odd_ready) begin
        pu_odd_valid <= 1'b0;
      end
    end
  end

  assign blob_idle = ~op_valid & ~stage_valid[1] & ~stage_valid[2] & ~stage_valid[3] & ~hist_valid[0] &
                     (event_count == 4'd0) & ~pu_even_valid & ~pu_odd_valid;

  // blob table clock
  // It runs while an operation, a history entry, a partner event or an update is in flight, and for two
  // cycles after, so that the forwarding choice settles. After a reset it runs three cycles, so that the
  // ready flag reaches its idle value.
  assign unit_request = field_start | op_valid | stage_valid[1] | stage_valid[2] | stage_valid[3] |
                        hist_valid[0] | hist_valid[1] | hist_valid[2] | hist_valid[3] |
                        (event_count != 4'd0) | pu_even_valid | pu_odd_valid;
  assign unit_enable = unit_request | (unit_hold != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_hold <= 2'd3;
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

module pad_bank
  import skate_spa_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        init_start,
  output logic        init_busy,
  input  logic        field_start,
  input  logic        q_pop,
  input  segment_t    q_entry,
  input  logic        pu_valid,
  input  logic [9:0]  pu_pad,
  input  logic [9:0]  pu_partner,
  output logic        pu_ready,
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [8:0]  tbl_entry,
  input  logic [63:0] tbl_wdata,
  output logic [63:0] tbl_rdata,
  output logic        tbl_done,
  input  logic        ro_valid,
  input  logic [8:0]  ro_entry,
  output logic        ro_return,
  output logic [31:0] ro_vol,
  output logic [31:0] ro_area,
  output logic [31:0] ro_mx,
  output logic [31:0] ro_my,
  output logic [39:0] ro_nominal,
  output logic        sat_flag,
  output logic        bank_idle
);

  localparam logic PARITY = BANK[0];

  // operation kinds in the read-modify-write pipeline
  localparam logic [1:0] OP_SEGMENT = 2'd0;
  localparam logic [1:0] OP_PARTNER = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_INIT = 2'd3;

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [8:0]  entry;
    logic [11:0] y;
    logic [11:0] xe;
    logic [12:0] length;
    logic [23:0] volume;
    logic [31:0] moment;
  } segment_stage_t;

  typedef struct packed {
    logic [31:0] vol;
    logic [31:0] area;
    logic [31:0] mx;
    logic [31:0] my;
  } words_t;

  logic               take;
  logic               s0_valid;
  logic               s1_valid;
  segment_stage_t     s0;
  segment_stage_t     s1;
  segment_stage_t     s0_next;
  logic               s0_clk;
  logic               s1_clk;

  logic               init_active;
  logic               init_sweep;
  logic [8:0]         init_count;

  logic [18:0]        queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [1:0]         queue_head;
  logic [1:0]         queue_tail;
  logic [2:0]         queue_count;
  logic               queue_empty;
  logic               queue_push;
  logic               queue_pop;
  logic               slot_free;

  logic               r_next_valid;
  logic [1:0]         r_next_kind;
  logic [8:0]         r_next_entry;
  logic [9:0]         r_next_partner;
  segment_stage_t     r_next_segment;
  logic               r_valid;
  logic [1:0]         r_kind;
  logic [9:0]         r_partner;
  segment_stage_t     r;
  logic               r_clk;

  logic               nominal_en;
  logic               nominal_we;
  logic [8:0]         nominal_addr;
  logic [63:0]        nominal_wdata;
  logic [63:0]        nominal_rdata;
  logic [2:0]         tbl_pending;

  logic signed [12:0] dx;
  logic signed [12:0] dy;
  logic               m_valid;
  logic [1:0]         m_kind;
  logic [8:0]         m_entry;
  logic [9:0]         m_partner;
  logic signed [12:0] m_dx;
  logic signed [12:0] m_dy;
  logic [23:0]        m_volume;
  logic [31:0]        m_moment;
  logic [12:0]        m_length;
  logic               m_clk;

  logic signed [24:0] x_low;
  logic signed [24:0] x_high;
  logic signed [24:0] y_low;
  logic signed [24:0] y_high;
  logic               f_valid;
  logic [1:0]         f_kind;
  logic [8:0]         f_entry;
  logic [9:0]         f_partner;
  logic signed [24:0] f_x_low;
  logic signed [24:0] f_x_high;
  logic signed [24:0] f_y_low;
  logic signed [24:0] f_y_high;
  logic [23:0]        f_volume;
  logic [31:0]        f_moment;
  logic [12:0]        f_length;
  logic               f_clk;

  logic signed [37:0] x_sum;
  logic signed [37:0] y_sum;
  logic [31:0]        x_addend;
  logic [31:0]        y_addend;
  logic               f_update;
  logic               hit_a;
  logic               hit_w1;
  logic               hit_w2;
  logic [3:0]         select_next;

  logic               a_valid;
  logic               a_read;
  logic               a_partner_op;
  logic [8:0]         a_entry;
  logic [9:0]         a_partner;
  logic [23:0]        a_volume;
  logic [12:0]        a_length;
  logic [31:0]        a_x_addend;
  logic [31:0]        a_y_addend;
  logic [3:0]         a_select_vol;
  logic [3:0]         a_select_area;
  logic [3:0]         a_select_mx;
  logic [3:0]         a_select_my;
  logic               a_clk;

  logic [31:0]        acc_vol;
  logic [31:0]        acc_area;
  logic [31:0]        acc_mx;
  logic [31:0]        acc_my;
  logic [31:0]        old_vol;
  logic [31:0]        old_area;
  logic [31:0]        old_mx;
  logic [31:0]        old_my;
  logic [32:0]        vol_sum;
  logic [22:0]        area_sum;
  logic [32:0]        mx_sum;
  logic [32:0]        my_sum;
  logic               vol_clip;
  logic               area_clip;
  logic               mx_clip;
  logic               my_clip;
  logic               clip_seen;
  words_t             result;

  logic               w1_valid;
  logic               w2_valid;
  logic [8:0]         w1_entry;
  logic [8:0]         w2_entry;
  words_t             w1;
  words_t             w2;
  words_t             w3;
  logic               w1_clk;
  logic               w2_clk;
  logic               w3_clk;

  logic               pipeline_busy;

  // segment intake
  assign take = q_pop & (q_entry.kind == KIND_SEGMENT) & (q_entry.pad != 10'd0) & (q_entry.pad[0] == PARITY);

  assign s0_next.entry = q_entry.pad[9:1];
  assign s0_next.y = q_entry.y;
  assign s0_next.xe = q_entry.xe;
  assign s0_next.length = {1'b0, q_entry.xe} - {1'b0, q_entry.xs} + 13'd1;
  assign s0_next.volume = q_entry.volume;
  assign s0_next.moment = q_entry.moment_east;

  clock_gate u_s0_gate (.clk(clk), .enable(take), .test_enable(scan_en), .gated_clk(s0_clk));
  clock_gate u_s1_gate (.clk(clk), .enable(s0_valid), .test_enable(scan_en), .gated_clk(s1_clk));

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s0_valid <= take;
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge s0_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s0 <= '0;
    end else begin
      s0 <= s0_next;
    end
  end

  always_ff @(posedge s1_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s1 <= '0;
    end else begin
      s1 <= s0;
    end
  end

  // the clearing count wraps to 0 as the sweep ends, so the first entry goes in the init_start cycle
  assign init_sweep = init_start | init_active;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      init_active <= 1'b0;
      init_count <= 9'd0;
    end else if (init_sweep) begin
      init_active <= init_count != 9'd511;
      init_count <= init_count + 9'd1;
    end
  end

  // partner queue
  assign queue_empty = queue_count == 3'd0;
  assign pu_ready = queue_count != 3'(QUEUE_DEPTH);
  assign slot_free = ~s1_valid;
  assign queue_pop = slot_free & ~queue_empty;
  assign queue_push = pu_valid & pu_ready & ~(slot_free & queue_empty);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_tail == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    logic [18:0] held;

    always_ff @(posedge queue_clk[i] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        held <= '0;
      end else begin
        held <= {pu_pad[9:1], pu_partner};
      end
    end

    assign queue_data[i] = held;
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // operation select for the accumulator read; clearing and readout only come while the bank is idle
  always_comb begin
    r_next_valid = 1'b1;
    r_next_kind = OP_SEGMENT;
    r_next_entry = s1.entry;
    r_next_partner = pu_partner;
    r_next_segment = '0;
    if (s1_valid) begin
      r_next_segment = s1;
    end else if (!queue_empty) begin
      r_next_kind = OP_PARTNER;
      r_next_entry = queue_data[queue_head][18:10];
      r_next_partner = queue_data[queue_head][9:0];
    end else if (pu_valid) begin
      r_next_kind = OP_PARTNER;
      r_next_entry = pu_pad[9:1];
    end else if (init_sweep) begin
      r_next_kind = OP_INIT;
      r_next_entry = init_count;
    end else if (ro_valid) begin
      r_next_kind = OP_READ;
      r_next_entry = ro_entry;
    end else begin
      r_next_valid = 1'b0;
    end
    r_next_segment.entry = r_next_entry;
  end

  clock_gate u_r_gate (.clk(clk), .enable(r_next_valid), .test_enable(scan_en), .gated_clk(r_clk));

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= r_next_valid;
    end
  end

  always_ff @(posedge r_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      r_kind <= OP_SEGMENT;
      r_partner <= 10'd0;
      r <= '0;
    end else begin
      r_kind <= r_next_kind;
      r_partner <= r_next_partner;
      r <= r_next_segment;
    end
  end

  // nominal table port
  // a segment reads its nominal entry in the cycle it is popped
  // Address and data are zero between accesses, so that the queue head and the table port reach the macro's
  // request registers only while they access it.
  always_comb begin
    nominal_en = take;
    nominal_we = 1'b0;
    nominal_addr = take ? q_entry.pad[9:1] : 9'd0;
    nominal_wdata = 64'd0;
    if (r_valid & r_kind[1]) begin
      nominal_en = 1'b1;
      nominal_we = r_kind == OP_INIT;
      nominal_addr = r.entry;
    end else if (tbl_req) begin
      nominal_en = 1'b1;
      nominal_we = tbl_we;
      nominal_addr = tbl_entry;
      nominal_wdata = tbl_wdata;
    end
  end

  // request clocks of the macros
  // The nominal table's requests come from a segment, a clearing or readout operation, or the table port.
  // The accumulators' come from the read-modify-write pipeline and its write-back registers. Each clock runs
  // two cycles past its last request, so that the request registers return to their idle values.
  logic       nominal_request;
  logic       nominal_enable;
  logic [1:0] nominal_hold;
  logic       acc_request;
  logic       acc_enable;
  logic [1:0] acc_hold;

  assign nominal_request = take | (r_valid & r_kind[1]) | tbl_req;
  assign nominal_enable = nominal_request | (nominal_hold != 2'd0);
  assign acc_request = r_next_valid | pipeline_busy | a_valid | w1_valid | w2_valid;
  assign acc_enable = acc_request | (acc_hold != 2'd0);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      nominal_hold <= 2'd2;
      acc_hold <= 2'd2;
    end else begin
      if (nominal_request) begin
        nominal_hold <= 2'd2;
      end else if (nominal_hold != 2'd0) begin
        nominal_hold <= nominal_hold - 2'd1;
      end
      if (acc_request) begin
        acc_hold <= 2'd2;
      end else if (acc_hold != 2'd0) begin
        acc_hold <= acc_hold - 2'd1;
      end
    end
  end

  sram_1p_512x64 u_nominal (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request_enable (nominal_enable),
    .en        (nominal_en),
    .we        (nominal_we),
    .addr      (nominal_addr),
    .wr_data   (nominal_wdata),
    .rd_data   (nominal_rdata)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tbl_pending <= 3'd0;
    end else begin
      tbl_pending <= {tbl_pending[1:0], tbl_req};
    end
  end

  assign tbl_done = tbl_pending[2];
  assign tbl_rdata = nominal_rdata;

  // offsets from the nominal center; other operations take zero, because the nominal output can be
  // unknown before its first read and an unknown times zero stays unknown in simulation
  assign dx = $signed({1'b0, r.xe}) - $signed({1'b0, nominal_rdata[11:0]});
  assign dy = $signed({1'b0, r.y}) - $signed({1'b0, nominal_rdata[23:12]});

  clock_gate u_m_gate (.clk(clk), .enable(r_valid), .test_enable(scan_en), .gated_clk(m_clk));

  always_ff @(posedge m_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      m_kind <= OP_SEGMENT;
      m_entry <= 9'd0;
      m_partner <= 10'd0;
      m_dx <= '0;
      m_dy <= '0;
      m_volume <= 24'd0;
      m_moment <= 32'd0;
      m_length <= 13'd0;
    end else begin
      m_kind <= r_kind;
      m_entry <= r.entry;
      m_partner <= r_partner;
      m_dx <= (r_kind == OP_SEGMENT) ? dx : '0;
      m_dy <= (r_kind == OP_SEGMENT) ? dy : '0;
      m_volume <= r.volume;
      m_moment <= r.moment;
      m_length <= r.length;
    end
  end

  // partial products
  assign x_low = m_dx * $signed({1'b0, m_volume[11:0]});
  assign x_high = m_dx * $signed({1'b0, m_volume[23:12]});
  assign y_low = m_dy * $signed({1'b0, m_volume[11:0]});
  assign y_high = m_dy * $signed({1'b0, m_volume[23:12]});

  clock_gate u_f_gate (.clk(clk), .enable(m_valid), .test_enable(scan_en), .gated_clk(f_clk));

  always_ff @(posedge f_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      f_kind <= OP_SEGMENT;
      f_entry <= 9'd0;
      f_partner <= 10'd0;
      f_x_low <= '0;
      f_x_high <= '0;
      f_y_low <= '0;
      f_y_high <= '0;
      f_volume <= 24'd0;
      f_moment <= 32'd0;
      f_length <= 13'd0;
    end else begin
      f_kind <= m_kind;
      f_entry <= m_entry;
      f_partner <= m_partner;
      f_x_low <= x_low;
      f_x_high <= x_high;
      f_y_low <= y_low;
      f_y_high <= y_high;
      f_volume <= m_volume;
      f_moment <= m_moment;
      f_length <= m_length;
    end
  end

  // moment addends, clamped to the signed word
  assign x_sum = (38'(f_x_high) <<< 12) + 38'(f_x_low) - $signed({6'd0, f_moment});
  assign y_sum = (38'(f_y_high) <<< 12) + 38'(f_y_low);

  always_comb begin
    x_addend = x_sum[31:0];
    if (x_sum[37:31] != {7{x_sum[37]}}) begin
      x_addend = x_sum[37] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  always_comb begin
    y_addend = y_sum[31:0];
    if (y_sum[37:31] != {7{y_sum[37]}}) begin
      y_addend = y_sum[37] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  // forwarding select, decoded a cycle before the read data returns
  assign f_update = ~f_kind[1];
  assign hit_a = a_valid & (a_entry == f_entry);
  assign hit_w1 = w1_valid & (w1_entry == f_entry);
  assign hit_w2 = w2_valid & (w2_entry == f_entry);
  assign select_next[0] = f_update & hit_a;
  assign select_next[1] = f_update & ~hit_a & hit_w1;
  assign select_next[2] = f_update & ~hit_a & ~hit_w1 & hit_w2;
  assign select_next[3] = f_update & ~hit_a & ~hit_w1 & ~hit_w2;

  clock_gate u_a_gate (.clk(clk), .enable(f_valid), .test_enable(scan_en), .gated_clk(a_clk));

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      m_valid <= 1'b0;
      f_valid <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      m_valid <= r_valid;
      f_valid <= m_valid;
      a_valid <= f_valid;
    end
  end

  always_ff @(posedge a_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      a_read <= 1'b0;
      a_partner_op <= 1'b0;
      a_entry <= 9'd0;
      a_partner <= 10'd0;
      a_volume <= 24'd0;
      a_length <= 13'd0;
      a_x_addend <= 32'd0;
      a_y_addend <= 32'd0;
      a_select_vol <= 4'd0;
      a_select_area <= 4'd0;
      a_select_mx <= 4'd0;
      a_select_my <= 4'd0;
    end else begin
      a_read <= f_kind == OP_READ;
      a_partner_op <= f_kind == OP_PARTNER;
      a_entry <= f_entry;
      a_partner <= f_partner;
      a_volume <= f_volume;
      a_length <= f_length;
      a_x_addend <= x_addend;
      a_y_addend <= y_addend;
      a_select_vol <= select_next;
      a_select_area <= select_next;
      a_select_mx <= select_next;
      a_select_my <= select_next;
    end
  end

  // read-modify-write; each word has its own copy of the select to keep the fan-out of the add path low
  assign old_vol = ({32{a_select_vol[0]}} & w1.vol) | ({32{a_select_vol[1]}} & w2.vol) | ({32{a_select_vol[2]}} & w3.vol) | ({32{a_select_vol[3]}} & acc_vol);
  assign old_area = ({32{a_select_area[0]}} & w1.area) | ({32{a_select_area[1]}} & w2.area) | ({32{a_select_area[2]}} & w3.area) | ({32{a_select_area[3]}} & acc_area);
  assign old_mx = ({32{a_select_mx[0]}} & w1.mx) | ({32{a_select_mx[1]}} & w2.mx) | ({32{a_select_mx[2]}} & w3.mx) | ({32{a_select_mx[3]}} & acc_mx);
  assign old_my = ({32{a_select_my[0]}} & w1.my) | ({32{a_select_my[1]}} & w2.my) | ({32{a_select_my[2]}} & w3.my) | ({32{a_select_my[3]}} & acc_my);

  assign vol_sum = {1'b0, old_vol} + {9'd0, a_volume};
  assign area_sum = {1'b0, old_area[21:0]} + {10'd0, a_length};
  assign mx_sum = {old_mx[31], old_mx} + {a_x_addend[31], a_x_addend};
  assign my_sum = {old_my[31], old_my} + {a_y_addend[31], a_y_addend};

  assign vol_clip = vol_sum[32];
  assign area_clip = area_sum[22];
  assign mx_clip = mx_sum[32] != mx_sum[31];
  assign my_clip = my_sum[32] != my_sum[31];

  assign result.vol = vol_clip ? 32'hFFFF_FFFF : vol_sum[31:0];
  assign result.area[21:0] = area_clip ? 22'h3F_FFFF : area_sum[21:0];
  assign result.area[31:22] = (a_partner_op & (old_area[31:22] == 10'd0)) ? a_partner : old_area[31:22];
  assign result.mx = mx_clip ? {mx_sum[32], {31{~mx_sum[32]}}} : mx_sum[31:0];
  assign result.my = my_clip ? {my_sum[32], {31{~my_sum[32]}}} : my_sum[31:0];

  sram_2p_512x32 u_acc_vol (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request_enable (acc_enable),
    .rd_en     (r_valid),
    .rd_addr   (r.entry),
    .rd_data   (acc_vol),
    .wr_en     (a_valid),
    .wr_addr   (a_entry),
    .wr_data   (result.vol)
  );

  sram_2p_512x32 u_acc_area (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request_enable (acc_enable),
    .rd_en     (r_valid),
    .rd_addr   (r.entry),
    .rd_data   (acc_area),
    .wr_en     (a_valid),
    .wr_addr   (a_entry),
    .wr_data   (result.area)
  );

  sram_2p_512x32 u_acc_mx (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request_enable (acc_enable),
    .rd_en     (r_valid),
    .rd_addr   (r.entry),
    .rd_data   (acc_mx),
    .wr_en     (a_valid),
    .wr_addr   (a_entry),
    .wr_data   (result.mx)
  );

  sram_2p_512x32 u_acc_my (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request_enable (acc_enable),
    .rd_en     (r_valid),
    .rd_addr   (r.entry),
    .rd_data   (acc_my),
    .wr_en     (a_valid),
    .wr_addr   (a_entry),
    .wr_data   (result.my)
  );

  // last three writes, for forwarding
  clock_gate u_w1_gate (.clk(clk), .enable(a_valid), .test_enable(scan_en), .gated_clk(w1_clk));
  clock_gate u_w2_gate (.clk(clk), .enable(w1_valid), .test_enable(scan_en), .gated_clk(w2_clk));
  clock_gate u_w3_gate (.clk(clk), .enable(w2_valid), .test_enable(scan_en), .gated_clk(w3_clk));

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= a_valid;
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge w1_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      w1_entry <= 9'd0;
      w1 <= '0;
    end else begin
      w1_entry <= a_entry;
      w1 <= result;
    end
  end

  always_ff @(posedge w2_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      w2_entry <= 9'd0;
      w2 <= '0;
    end else begin
      w2_entry <= w1_entry;
      w2 <= w1;
    end
  end

  always_ff @(posedge w3_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      w3 <= '0;
    end else begin
      w3 <= w2;
    end
  end

  // saturation flag, cleared for each field
  // the clip is registered first, so the add's carry does not also drive the flag in its cycle
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clip_seen <= 1'b0;
    end else begin
      clip_seen <= a_valid & (vol_clip | area_clip | mx_clip | my_clip);
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sat_flag <= 1'b0;
    end else if (field_start) begin
      sat_flag <= 1'b0;
    end else if (clip_seen) begin
      sat_flag <= 1'b1;
    end
  end

  // readout
  assign ro_return = a_valid & a_read;
  assign ro_vol = acc_vol;
  assign ro_area = acc_area;
  assign ro_mx = acc_mx;
  assign ro_my = acc_my;
  assign ro_nominal = nominal_rdata[63:24];

  // a write requested in the add cycle is seen by every later read, so init_busy can fall then
  assign pipeline_busy = s0_valid | s1_valid | r_valid | m_valid | f_valid;
  assign bank_idle = ~pipeline_busy & ~a_valid & ~clip_seen & queue_empty & ~init_active;
  assign init_busy = init_sweep | pipeline_busy;

  // partner updates are routed by the pad's parity
  always_ff @(posedge clk) begin
    if (pu_valid) begin
      assert (pu_pad[0] == PARITY);
    end
  end

endmodule

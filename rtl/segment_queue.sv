module segment_queue
  import skate_spa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             field_start,
  input  logic [5:0]       next_items,
  input  logic             group_valid,
  input  logic [5:0]       group_items,
  input  logic             group_field_end,
  input  logic             group_part,
  input  logic [9:0]       group_beat,
  input  logic [4:0][11:0] slot_xs,
  input  logic [4:0][9:0]  slot_pad,
  input  logic [4:0]       slot_cont,
  input  logic [4:0][23:0] slot_volume,
  input  logic [4:0][31:0] slot_moment,
  input  logic             q_pop,
  output logic             q_valid,
  output logic             q_empty,
  output segment_t         q_entry,
  output logic             q_hold
);

  localparam int GROUP_DEPTH = 7;
  localparam int LAG_LIMIT = 4;
  localparam int SLOT_LIMIT = 2;
  localparam int TAIL_LIMIT = 1;

  typedef struct packed {
    logic [11:0] xs;
    logic [9:0]  pad;
    logic        cont;
    logic [23:0] volume;
    logic [31:0] moment;
  } slot_entry_t;

  typedef struct packed {
    logic [5:0] items;
    logic       field_end;
    logic       part;
    logic [9:0] beat;
  } group_entry_t;

  // head of the queue
  group_entry_t group_head;
  logic [5:0]   taken;
  logic [5:0]   remaining;
  logic [5:0]   current;
  logic         current_last;
  logic [11:0]  line;
  logic [4:0]   slot_pop;
  slot_entry_t  head_entry [5];
  logic [2:0]   slot_count [5];
  logic [4:0]   slot_over;
  logic [5:0]   written;

  assign remaining = group_head.items & ~taken;
  assign current = remaining & (~remaining + 6'd1);
  assign current_last = (remaining & ~current) == 6'd0;
  assign slot_pop = {5{q_pop}} & current[4:0];

  // one queue per closing position, each written at most once a beat
  // each depth is its limit plus what the three beats entering after q_hold can bring, one line end for slot 4
  for (genvar s = 0; s < 5; s++) begin : g_slot
    localparam int DEPTH = (s == 4) ? 2 : 5;
    localparam int LIMIT = (s == 4) ? TAIL_LIMIT : SLOT_LIMIT;
    localparam int PW = $clog2(DEPTH);

    slot_entry_t      entry [DEPTH];
    logic [PW-1:0]    read_pointer;
    logic [PW-1:0]    write_pointer;
    logic             write;
    slot_entry_t      write_entry;

    assign write = group_valid & group_items[s];
    assign write_entry = '{
      xs: slot_xs[s],
      pad: slot_pad[s],
      cont: slot_cont[s],
      volume: slot_volume[s],
      moment: slot_moment[s]
    };
    assign head_entry[s] = entry[read_pointer];
    // the entry that the labeler takes in this cycle is gone at the next edge, so a slot that gets one entry a beat
    // while the labeler takes each in the cycle after it arrives stays at 2
    assign slot_over[s] = (slot_count[s] - 3'(slot_pop[s]) + 3'(written[s]) + 3'(next_items[s])) > 3'(LIMIT);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_load;
      logic entry_clock;

      assign entry_load = write & (write_pointer == PW'(i));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      slot_entry_t stored;

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= write_entry;
        end
      end

      assign entry[i] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        slot_count[s] <= '0;
      end else begin
        if (write) begin
          write_pointer <= (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (slot_pop[s]) begin
          read_pointer <= (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        slot_count[s] <= slot_count[s] + 3'(write) - 3'(slot_pop[s]);
      end
    end

    always @(posedge clk) begin
      assert (!(write & ~slot_pop[s] & (slot_count[s] == 3'(DEPTH))));
    end
  end

  // order of the closed segments and line marks, one entry a beat
  group_entry_t group_entry [GROUP_DEPTH];
  logic [2:0]   group_read;
  logic [2:0]   group_write;
  logic [4:0]   waiting;
  logic         group_pop;
  group_entry_t group_write_entry;

  assign group_pop = q_pop & current_last;
  assign group_head = group_entry[group_read];
  assign group_write_entry = '{items: group_items, field_end: group_field_end, part: group_part,
                               beat: group_beat};

  for (genvar i = 0; i < GROUP_DEPTH; i++) begin : g_group
    logic entry_load;
    logic entry_clock;

    assign entry_load = group_valid & (group_write == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    group_entry_t stored;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= group_write_entry;
      end
    end

    assign group_entry[i] = stored;
  end

  function automatic logic [2:0] count_items(input logic [5:0] value);
    count_items = 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]) + 3'(value[4]) + 3'(value[5]);
  endfunction

  assign written = {6{group_valid}} & group_items;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_read <= '0;
      group_write <= '0;
      waiting <= '0;
      taken <= '0;
    end else begin
      if (group_valid) begin
        group_write <= (group_write == 3'(GROUP_DEPTH - 1)) ? 3'd0 : group_write + 3'd1;
      end
      if (group_pop) begin
        group_read <= (group_read == 3'(GROUP_DEPTH - 1)) ? 3'd0 : group_read + 3'd1;
        taken <= '0;
      end else if (q_pop) begin
        taken <= taken | current;
      end
      waiting <= waiting + 5'(count_items(written)) - 5'(q_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (field_start) begin
      line <= '0;
    end else if (q_pop & current[5]) begin
      line <= line + 12'd1;
    end
  end

  // output entry
  slot_entry_t current_entry;
  logic [1:0]  current_lane;
  logic [9:0]  end_beat;

  always_comb begin
    current_entry = '0;
    for (int s = 0; s < 5; s++) begin
      current_entry = current_entry | ({$bits(slot_entry_t){current[s]}} & head_entry[s]);
    end
  end

  assign current_lane = {current[0] | current[3] | current[4], current[0] | current[2] | current[4]};
  assign end_beat = current[0] ? group_head.beat - 10'd1 : group_head.beat;
  assign q_valid = waiting != 5'd0;
  assign q_empty = (waiting == 5'd0) & ~group_valid;

  always_comb begin
    q_entry = '0;
    q_entry.y = line;
    if (current[5]) begin
      q_entry.kind = group_head.field_end ? KIND_FIELD_END : KIND_LINE_END;
    end else begin
      q_entry.kind = (current[0] & group_head.part) ? KIND_PART : KIND_SEGMENT;
      q_entry.xs = current_entry.xs;
      q_entry.xe = {end_beat, current_lane};
      q_entry.pad = current_entry.pad;
      q_entry.cont = current_entry.cont;
      q_entry.volume = current_entry.volume;
      q_entry.moment_east = current_entry.moment;
    end
  end

  // lag over the queue, the encoder and the beat entering it
  logic [4:0] lag_items;

  assign lag_items = waiting + 5'(count_items(written)) + 5'(count_items(next_items));
  assign q_hold = (lag_items > 5'(LAG_LIMIT)) | (slot_over != 5'd0);

endmodule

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

  // Queue threshold: the items (entries and line ends) waiting, less the one that the labeler takes in the cycle, plus
  // those of the beat written and of the beat entering. While the work condition holds (block plan, "Flow control")
  // they are at most 6, so the threshold stops no such field.
  localparam int LAG_LIMIT = 6;
  // The group list holds the threshold plus 3: the beat that passes it and the two beats in flight behind it.
  localparam int GROUP_DEPTH = LAG_LIMIT + 3;
  // A slot of 0 to 3 counts its entries in the same way, and they are among the queue's items, so the threshold bounds
  // it and the slots need no rule of their own; each holds its limit plus 3.
  localparam int SLOT_LIMIT = LAG_LIMIT;
  // Slot 4 takes a segment in a line's last beat only. Lines are at least 4 beats, so of the beats in flight after a
  // hold only the one that passes its limit can bring it one, and it holds its limit plus 1.
  localparam int TAIL_LIMIT = 1;
  // The sums list holds the volumes and moments in queue order. Before a beat enters, the queue holds at most the
  // threshold, and three beats in a row bring at most 13 entries (4 a beat, 5 in a line's last beat, 3 in a line's
  // first), so 19 entries are enough; it has 5 banks of 4, so that each bank takes at most one entry a beat.
  localparam int SUM_BANKS = 5;
  localparam int SUM_ROWS = 4;

  // what the labeler needs of an entry, kept in the slot of its lane
  typedef struct packed {
    logic [11:0] xs;
    logic [9:0]  pad;
    logic        cont;
  } slot_entry_t;

  // what the pad banks add, kept in queue order
  typedef struct packed {
    logic [23:0] volume;
    logic [31:0] moment;
  } sum_entry_t;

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
  logic [3:0]   slot_count [5];
  logic         tail_over;
  logic [5:0]   written;

  assign remaining = group_head.items & ~taken;
  assign current = remaining & (~remaining + 6'd1);
  assign current_last = (remaining & ~current) == 6'd0;
  assign slot_pop = {5{q_pop}} & current[4:0];

  // one queue per closing position, each written at most once a beat
  for (genvar s = 0; s < 5; s++) begin : g_slot
    localparam int DEPTH = (s == 4) ? TAIL_LIMIT + 1 : SLOT_LIMIT + 3;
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
      cont: slot_cont[s]
    };
    assign head_entry[s] = entry[read_pointer];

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
        slot_count[s] <= slot_count[s] + 4'(write) - 4'(slot_pop[s]);
      end
    end

    always @(posedge clk) begin
      assert (!(write & ~slot_pop[s] & (slot_count[s] == 4'(DEPTH))));
    end
  end

  // the entry that the labeler takes in this cycle is gone at the next edge
  assign tail_over = (slot_count[4] - 4'(slot_pop[4]) + 4'(written[4]) + 4'(next_items[4])) > 4'(TAIL_LIMIT);

  // sums list: the beat's entries go to consecutive places in slot order, place p in bank p mod 5 at row p div 5
  localparam int BW = $clog2(SUM_BANKS);
  localparam int RW = $clog2(SUM_ROWS);

  // the rows wrap with their index, so their number is a power of two
  if (SUM_ROWS != (1 << RW)) begin : g_rows_check
    $error("SUM_ROWS must be a power of two");
  end

  logic [BW-1:0] sum_write_bank;
  logic [RW-1:0] sum_write_row;
  logic [BW-1:0] sum_read_bank;
  logic [RW-1:0] sum_read_row;
  logic [4:0]    sum_count;
  logic [2:0]    slot_rank [5];
  logic [2:0]    beat_entries;
  logic          sum_pop;
  sum_entry_t    sum_source [5];
  sum_entry_t    sum_head;
  sum_entry_t    bank_head [SUM_BANKS];

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      slot_rank[s] = 3'd0;
      for (int t = 0; t < s; t++) slot_rank[s] = slot_rank[s] + 3'(group_items[t]);
      sum_source[s] = '{volume: slot_volume[s], moment: slot_moment[s]};
    end
    beat_entries = slot_rank[4] + 3'(group_items[4]);
  end

  for (genvar b = 0; b < SUM_BANKS; b++) begin : g_sum
    logic [2:0]    offset;
    logic          bank_write;
    logic [RW-1:0] row;
    sum_entry_t    bank_entry;
    sum_entry_t    entry [SUM_ROWS];

    // the beat's entry of rank b - write bank lands here, in the next row when the bank lies before the write bank
    assign offset = (3'(b) >= 3'(sum_write_bank)) ? 3'(b) - 3'(sum_write_bank) : 3'(b) + 3'(SUM_BANKS) - 3'(sum_write_bank);
    assign bank_write = group_valid & (offset < beat_entries);
    assign row = (3'(b) < 3'(sum_write_bank)) ? sum_write_row + 1'b1 : sum_write_row;

    always_comb begin
      bank_entry = '0;
      for (int s = 0; s < 5; s++) begin
        bank_entry = bank_entry | ({$bits(sum_entry_t){group_items[s] & (slot_rank[s] == offset)}} & sum_source[s]);
      end
    end

    for (genvar r = 0; r < SUM_ROWS; r++) begin : g_row
      logic entry_load;
      logic entry_clock;

      assign entry_load = bank_write & (row == RW'(r));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      sum_entry_t stored;

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= bank_entry;
        end
      end

      assign entry[r] = stored;
    end

    assign bank_head[b] = entry[sum_read_row];
  end

  assign sum_head = bank_head[sum_read_bank];
  assign sum_pop = q_pop & ~current[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_write_bank <= '0;
      sum_write_row <= '0;
      sum_read_bank <= '0;
      sum_read_row <= '0;
      sum_count <= '0;
    end else begin
      if (group_valid) begin
        if (4'(sum_write_bank) + 4'(beat_entries) >= 4'(SUM_BANKS)) begin
          sum_write_bank <= BW'(4'(sum_write_bank) + 4'(beat_entries) - 4'(SUM_BANKS));
          sum_write_row <= sum_write_row + 1'b1;
        end else begin
          sum_write_bank <= BW'(4'(sum_write_bank) + 4'(beat_entries));
        end
      end
      if (sum_pop) begin
        if (sum_read_bank == BW'(SUM_BANKS - 1)) begin
          sum_read_bank <= '0;
          sum_read_row <= sum_read_row + 1'b1;
        end else begin
          sum_read_bank <= sum_read_bank + 1'b1;
        end
      end
      sum_count <= sum_count + (group_valid ? 5'(beat_entries) : 5'd0) - 5'(sum_pop);
    end
  end

  always @(posedge clk) begin
    assert (!(group_valid & (sum_count - 5'(sum_pop) + 5'(beat_entries) > 5'(SUM_BANKS * SUM_ROWS))));
  end

  // order of the closed segments and line marks, one entry a beat
  group_entry_t group_entry [GROUP_DEPTH];
  logic [3:0]   group_read;
  logic [3:0]   group_write;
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

    assign entry_load = group_valid & (group_write == 4'(i));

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
        group_write <= (group_write == 4'(GROUP_DEPTH - 1)) ? 4'd0 : group_write + 4'd1;
      end
      if (group_pop) begin
        group_read <= (group_read == 4'(GROUP_DEPTH - 1)) ? 4'd0 : group_read + 4'd1;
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
      q_entry.volume = sum_head.volume;
      q_entry.moment_east = sum_head.moment;
    end
  end

  // lag over the queue, less the item that the labeler takes in this cycle, the encoder and the beat entering it
  logic [4:0] lag_items;

  assign lag_items = waiting - 5'(q_pop) + 5'(count_items(written)) + 5'(count_items(next_items));
  assign q_hold = (lag_items > 5'(LAG_LIMIT)) | tail_over;

endmodule

module run_labeler
  import skate_spa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        field_start,
  input  logic        q_valid,
  input  logic        q_empty,
  input  logic        front_valid,
  input  logic [11:0] front_x,
  input  segment_t    q_entry,
  output logic        q_ready,
  output logic        op_valid,
  output logic [1:0]  op_kind,
  output logic [8:0]  op_label,
  output logic        op_last,
  output logic [8:0]  op_root,
  output logic [9:0]  op_pad,
  output logic [12:0] op_area,
  input  logic        blob_ready,
  input  logic        blob_idle,
  output logic        overflow_flag,
  output logic        line_overflow_flag,
  output logic        label_overflow_flag,
  output logic        labeler_done
);

  localparam logic [1:0] OP_NEW = 2'd0;
  localparam logic [1:0] OP_START = 2'd1;
  localparam logic [1:0] OP_MERGE = 2'd2;
  localparam logic [1:0] OP_END = 2'd3;

  localparam logic [1:0] ST_STEP = 2'd0;
  localparam logic [1:0] ST_WAIT = 2'd1;
  localparam logic [1:0] ST_CHECK = 2'd2;

  localparam logic [511:0] LABEL_MASK = {1'b0, {511{1'b1}}};

  function automatic logic [2:0] first_one8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // unit clock
  logic       unit_request;
  logic [2:0] unit_hold;
  logic       unit_enable;
  logic       unit_clk;

  // input buffer

  logic [1:0]  in_count;
  logic        in_head;
  logic        in_tail;
  logic        in_push;
  logic        in_pop;
  logic        in_mark [2];
  logic        in_part [2];
  logic        in_field_end [2];
  logic [11:0] in_xs [2];
  logic [11:0] in_xe [2];
  logic [9:0]  in_pad [2];
  logic        in_cont [2];

  assign q_ready = ~in_count[1];
  assign in_push = q_valid & q_ready;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= 2'd0;
      in_head <= 1'b0;
      in_tail <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        in_mark[i] <= 1'b0;
        in_part[i] <= 1'b0;
        in_field_end[i] <= 1'b0;
        in_xs[i] <= 12'd0;
        in_xe[i] <= 12'd0;
        in_pad[i] <= 10'd0;
        in_cont[i] <= 1'b0;
      end
    end else begin
      if (in_push) begin
        in_mark[in_tail] <= q_entry.kind[0];
        in_part[in_tail] <= q_entry.kind == KIND_PART;
        in_field_end[in_tail] <= q_entry.kind[1];
        in_xs[in_tail] <= q_entry.xs;
        in_xe[in_tail] <= q_entry.xe;
        in_pad[in_tail] <= q_entry.pad;
        in_cont[in_tail] <= q_entry.cont;
        in_tail <= ~in_tail;
      end
      if (in_pop) begin
        in_head <= ~in_head;
      end
      in_count <= in_count + 2'(in_push) - 2'(in_pop);
    end
  end

  logic        head_valid;
  logic        head_mark;
  logic        seg_part;
  logic        head_field_end;
  logic [11:0] seg_xs;
  logic [11:0] seg_xe;
  logic [9:0]  seg_pad;
  logic        seg_cont;
  logic [12:0] seg_area;

  assign head_valid = in_count != 2'd0;
  assign head_mark = in_mark[in_head];
  assign seg_part = in_part[in_head];
  assign head_field_end = in_field_end[in_head];
  assign seg_xs = in_xs[in_head];
  assign seg_xe = in_xe[in_head];
  assign seg_pad = in_pad[in_head];
  assign seg_cont = in_cont[in_head];
  assign seg_area = {1'b0, seg_xe} - {1'b0, seg_xs} + 13'd1;

  // parent table word: rank above the 9-bit parent
  // Label recycling lets a root keep its rank after the labels under it are freed, so ranks reach 16 in a
  // field and a 4-bit rank wrapped. Five bits hold the highest rank a field allows.
  localparam int RANK_BITS = 5;
  localparam int WORD_BITS = 9 + RANK_BITS;

  // segment state

  logic [1:0]  state;
  logic        have_result;
  logic [8:0]  result;
  logic [RANK_BITS-1:0] result_rank;
  logic        dirty;
  logic        cont_done;
  logic        list_done;
  logic [8:0]  walk_label;
  logic [WORD_BITS-1:0] walk_word;
  logic [8:0]  cur_root;
  logic [RANK_BITS-1:0] cur_rank;
  logic [9:0]  cur_count;
  logic [9:0]  prev_count;
  logic [9:0]  runs_left;
  logic [9:0]  run_index;
  logic        buf_sel;
  logic        field_end_seen;

  // run window

  localparam int SLOTS = 8;

  logic [11:0] slot_xs [SLOTS];
  logic [11:0] slot_xe [SLOTS];
  logic [8:0]  slot_label [SLOTS];
  logic [WORD_BITS-1:0] slot_word [SLOTS];
  logic        slot_run_ok [SLOTS];
  logic        slot_word_ok [SLOTS];
  logic [3:0]  issue_count;
  logic [3:0]  parent_count;
  logic [2:0]  parent_index;

  assign parent_index = parent_count[2:0];

  logic        run0_present;
  logic        run1_present;
  logic        run0_ready;
  logic        run1_ready;
  logic [11:0] run0_xs;
  logic [11:0] run0_xe;
  logic [8:0]  run0_label;
  logic [8:0]  run0_parent;
  logic [RANK_BITS-1:0] run0_rank;
  logic [11:0] run1_xs;
  logic        run0_before;
  logic        run0_after;
  logic        run0_ends;
  logic        run0_covers;
  logic        run1_after;
  logic        tail_clear;

  assign run0_present = runs_left != 10'd0;
  assign run1_present = runs_left[9:1] != 9'd0;
  assign run0_ready = slot_run_ok[0] & slot_word_ok[0];
  assign run1_ready = slot_run_ok[1] & slot_word_ok[1];
  assign run0_xs = slot_xs[0];
  assign run0_xe = slot_xe[0];
  assign run0_label = slot_label[0];
  assign run0_parent = slot_word[0][8:0];
  assign run0_rank = slot_word[0][WORD_BITS-1:9];
  assign run1_xs = slot_xs[1];
  assign run0_before = run0_xe < seg_xs;
  assign run0_after = run0_xs > seg_xe;
  assign run0_ends = run0_xe <= seg_xe;
  assign run0_covers = run0_xe >= seg_xe;
  assign run1_after = run1_xs > seg_xe;
  assign tail_clear = run0_covers | ~run1_present | (run1_ready & run1_after);

  // label supply

  logic [511:0] free_vec;
  logic [511:0] inuse_vec;
  logic [511:0] free_after_line;
  logic [63:0]  group_free;
  logic [63:0]  group_pend;
  logic         group_valid;
  logic [5:0]   group_index;
  logic [7:0]   group_bits;
  logic         cand_valid;
  logic [8:0]   cand_label;
  logic         spare_valid;
  logic [8:0]   spare_label;
  logic         exhausted;

  assign free_after_line = (free_vec | ~inuse_vec) & LABEL_MASK;
  assign exhausted = ~cand_valid & ~group_valid & (group_pend == 64'd0);

  always_comb begin
    for (int g = 0; g < 64; g++) begin
      group_free[g] = free_after_line[g * 8 +: 8] != 8'd0;
    end
  end

  // parent reads in flight

  logic        read_pending [3];
  logic [2:0]  read_slot [3];
  logic        track_valid [3];
  logic        track_chain [3];
  logic [2:0]  track_slot [3];
  logic [8:0]  track_addr [3];
  logic        track_hit [3];
  logic [WORD_BITS-1:0] track_word [3];
  logic [WORD_BITS-1:0] track_value;

  // main step

  logic        cont_take;
  logic        eff_have;
  logic [8:0]  eff_result;
  logic [RANK_BITS-1:0] eff_rank;
  logic        scan;
  logic        x_valid;
  logic        x_excluded;
  logic        x_walk;
  logic [8:0]  x_root;
  logic [RANK_BITS-1:0] x_rank;
  logic        x_repeat;
  logic        x_first;
  logic        x_union;
  logic        x_take;
  logic        skip;
  logic        idle_skip;
  logic        none_left;
  logic        complete;
  logic        finish_want;
  logic        fin_have;
  logic [8:0]  fin_root;
  logic [RANK_BITS-1:0] fin_rank;
  logic        finish;
  logic        part_done;
  logic        go;
  logic        seg_active;
  logic        eol;
  logic        restart;
  logic        alloc;
  logic        keep;
  logic [8:0]  final_root;
  logic [RANK_BITS-1:0] final_rank;
  logic        overflow_set;
  logic        line_overflow_set;
  logic        label_overflow_set;
  logic        mark_en;
  logic [8:0]  mark_label;
  logic        par_wr_en;
  logic [8:0]  par_wr_addr;
  logic [WORD_BITS-1:0] par_wr_word;
  logic        chain_rd;
  logic [8:0]  chain_addr;
  logic        run_pop;
  logic        chain_found;
  logic        op_valid_next;
  logic [1:0]  op_kind_next;
  logic [8:0]  op_label_next;

  assign seg_active = head_valid & ~head_mark;
  assign eol = head_valid & head_mark & (state == ST_STEP);
  assign restart = field_start | eol;
  assign scan = seg_active & (state == ST_STEP) & ~list_done;
  assign chain_found = walk_word[8:0] == walk_label;

  assign cont_take = scan & seg_cont & ~cont_done & (cur_root != OVERFLOW_LABEL);
  assign eff_have = have_result | cont_take;
  assign eff_result = cont_take ? cur_root : result;
  assign eff_rank = cont_take ? cur_rank : result_rank;

  always_comb begin
    x_valid = 1'b0;
    x_excluded = 1'b0;
    x_walk = 1'b0;
    x_root = run0_label;
    x_rank = run0_rank;
    if (seg_active && state == ST_CHECK) begin
      x_valid = chain_found;
      x_root = walk_label;
      x_rank = walk_word[WORD_BITS-1:9];
    end else if (scan && run0_present && run0_ready && !run0_before && !run0_after) begin
      if (run0_label == OVERFLOW_LABEL) begin
        x_excluded = 1'b1;
      end else if (run0_parent == run0_label) begin
        x_valid = 1'b1;
      end else if (have_result && run0_parent == result) begin
        // a run taken again after its root joined this segment's blob needs no walk
        x_valid = 1'b1;
        x_root = result;
        x_rank = result_rank;
      end else begin
        x_walk = 1'b1;
      end
    end
  end

  assign x_repeat = eff_have & (x_root == eff_result);
  assign x_first = x_valid & ~eff_have;
  assign x_union = x_valid & eff_have & ~x_repeat;
  // a union behind the continued blob waits a cycle, so one blob operation issues at a time
  assign x_take = (x_valid & ~(x_union & cont_take)) | x_excluded;
  assign skip = scan & run0_present & run0_ready & run0_before;

  // with nothing queued, a run that ends below the cut line overlaps no segment still to come
  assign idle_skip = ~head_valid & ~restart & (state == ST_STEP) & q_empty & front_valid & run0_present &
                     run0_ready & (run0_xe < front_x);
  assign none_left = scan & (~run0_present | (run0_ready & run0_after));
  assign complete = (seg_active & list_done & (state == ST_STEP)) | none_left | (x_take & tail_clear);
  // a part of an open segment ends without a finish and leaves the segment's state to the next part
  assign finish_want = complete & ~(x_take & x_union) & ~seg_part;
  assign part_done = complete & seg_part;

  assign fin_have = eff_have | (x_take & x_first);
  assign fin_root = (x_take & x_first) ? x_root : eff_result;
  assign fin_rank = (x_take & x_first) ? x_rank : eff_rank;
  assign finish = finish_want & (fin_have | cand_valid | exhausted);

  always_comb begin
    op_valid_next = 1'b1;
    op_kind_next = OP_END;
    op_label_next = x_root;
    if (cont_take) begin
      op_kind_next = OP_START;
      op_label_next = cur_root;
    end else if (x_take && x_valid && !x_repeat) begin
      op_kind_next = x_first ? OP_START : OP_MERGE;
    end else if (finish && fin_have) begin
      op_kind_next = OP_END;
    end else if (finish && cand_valid) begin
      op_kind_next = OP_NEW;
      op_label_next = cand_label;
    end else begin
      op_valid_next = 1'b0;
    end
  end

  // the blob table's ready is registered, so every step waits on it whether or not it issues
  assign go = blob_ready;

  assign alloc = go & finish & ~fin_have & cand_valid;
  assign final_root = fin_have ? fin_root : (cand_valid ? cand_label : OVERFLOW_LABEL);
  assign final_rank = fin_have ? fin_rank : '0;
  assign keep = go & finish & (cur_count != 10'd512);
  assign overflow_set = go & finish & ((~fin_have & ~cand_valid) | (cur_count == 10'd512));
  assign line_overflow_set = go & finish & (cur_count == 10'd512);
  assign label_overflow_set = go & finish & ~fin_have & ~cand_valid;
  assign run_pop = go & (skip | idle_skip | (x_take & run0_ends));
  assign in_pop = eol | (go & (finish | part_done));
  assign chain_rd = go & (x_walk | (seg_active & (state == ST_CHECK) & ~chain_found));
  assign chain_addr = (state == ST_CHECK) ? walk_word[8:0] : run0_parent;

  // parent table writes: one union, one allocation or one rank update per cycle
  always_comb begin
    par_wr_en = 1'b0;
    par_wr_addr = x_root;
    par_wr_word = {x_rank, eff_result};
    mark_en = 1'b0;
    mark_label = x_root;
    if (go && x_take && x_union) begin
      par_wr_en = 1'b1;
      mark_en = 1'b1;
      if (eff_rank < x_rank) begin
        par_wr_addr = eff_result;
        par_wr_word = {eff_rank, x_root};
        mark_label = eff_result;
      end
    end else if (go && finish) begin
      par_wr_en = alloc | (fin_have & dirty);
      par_wr_addr = final_root;
      par_wr_word = {final_rank, final_root};
      // a root that an unkept segment's union made is still reached from this line's runs
      mark_en = keep | fin_have;
      mark_label = final_root;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_STEP;
      have_result <= 1'b0;
      result <= 9'd0;
      result_rank <= '0;
      dirty <= 1'b0;
      cont_done <= 1'b0;
      list_done <= 1'b0;
      walk_label <= 9'd0;
      walk_word <= '0;
    end else if (field_start) begin
      state <= ST_STEP;
      have_result <= 1'b0;
      dirty <= 1'b0;
      cont_done <= 1'b0;
      list_done <= 1'b0;
    end else if (go && finish) begin
      state <= ST_STEP;
      have_result <= 1'b0;
      dirty <= 1'b0;
      cont_done <= 1'b0;
      list_done <= 1'b0;
    end else begin
      if (go && cont_take) begin
        have_result <= 1'b1;
        result <= cur_root;
        result_rank <= cur_rank;
        cont_done <= 1'b1;
      end
      if (go && x_take && x_first) begin
        have_result <= 1'b1;
        result <= x_root;
        result_rank <= x_rank;
      end
      if (go && x_take && x_union) begin
        if (eff_rank < x_rank) begin
          result <= x_root;
          result_rank <= x_rank;
          dirty <= 1'b0;
        end else if (eff_rank == x_rank) begin
          result_rank <= eff_rank + RANK_BITS'(1);
          dirty <= 1'b1;
        end
      end
      if (go && part_done) begin
        list_done <= 1'b0;
      end else if (go && complete) begin
        list_done <= 1'b1;
      end
      if (chain_rd) begin
        state <= ST_WAIT;
        walk_label <= chain_addr;
      end else if (go && state == ST_CHECK && x_valid) begin
        state <= ST_STEP;
      end else if (state == ST_WAIT && track_valid[2] && track_chain[2]) begin
        state <= ST_CHECK;
        walk_word <= track_value;
      end
    end
  end

  // line and field bookkeeping

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_root <= OVERFLOW_LABEL;
      cur_rank <= '0;
      cur_count <= 10'd0;
      prev_count <= 10'd0;
      runs_left <= 10'd0;
      buf_sel <= 1'b0;
      field_end_seen <= 1'b0;
      labeler_done <= 1'b0;
    end else if (field_start) begin
      cur_root <= OVERFLOW_LABEL;
      cur_count <= 10'd0;
      prev_count <= 10'd0;
      runs_left <= 10'd0;
      field_end_seen <= 1'b0;
      labeler_done <= 1'b0;
    end else begin
      if (eol) begin
        cur_root <= OVERFLOW_LABEL;
        cur_count <= 10'd0;
        prev_count <= cur_count;
        runs_left <= cur_count;
        buf_sel <= ~buf_sel;
        field_end_seen <= head_field_end;
      end else begin
        if (go && finish) begin
          cur_root <= final_root;
          cur_rank <= final_rank;
        end
        if (keep) begin
          cur_count <= cur_count + 10'd1;
        end
        if (run_pop) begin
          runs_left <= runs_left - 10'd1;
        end
      end
      labeler_done <= field_end_seen & blob_idle & ~op_valid;
    end
  end

  // overflow flag and its two causes
  // The summary's bit 1 and its causes, bits 4 and 5, share clk, so the flag equals the OR of the causes in
  // every cycle. Each is set by a finishing segment and cleared at a field start and by the core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flag <= 1'b0;
      line_overflow_flag <= 1'b0;
      label_overflow_flag <= 1'b0;
    end else if (field_start) begin
      overflow_flag <= 1'b0;
      line_overflow_flag <= 1'b0;
      label_overflow_flag <= 1'b0;
    end else begin
      if (overflow_set) begin
        overflow_flag <= 1'b1;
      end
      if (line_overflow_set) begin
        line_overflow_flag <= 1'b1;
      end
      if (label_overflow_set) begin
        label_overflow_flag <= 1'b1;
      end
    end
  end

  // blob operation register

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_kind <= OP_NEW;
      op_label <= 9'd0;
      op_last <= 1'b0;
      op_root <= 9'd0;
      op_pad <= 10'd0;
      op_area <= 13'd0;
    end else begin
      op_valid <= go & op_valid_next & ~field_start;
      op_kind <= op_kind_next;
      op_label <= op_label_next;
      op_last <= finish;
      op_root <= final_root;
      op_pad <= seg_pad;
      op_area <= seg_area;
    end
  end

  // label supply registers

  logic       cand_fill;
  logic [8:0] fill_label;
  logic [2:0] group_bit;
  logic [7:0] group_rest;
  logic       group_room;
  logic       group_load;
  logic [2:0] pend_high;
  logic [7:0] pend_any;
  logic [7:0] pend_row;
  logic [5:0] pend_index;

  // a second candidate keeps the fill independent of this cycle's allocation
  assign cand_fill = group_valid & ~spare_valid;
  assign group_bit = first_one8(group_bits);
  assign group_rest = group_bits & ~(8'd1 << group_bit);
  assign fill_label = {group_index, group_bit};
  assign group_room = ~group_valid | (cand_fill & (group_rest == 8'd0));
  assign group_load = group_room & (group_pend != 64'd0);

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      pend_any[r] = group_pend[r * 8 +: 8] != 8'd0;
    end
  end

  assign pend_high = first_one8(pend_any);
  assign pend_row = group_pend[pend_high * 8 +: 8];
  assign pend_index = {pend_high, first_one8(pend_row)};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_pend <= 64'd0;
      group_valid <= 1'b0;
      group_index <= 6'd0;
      group_bits <= 8'd0;
      cand_valid <= 1'b0;
      cand_label <= 9'd0;
      spare_valid <= 1'b0;
      spare_label <= 9'd0;
    end else if (field_start) begin
      group_pend <= {64{1'b1}};
      group_valid <= 1'b0;
      cand_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (eol) begin
      group_pend <= group_free;
      group_valid <= 1'b0;
      cand_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (alloc && spare_valid) begin
        cand_label <= spare_label;
        spare_valid <= 1'b0;
      end else if (alloc) begin
        cand_valid <= cand_fill;
        cand_label <= fill_label;
      end else if (cand_fill && !cand_valid) begin
        cand_valid <= 1'b1;
        cand_label <= fill_label;
      end else if (cand_fill) begin
        spare_valid <= 1'b1;
        spare_label <= fill_label;
      end
      if (group_load) begin
        group_valid <= 1'b1;
        group_index <= pend_index;
        group_bits <= free_vec[pend_index * 8 +: 8];
        group_pend[pend_index] <= 1'b0;
      end else if (cand_fill) begin
        group_valid <= group_rest != 8'd0;
        group_bits <= group_rest;
      end
    end
  end

  // free and in-use label banks, 32 labels a bank
  // A bank's clock runs only in a cycle that can change it: a field start, a line end, or a step whose
  // possible labels fall in the bank. The possible labels are all held in registers, so the enables
  // are early.
  localparam int BANKS = 16;

  logic [31:0]      free_bank [BANKS];
  logic [31:0]      inuse_bank [BANKS];
  logic [BANKS-1:0] free_enable;
  logic [BANKS-1:0] inuse_enable;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      free_vec[b * 32 +: 32] = free_bank[b];
      inuse_vec[b * 32 +: 32] = inuse_bank[b];
      free_enable[b] = restart | (go & cand_valid & (cand_label[8:5] == 4'(b)));
      inuse_enable[b] = restart | (go & ((slot_label[0][8:5] == 4'(b)) | (walk_label[8:5] == 4'(b)) |
                                         (cur_root[8:5] == 4'(b)) | (result[8:5] == 4'(b)) |
                                         (cand_label[8:5] == 4'(b)) | (OVERFLOW_LABEL[8:5] == 4'(b))));
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic free_clk;
    logic inuse_clk;

    clock_gate u_free_gate (
      .clk         (clk),
      .enable      (free_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (free_clk)
    );

    clock_gate u_inuse_gate (
      .clk         (clk),
      .enable      (inuse_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (inuse_clk)
    );

    always_ff @(posedge free_clk or negedge rst_n) begin
      if (!rst_n) begin
        free_bank[b] <= LABEL_MASK[b * 32 +: 32];
      end else if (field_start) begin
        free_bank[b] <= LABEL_MASK[b * 32 +: 32];
      end else if (eol) begin
        free_bank[b] <= free_after_line[b * 32 +: 32];
      end else if (alloc && cand_label[8:5] == 4'(b)) begin
        free_bank[b][cand_label[4:0]] <= 1'b0;
      end
    end

    always_ff @(posedge inuse_clk or negedge rst_n) begin
      if (!rst_n) begin
        inuse_bank[b] <= 32'd0;
      end else if (field_start || eol) begin
        inuse_bank[b] <= 32'd0;
      end else if (mark_en && mark_label[8:5] == 4'(b)) begin
        inuse_bank[b][mark_label[4:0]] <= 1'b1;
      end
    end
  end

  // run-line buffers

  logic        run_read;
  logic [63:0] run_a_data;
  logic [63:0] run_b_data;
  logic [63:0] prev_data;
  logic [63:0] keep_data;

  assign run_read = ~restart & (run_index != prev_count) & (issue_count != 4'd8);
  assign prev_data = buf_sel ? run_a_data : run_b_data;
  assign keep_data = {31'd0, final_root, seg_xe, seg_xs};

  sram_1p_512x64 u_run_a (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request_enable (unit_enable),
    .en        (buf_sel ? run_read : keep),
    .we        (~buf_sel),
    .addr      (buf_sel ? run_index[8:0] : cur_count[8:0]),
    .wr_data   (keep_data),
    .rd_data   (run_a_data)
  );

  sram_1p_512x64 u_run_b (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request_enable (unit_enable),
    .en        (buf_sel ? keep : run_read),
    .we        (buf_sel),
    .addr      (buf_sel ? cur_count[8:0] : run_index[8:0]),
    .wr_data   (keep_data),
    .rd_data   (run_b_data)
  );

  // parent reads and their forwarding

  logic [15:0] parent_data;
  logic        prefetch_from_slot;
  logic        prefetch_from_return;
  logic        prefetch_rd;
  logic [8:0]  prefetch_addr;
  logic        parent_rd;
  logic [8:0]  parent_addr;

  assign prefetch_from_slot = (parent_count != issue_count) & slot_run_ok[parent_index];
  assign prefetch_from_return = (parent_count != issue_count) & read_pending[2] & (read_slot[2] == parent_index);
  assign prefetch_addr = prefetch_from_slot ? slot_label[parent_index] : prev_data[32:24];
  assign prefetch_rd = ~restart & ~chain_rd & (prefetch_from_slot | prefetch_from_return);
  assign parent_rd = chain_rd | prefetch_rd;
  assign parent_addr = chain_rd ? chain_addr : prefetch_addr;

  // a write in the cycle of the return is not in the array yet
  assign track_value = (par_wr_en && par_wr_addr == track_addr[2]) ? par_wr_word :
                       (track_hit[2] ? track_word[2] : parent_data[WORD_BITS-1:0]);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        read_pending[i] <= 1'b0;
        read_slot[i] <= 3'd0;
        track_valid[i] <= 1'b0;
        track_chain[i] <= 1'b0;
        track_slot[i] <= 3'd0;
        track_addr[i] <= 9'd0;
        track_hit[i] <= 1'b0;
        track_word[i] <= '0;
      end
    end else begin
      read_pending[0] <= run_read;
      read_slot[0] <= issue_count[2:0] - 3'(run_pop);
      track_valid[0] <= parent_rd;
      track_chain[0] <= chain_rd;
      track_slot[0] <= parent_index - 3'(run_pop);
      track_addr[0] <= parent_addr;
      track_hit[0] <= par_wr_en & (par_wr_addr == parent_addr);
      track_word[0] <= par_wr_word;
      for (int i = 1; i < 3; i++) begin
        read_pending[i] <= read_pending[i - 1] & ~restart;
        read_slot[i] <= read_slot[i - 1] - 3'(run_pop);
        track_valid[i] <= track_valid[i - 1] & ~restart;
        track_chain[i] <= track_chain[i - 1];
        track_slot[i] <= track_slot[i - 1] - 3'(run_pop);
        track_addr[i] <= track_addr[i - 1];
        track_hit[i] <= track_hit[i - 1] | (par_wr_en & (par_wr_addr == track_addr[i - 1]));
        track_word[i] <= (par_wr_en && par_wr_addr == track_addr[i - 1]) ? par_wr_word : track_word[i - 1];
      end
    end
  end

  sram_2p_512x16 u_parent (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request_enable (unit_enable),
    .rd_en     (parent_rd),
    .rd_addr   (parent_addr),
    .rd_data   (parent_data),
    .wr_en     (par_wr_en),
    .wr_addr   (par_wr_addr),
    .wr_data   ({{(16 - WORD_BITS){1'b0}}, par_wr_word})
  );

  // run window registers, shifted on every pop so the oldest run is always slot 0

  logic [2:0]  run_target;
  logic [2:0]  word_target;
  logic        word_hit [SLOTS];

  assign run_target = read_slot[2] - 3'(run_pop);
  assign word_target = track_slot[2] - 3'(run_pop);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      word_hit[i] = par_wr_en & slot_run_ok[i] & (slot_label[i] == par_wr_addr);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= 4'd0;
      parent_count <= 4'd0;
      run_index <= 10'd0;
    end else if (restart) begin
      issue_count <= 4'd0;
      parent_count <= 4'd0;
      run_index <= 10'd0;
    end else begin
      issue_count <= issue_count + 4'(run_read) - 4'(run_pop);
      parent_count <= parent_count + 4'(prefetch_rd) - 4'(run_pop);
      if (run_read) begin
        run_index <= run_index + 10'd1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_xs[i] <= 12'd0;
        slot_xe[i] <= 12'd0;
        slot_label[i] <= 9'd0;
        slot_run_ok[i] <= 1'b0;
        slot_word_ok[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (restart || (run_pop && i == SLOTS - 1)) begin
          slot_run_ok[i] <= 1'b0;
          slot_word_ok[i] <= 1'b0;
        end else begin
          if (run_pop) begin
            slot_xs[i] <= slot_xs[(i + 1) % SLOTS];
            slot_xe[i] <= slot_xe[(i + 1) % SLOTS];
            slot_label[i] <= slot_label[(i + 1) % SLOTS];
            slot_run_ok[i] <= slot_run_ok[(i + 1) % SLOTS];
            slot_word_ok[i] <= slot_word_ok[(i + 1) % SLOTS];
          end
          if (read_pending[2] && run_target == 3'(i)) begin
            slot_xs[i] <= prev_data[11:0];
            slot_xe[i] <= prev_data[23:12];
            slot_label[i] <= prev_data[32:24];
            slot_run_ok[i] <= 1'b1;
          end
          if (track_valid[2] && !track_chain[2] && word_target == 3'(i)) begin
            slot_word_ok[i] <= 1'b1;
          end
        end
      end
    end
  end

  // the parent words are on the labeler's slowest paths, so they keep the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_word[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (!(restart || (run_pop && i == SLOTS - 1))) begin
          if (run_pop) begin
            slot_word[i] <= word_hit[(i + 1) % SLOTS] ? par_wr_word : slot_word[(i + 1) % SLOTS];
          end else if (word_hit[i]) begin
            slot_word[i] <= par_wr_word;
          end
          if (track_valid[2] && !track_chain[2] && word_target == 3'(i)) begin
            slot_word[i] <= track_value;
          end
        end
      end
    end
  end

  // labeler clock
  // The clock runs while a segment, a run read, a parent read or a label fill is in progress, and for
  // four cycles after, because the read tracking and the blob operation registers load every cycle from
  // registers that have just settled. It also runs for four cycles after a reset, since the operation
  // registers then leave their reset values. The done flag follows the blob table's idle, so its change
  // opens the clock too.
  assign unit_request = field_start | q_valid | (in_count != 2'd0) | (state != ST_STEP) | run_read | idle_skip |
                        (parent_count != issue_count) |
                        read_pending[0] | read_pending[1] | read_pending[2] |
                        track_valid[0] | track_valid[1] | track_valid[2] |
                        (group_valid & ~spare_valid) | ((group_pend != 64'd0) & ~(group_valid & spare_valid)) |
                        op_valid | (labeler_done ^ (field_end_seen & blob_idle & ~op_valid));
  assign unit_enable = unit_request | (unit_hold != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_hold <= 3'd4;
    end else if (unit_request) begin
      unit_hold <= 3'd4;
    end else if (unit_hold != 3'd0) begin
      unit_hold <= unit_hold - 3'd1;
    end
  end

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

endmodule

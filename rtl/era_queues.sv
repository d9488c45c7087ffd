module era_queues #(
  parameter int CHANNELS = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             core_busy,

  input  logic             run,
  input  logic [2:0]       burst_max_rows,
  input  logic [3:0]       pool_guarantee,
  input  logic [4:0]       pool_reserve,
  input  logic [63:0]      ch_enable,
  input  logic [63:0][8:0] ch_share,

  input  logic             cfg_rd,
  input  logic [15:0]      cfg_addr,
  output logic [31:0]      cfg_rdata,

  input  logic             alloc_valid,
  input  logic [5:0]       alloc_channel,
  output logic [7:0]       alloc_row,
  output logic             alloc_ok,
  output logic [63:0]      row_allowed,
  output logic [63:0]      ing_afull,
  input  logic             commit_valid,
  input  logic [5:0]       commit_channel,
  input  logic [1:0]       commit_halves,
  input  logic             commit_eop,

  input  logic             write_slot,

  input  logic             bq_valid,
  input  logic [5:0]       bq_channel,
  output logic             bq_pop,
  output logic             burst_done,
  output logic [5:0]       burst_done_channel,
  output logic [63:0]      has_data,

  output logic             rd_valid,
  output logic [7:0]       rd_row,
  output logic [5:0]       rd_channel,
  output logic [3:0]       rd_tag,
  output logic             rd_first,
  output logic             rd_last,
  output logic [1:0]       rd_half,

  input  logic             read_room,
  input  logic             retire_valid,
  input  logic             retire_sent,
  input  logic             cancel_valid,
  input  logic [5:0]       cancel_channel,
  input  logic [3:0]       cancel_tag,

  input  logic [63:0]      credit_ok,
  input  logic [63:0]      xon,
  output logic             charge_valid,
  output logic [5:0]       charge_channel,
  output logic [9:0]       charge_bytes,
  output logic             refund_valid,
  output logic [5:0]       refund_channel,
  output logic [11:0]      refund_bytes
);

  localparam int ROWS = 256;
  localparam int TAGS = 16;
  localparam int FREE_DEPTH = 8;
  localparam int BINS = 15;
  // above 48 channels a row may not start after a single cycle of ing_afull,
  // which leaves two rows on their way instead of three
  localparam bit SHORT_LOOP = CHANNELS > 48;
  localparam int ALLOWANCE = SHORT_LOOP ? 2 : 3;

  localparam logic [1:0] OWN_IDLE = 2'd0;
  localparam logic [1:0] OWN_READING = 2'd1;
  localparam logic [1:0] OWN_ENDED = 2'd2;

  logic [7:0]  next_row_q [ROWS];
  logic [7:0]  pool_head_q;
  logic [7:0]  pool_tail_q;
  logic [8:0]  pool_free_q;
  logic        pool_nonempty_q;
  logic [8:0]  pool_free_next;
  logic        do_alloc;
  logic        do_free;
  logic        push_link;
  logic        alloc_link;
  logic [7:0]  alloc_link_row;
  logic        link_valid_q;
  logic [7:0]  link_row_q;
  logic [7:0]  link_next_q;
  logic [4:0]  alloc_held;
  logic [4:0]  free_held;
  logic        same_channel;

  // arrays read by a channel number have all 64 entries
  logic [7:0]  tail_q [64];
  logic        open_q [64];
  logic        half_open_q [64];
  logic [8:0]  held_q [64];
  logic [8:0]  held_next [CHANNELS];
  logic        afull_next [CHANNELS];
  logic [4:0]  held_small [64];

  logic [7:0]  park_row_q [64];
  logic        park_half_q [64];
  logic        park_valid_q [64];
  logic        park_eop0_q [64];
  logic        park_eop1_q [64];
  logic [9:0]  unread_q [64];
  logic [9:0]  unread_next [CHANNELS];
  logic        unread_one [64];
  logic        unread_two [64];
  logic        unread_three [64];

  logic        row_eop0_q [ROWS];
  logic        row_eop1_q [ROWS];

  logic        commit_open;
  logic        commit_second;
  logic        commit_single;
  logic [7:0]  commit_row;
  logic        commit_set0;
  logic [1:0]  commit_units;
  logic        cq_valid_q;
  logic [5:0]  cq_channel_q;
  logic [7:0]  cq_row_q;
  logic [1:0]  cq_units_q;
  logic        cq_set0_q;
  logic        cq_set1_q;
  logic        cq_on_parked;

  logic        acct_alloc_q;
  logic [4:0]  acct_alloc_held_q;
  logic        acct_free_q;
  logic [4:0]  acct_free_held_q;
  logic [6:0]  bin_q [BINS];
  logic [6:0]  bin_next [BINS];
  logic [6:0]  bin_read [16];
  logic [3:0]  guarantee_q;
  logic [4:0]  level_q;
  logic [4:0]  level_next;
  logic        step_up;
  logic        step_down;
  logic signed [10:0] unreserved_q;
  logic signed [10:0] unreserved_next;
  logic        pool_low_q;
  logic [63:0] afull_q;
  logic [CHANNELS-1:0] afull_d1_q;
  logic [CHANNELS-1:0] afull_d2_q;
  logic [CHANNELS-1:0] afull_d3_q;
  logic [CHANNELS-1:0] afull_d4_q;
  logic [63:0] row_allowed_q;
  logic [63:0] has_data_q;

  logic [1:0]  own_state_q;
  logic [5:0]  own_channel_q;
  logic [4:0]  own_tag_q;
  logic [3:0]  own_halves_q;
  logic [3:0]  own_units_q;
  logic [3:0]  own_max_q;
  logic [7:0]  cur_row_q;
  logic        cur_half_q;
  logic        cur_valid_q;
  logic        cur_resolve_q;
  logic        rq_valid_q;
  logic [5:0]  rq_channel_q;
  logic [1:0]  rq_units_q;

  logic        read_slot;
  logic        own_reading;
  logic        own_ended;
  logic        own_cancel;
  logic        bq_ok;
  logic        own_eligible;
  logic        case_continue;
  logic        case_pop;
  logic        case_next;
  logic        new_burst;
  logic        resources;
  logic        go;
  logic        release_own;
  logic        use_work;
  logic        cur_eop0;
  logic        cur_eop1;
  logic [7:0]  cur_next;
  logic        wb_valid_q;
  logic [5:0]  wb_channel_q;
  logic [7:0]  wb_row_q;
  logic        wb_half_q;
  logic        wb_head_q;
  logic        wb_eop0_q;
  logic        wb_eop1_q;
  logic        wb_eop0;
  logic        wb_eop1;
  logic [7:0]  head_row;
  logic        head_half;
  logic        head_eop0;
  logic        head_eop1;
  logic        head_one;
  logic        head_two;
  logic        head_three;
  logic [5:0]  head_channel;
  logic [3:0]  burst_left;
  logic [3:0]  burst_start_max;
  logic [3:0]  read_halves;
  logic [1:0]  read_units;
  logic [1:0]  read_mask;
  logic        packet_end;
  logic        consumed;
  logic        more;
  logic        last;
  logic [3:0]  total_halves;
  logic [3:0]  total_units;
  logic        alloc_for_own;
  logic        linked;

  logic [5:0]  tag_channel_q [TAGS];
  logic [7:0]  tag_row_q [TAGS];
  logic        tag_half_q [TAGS];
  logic [3:0]  tag_units_q [TAGS];
  logic [3:0]  tag_charged_q [TAGS];
  logic        tag_sent_q [TAGS];
  logic        tag_cancelled_q [TAGS];
  logic [4:0]  tag_alloc_q;
  logic [4:0]  tag_retire_q;
  logic [4:0]  tags_live;
  logic [4:0]  tags_held;
  logic        tag_space;
  logic [TAGS-1:0] tag_live;
  logic [3:0]  retire_tag;
  logic        count_valid_q;
  logic [3:0]  count_tag_q;
  logic [3:0]  count_units_q;
  logic [3:0]  count_charged_q;

  logic [7:0]  wait_row_q [FREE_DEPTH];
  logic [4:0]  wait_seq_q [FREE_DEPTH];
  logic [2:0]  wait_rd_q;
  logic [2:0]  wait_wr_q;
  logic [3:0]  wait_count_q;
  logic        wait_push;
  logic [7:0]  push_row_q;
  logic [4:0]  push_seq_q;
  logic        wait_pop;
  logic        wait_drop;
  logic        wait_free;
  logic [3:0]  wait_tag;
  logic        free_valid_q;
  logic [7:0]  free_row_q;
  logic [5:0]  free_channel_q;

  logic [TAGS-1:0] cancel_mask;
  logic        cx_valid_q;
  logic [5:0]  cx_channel_q;
  logic [TAGS-1:0] cx_mask_q;
  logic [3:0]  cx_tag_q;
  logic [7:0]  cx_units;
  logic        rs_valid_q;
  logic [5:0]  rs_channel_q;
  logic [7:0]  rs_row_q;
  logic        rs_half_q;
  logic [7:0]  rs_units_q;
  logic [9:0]  rs_unread;
  logic        rs_eop0;
  logic        rs_eop1;

  logic        refund_valid_q;
  logic [5:0]  refund_channel_q;
  logic [11:0] refund_bytes_q;
  logic [31:0] cfg_rdata_q;

  // free pool
  assign alloc_ok = pool_nonempty_q;
  assign alloc_row = pool_head_q;
  assign do_alloc = alloc_valid & pool_nonempty_q;
  assign do_free = free_valid_q;

  assign alloc_held = held_small[alloc_channel];
  assign free_held = held_small[free_channel_q];
  assign same_channel = do_alloc & do_free & (alloc_channel == free_channel_q);

  // never link behind a tail that has gone back to the pool; the link is
  // written a cycle later, and the successor lookup below sees it early
  assign alloc_link = do_alloc & (same_channel ? alloc_held > 5'd1 : alloc_held != 5'd0);
  assign alloc_link_row = tail_q[alloc_channel];
  assign push_link = do_free & (pool_free_q != 9'd0);
  assign pool_free_next = pool_free_q - 9'(do_alloc) + 9'(do_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= alloc_link;
    end
  end

  always_ff @(posedge clk) begin
    if (do_alloc) begin
      link_row_q <= alloc_link_row;
      link_next_q <= pool_head_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_head_q <= 8'd0;
      pool_tail_q <= 8'd255;
      pool_free_q <= 9'd256;
      pool_nonempty_q <= 1'b1;
    end else begin
      if (do_free && (pool_free_q == 9'd0 || (do_alloc && pool_free_q == 9'd1))) begin
        pool_head_q <= free_row_q;
      end else if (do_alloc) begin
        pool_head_q <= next_row_q[pool_head_q];
      end
      if (do_free) begin
        pool_tail_q <= free_row_q;
      end
      pool_free_q <= pool_free_next;
      pool_nonempty_q <= pool_free_next != 9'd0;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic link_hit;
    logic push_hit;

    assign link_hit = link_valid_q & (link_row_q == 8'(r));
    assign push_hit = push_link & (pool_tail_q == 8'(r));

    always_ff @(posedge clk) begin
      if (rst) begin
        next_row_q[r] <= 8'(r + 1);
      end else if (push_hit) begin
        next_row_q[r] <= free_row_q;
      end else if (link_hit) begin
        next_row_q[r] <= link_next_q;
      end
    end

    always_ff @(posedge clk) begin
      if (do_alloc && pool_head_q == 8'(r)) begin
        row_eop0_q[r] <= 1'b0;
        row_eop1_q[r] <= 1'b0;
      end else if (cq_valid_q && cq_row_q == 8'(r)) begin
        row_eop0_q[r] <= row_eop0_q[r] | cq_set0_q;
        row_eop1_q[r] <= row_eop1_q[r] | cq_set1_q;
      end
    end
  end

  // commits, counted in halves; a packet that ends in the first half
  // counts the whole row so that the read position stays row aligned

  assign commit_open = open_q[commit_channel];
  assign commit_second = commit_open & half_open_q[commit_channel];
  assign commit_single = commit_halves == 2'd1;
  assign commit_row = commit_open ? tail_q[commit_channel] : pool_head_q;
  assign commit_set0 = !commit_second & commit_single & commit_eop;
  assign commit_units = (commit_second || (commit_single && !commit_eop)) ? 2'd1 : 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_valid_q <= 1'b0;
    end else begin
      cq_valid_q <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      cq_channel_q <= commit_channel;
      cq_row_q <= commit_row;
      cq_units_q <= commit_units;
      cq_set0_q <= commit_set0;
      cq_set1_q <= commit_eop & !commit_set0;
    end
  end

  assign cq_on_parked = park_row_q[cq_channel_q] == cq_row_q;

  // per-channel state

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic alloc_hit;
    logic commit_hit;
    logic free_hit;
    logic cq_hit;
    logic rq_hit;
    logic restore_hit;
    logic writeback_hit;
    logic write_en;
    logic write_gclk;
    logic read_en;
    logic read_gclk;
    logic [9:0] unread_add;
    logic [9:0] unread_sub;
    logic [9:0] share_margin;
    logic [5:0] guarantee_margin;
    logic       grow;
    logic       shrink;
    logic       share_full;
    logic       guarantee_met;
    logic       commit_ends_row;
    logic [7:0] tail_r;
    logic       open_r;
    logic       half_open_r;
    logic [8:0] held_r;
    logic [7:0] park_row_r;
    logic       park_half_r;
    logic       park_valid_r;
    logic       park_eop0_r;
    logic       park_eop1_r;
    logic [9:0] unread_r;

    assign alloc_hit = do_alloc & (alloc_channel == 6'(c));
    assign commit_hit = commit_valid & (commit_channel == 6'(c));
    assign free_hit = do_free & (free_channel_q == 6'(c));
    assign cq_hit = cq_valid_q & (cq_channel_q == 6'(c));
    assign rq_hit = rq_valid_q & (rq_channel_q == 6'(c));
    assign restore_hit = rs_valid_q & (rs_channel_q == 6'(c));
    assign writeback_hit = wb_valid_q & (wb_channel_q == 6'(c));

    assign tail_q[c] = tail_r;
    assign open_q[c] = open_r;
    assign half_open_q[c] = half_open_r;
    assign held_q[c] = held_r;
    assign park_row_q[c] = park_row_r;
    assign park_half_q[c] = park_half_r;
    assign park_valid_q[c] = park_valid_r;
    assign park_eop0_q[c] = park_eop0_r;
    assign park_eop1_q[c] = park_eop1_r;
    assign unread_q[c] = unread_r;

    assign held_next[c] = held_r + 9'(alloc_hit) - 9'(free_hit);
    assign held_small[c] = (held_r > 9'd19) ? 5'd19 : held_r[4:0];

    // the margins come from registers; the late alloc and free only choose
    assign share_margin = {1'b0, held_r} + 10'(ALLOWANCE) - {1'b0, ch_share[c]};
    assign guarantee_margin = {1'b0, held_small[c]} - {2'd0, guarantee_q};
    assign grow = alloc_hit & !free_hit;
    assign shrink = free_hit & !alloc_hit;
    assign share_full = grow ? (!share_margin[9] | (&share_margin)) : shrink ? (!share_margin[9] & (share_margin != 10'd0)) : !share_margin[9];
    assign guarantee_met = grow ? (!guarantee_margin[5] | (&guarantee_margin)) : shrink ? (!guarantee_margin[5] & (guarantee_margin != 6'd0)) : !guarantee_margin[5];
    assign afull_next[c] = share_full | (guarantee_met & pool_low_q);
    assign unread_one[c] = unread_r != 10'd0;
    assign unread_two[c] = unread_r > 10'd1;
    assign unread_three[c] = unread_r > 10'd2;

    assign commit_ends_row = (open_r & half_open_r) | !commit_single | commit_eop;
    assign write_en = rst | alloc_hit | commit_hit | free_hit;

    era_clock_gate u_write_gate (
      .clk     (clk),
      .en      (write_en),
      .test_en (test_en),
      .gclk    (write_gclk)
    );

    always_ff @(posedge write_gclk) begin
      if (rst) begin
        tail_r <= 8'd0;
        open_r <= 1'b0;
        half_open_r <= 1'b0;
        held_r <= 9'd0;
      end else begin
        held_r <= held_next[c];
        if (alloc_hit) begin
          tail_r <= pool_head_q;
        end
        if (alloc_hit && !(commit_hit && !open_r)) begin
          open_r <= 1'b1;
          half_open_r <= 1'b0;
        end else if (commit_hit) begin
          open_r <= !commit_ends_row;
          half_open_r <= !commit_ends_row;
        end
      end
    end

    assign unread_add = cq_hit ? 10'(cq_units_q) : 10'd0;
    assign unread_sub = rq_hit ? 10'(rq_units_q) : 10'd0;
    assign unread_next[c] = restore_hit ? rs_unread : unread_r + unread_add - unread_sub;

    assign read_en = rst | cq_hit | rq_hit | restore_hit | writeback_hit | alloc_hit;

    era_clock_gate u_read_gate (
      .clk     (clk),
      .en      (read_en),
      .test_en (test_en),
      .gclk    (read_gclk)
    );

    always_ff @(posedge read_gclk) begin
      if (rst) begin
        park_row_r <= 8'd0;
        park_half_r <= 1'b0;
        park_valid_r <= 1'b0;
        park_eop0_r <= 1'b0;
        park_eop1_r <= 1'b0;
        unread_r <= 10'd0;
      end else begin
        unread_r <= unread_next[c];
        if (restore_hit) begin
          park_row_r <= rs_row_q;
          park_half_r <= rs_half_q;
          park_valid_r <= 1'b1;
        end else if (writeback_hit && !wb_head_q && !alloc_hit) begin
          park_row_r <= wb_row_q;
          park_half_r <= 1'b0;
          park_valid_r <= 1'b0;
        end else if (writeback_hit || (alloc_hit && !park_valid_r)) begin
          park_row_r <= (writeback_hit && wb_head_q) ? wb_row_q : pool_head_q;
          park_half_r <= writeback_hit & wb_head_q & wb_half_q;
          park_valid_r <= 1'b1;
        end

        // a head without a row keeps its flags clear, so a new row needs no clear
        if (restore_hit) begin
          park_eop0_r <= rs_eop0;
          park_eop1_r <= rs_eop1;
        end else if (writeback_hit) begin
          park_eop0_r <= wb_head_q & wb_eop0;
          park_eop1_r <= wb_head_q & wb_eop1;
        end else if (cq_hit && cq_on_parked && park_valid_r) begin
          park_eop0_r <= park_eop0_r | cq_set0_q;
          park_eop1_r <= park_eop1_r | cq_set1_q;
        end
      end
    end
  end

  // no channel at or above CHANNELS reaches these reads; its entries repeat
  // those 16 lower, so each channel multiplexer stays as small as one of
  // CHANNELS entries (CHANNELS is 48 to 64)
  for (genvar c = CHANNELS; c < 64; c++) begin : g_absent
    assign tail_q[c] = tail_q[c-16];
    assign open_q[c] = open_q[c-16];
    assign half_open_q[c] = half_open_q[c-16];
    assign held_q[c] = held_q[c-16];
    assign held_small[c] = held_small[c-16];
    assign park_row_q[c] = park_row_q[c-16];
    assign park_half_q[c] = park_half_q[c-16];
    assign park_valid_q[c] = park_valid_q[c-16];
    assign park_eop0_q[c] = park_eop0_q[c-16];
    assign park_eop1_q[c] = park_eop1_q[c-16];
    assign unread_q[c] = unread_q[c-16];
    assign unread_one[c] = unread_one[c-16];
    assign unread_two[c] = unread_two[c-16];
    assign unread_three[c] = unread_three[c-16];
  end

  // almost full and row allowance

  always_ff @(posedge clk) begin
    if (rst) begin
      acct_alloc_q <= 1'b0;
      acct_free_q <= 1'b0;
      acct_alloc_held_q <= 5'd0;
      acct_free_held_q <= 5'd0;
    end else begin
      acct_alloc_q <= do_alloc & !same_channel;
      acct_free_q <= do_free & !same_channel;
      acct_alloc_held_q <= alloc_held;
      acct_free_held_q <= free_held;
    end
  end

  // reservation bins: bin b counts the channels that hold b + ALLOWANCE rows
  // or fewer, because rows below the allowance are reserved at every guarantee
  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      bin_next[b] = bin_q[b];
      if (acct_alloc_q && acct_alloc_held_q == 5'(b + ALLOWANCE)) begin
        bin_next[b] = bin_next[b] - 7'd1;
      end
      if (acct_free_q && acct_free_held_q == 5'(b + ALLOWANCE + 1)) begin
        bin_next[b] = bin_next[b] + 7'd1;
      end
    end
  end

  // a 4-bit guarantee can name bin 15, which does not exist and reads as
  // empty; a step never takes it
  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      bin_read[b] = bin_q[b];
    end
    bin_read[15] = '0;
  end

  assign step_up = guarantee_q < pool_guarantee;
  assign step_down = guarantee_q > pool_guarantee;

  // level_q is guarantee_q + ALLOWANCE. A step takes its bin before the event of
  // the cycle and judges the event at the new level instead, which counts
  // the same and keeps the bin update off the path to pool_low_q. A step
  // never indexes past bin 14
  assign level_next = level_q + 5'(step_up) - 5'(step_down);

  always_comb begin
    unreserved_next = unreserved_q;
    if (acct_alloc_q && acct_alloc_held_q >= level_next) begin
      unreserved_next = unreserved_next - 11'sd1;
    end
    if (acct_free_q && acct_free_held_q > level_next) begin
      unreserved_next = unreserved_next + 11'sd1;
    end
    if (step_up) begin
      unreserved_next = unreserved_next - $signed({4'd0, bin_read[guarantee_q]});
    end
    if (step_down) begin
      unreserved_next = unreserved_next + $signed({4'd0, bin_read[guarantee_q - 4'd1]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BINS; b++) begin
        bin_q[b] <= 7'(CHANNELS);
      end
      guarantee_q <= 4'd0;
      level_q <= 5'(ALLOWANCE);
      unreserved_q <= 11'(ROWS - ALLOWANCE * CHANNELS);
      pool_low_q <= 1'b0;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        bin_q[b] <= bin_next[b];
      end
      if (step_up) begin
        guarantee_q <= guarantee_q + 4'd1;
      end else if (step_down) begin
        guarantee_q <= guarantee_q - 4'd1;
      end
      level_q <= level_next;
      unreserved_q <= unreserved_next;
      pool_low_q <= (unreserved_next <= $signed({6'd0, pool_reserve}));
    end
  end

  // keep the reset's ones out of the history: afull_q still shows them in the first cycle
  // after core_busy falls, and the first beats after the sweep must be no breach
  logic busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b1;
    end else begin
      busy_q <= core_busy;
    end
  end

  for (genvar c = 0; c < 64; c++) begin : g_flag
    if (c < CHANNELS) begin : g_used
      always_ff @(posedge clk) begin
        if (rst || core_busy) begin
          afull_q[c] <= 1'b1;
          afull_d1_q[c] <= 1'b0;
          if (!SHORT_LOOP) begin
            afull_d2_q[c] <= 1'b0;
            afull_d3_q[c] <= 1'b0;
            afull_d4_q[c] <= 1'b0;
          end
          row_allowed_q[c] <= 1'b0;
        end else begin
          afull_q[c] <= afull_next[c];
          afull_d1_q[c] <= afull_q[c] & !busy_q;
          if (SHORT_LOOP) begin
            row_allowed_q[c] <= !afull_d1_q[c] & (pool_free_next != 9'd0);
          end else begin
            afull_d2_q[c] <= afull_d1_q[c];
            afull_d3_q[c] <= afull_d2_q[c];
            afull_d4_q[c] <= afull_d3_q[c];
            row_allowed_q[c] <= !(afull_d1_q[c] & afull_d2_q[c] & afull_d3_q[c] & afull_d4_q[c]) & (pool_free_next != 9'd0);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          has_data_q[c] <= 1'b0;
        end else begin
          has_data_q[c] <= (unread_next[c] != 10'd0) | (commit_valid & commit_channel == 6'(c));
        end
      end
    end else begin : g_unused
      assign afull_q[c] = 1'b1;
      assign row_allowed_q[c] = 1'b0;
      assign has_data_q[c] = 1'b0;
    end
  end

  assign ing_afull = afull_q;
  assign row_allowed = row_allowed_q;
  assign has_data = has_data_q;

  // read sequencer: continue the burst being read, else pop the burst
  // queue, else start the next burst of the channel just read

  assign read_slot = !write_slot;
  assign own_reading = own_state_q == OWN_READING;
  assign own_ended = own_state_q == OWN_ENDED;
  assign own_cancel = cancel_valid & (cancel_channel == own_channel_q) & (own_state_q != OWN_IDLE);
  assign bq_ok = bq_valid & !(cancel_valid & cancel_channel == bq_channel);

  assign own_eligible = unread_one[own_channel_q] & xon[own_channel_q] & ch_enable[own_channel_q] & credit_ok[own_channel_q] & run;

  assign case_continue = own_reading & !own_cancel;
  assign case_pop = !own_reading & bq_ok;
  assign case_next = own_ended & !bq_ok & own_eligible & !own_cancel;
  // every read outside the burst being read starts a burst; the eligibility
  // only gates go, which keeps it off the read datapath
  assign new_burst = !own_reading;
  assign resources = read_room & (wait_count_q != 4'(FREE_DEPTH)) & (!new_burst | tag_space);
  assign go = read_slot & resources & (case_continue | case_pop | case_next);
  // an ended burst keeps the sequencer until another burst waits, so that
  // its channel continues without a new pick when more data is committed
  assign release_own = read_slot & own_ended & !own_cancel & bq_ok;

  assign cur_eop0 = row_eop0_q[cur_row_q] | (cq_valid_q & cq_row_q == cur_row_q & cq_set0_q);
  assign cur_eop1 = row_eop1_q[cur_row_q] | (cq_valid_q & cq_row_q == cur_row_q & cq_set1_q);

  assign use_work = !case_pop;
  assign head_row = use_work ? cur_row_q : park_row_q[bq_channel];
  assign head_half = use_work ? cur_half_q : park_half_q[bq_channel];
  assign head_eop0 = use_work ? row_eop0_q[cur_row_q] : park_eop0_q[bq_channel];
  assign head_eop1 = use_work ? row_eop1_q[cur_row_q] : park_eop1_q[bq_channel];
  assign head_channel = use_work ? own_channel_q : bq_channel;
  assign head_one = use_work ? unread_one[own_channel_q] : unread_one[bq_channel];
  assign head_two = use_work ? unread_two[own_channel_q] : unread_two[bq_channel];
  assign head_three = use_work ? unread_three[own_channel_q] : unread_three[bq_channel];

  // a burst that starts at a second half stops a half early, so that every
  // later burst of the channel starts and ends at a row boundary
  assign burst_start_max = {burst_max_rows, 1'b0} - 4'(head_half);
  assign burst_left = new_burst ? burst_start_max : own_max_q - own_halves_q;

  always_comb begin
    if (head_half) begin
      read_halves = 4'd1;
      read_units = 2'd1;
      read_mask = 2'b10;
      packet_end = head_eop1;
      consumed = 1'b1;
    end else if (head_eop0) begin
      read_halves = 4'd1;
      read_units = 2'd2;
      read_mask = 2'b01;
      packet_end = 1'b1;
      consumed = 1'b1;
    end else if (head_two && burst_left >= 4'd2) begin
      read_halves = 4'd2;
      read_units = 2'd2;
      read_mask = 2'b11;
      packet_end = head_eop1;
      consumed = 1'b1;
    end else begin
      read_halves = 4'd1;
      read_units = 2'd1;
      read_mask = 2'b01;
      packet_end = 1'b0;
      consumed = 1'b0;
    end
  end

  assign more = read_units[1] ? head_three : head_two;
  assign last = packet_end | (burst_left == read_halves) | !more;
  assign total_halves = (new_burst ? 4'd0 : own_halves_q) + read_halves;
  assign total_units = (new_burst ? 4'd0 : own_units_q) + 4'(read_units);

  assign rd_valid = go;
  assign rd_row = head_row;
  assign rd_channel = head_channel;
  assign rd_tag = new_burst ? tag_alloc_q[3:0] : own_tag_q[3:0];
  assign rd_first = new_burst;
  assign rd_last = last;
  assign rd_half = read_mask;

  assign bq_pop = go & case_pop;
  assign burst_done = release_own;
  assign burst_done_channel = own_channel_q;

  assign charge_valid = go & last;
  assign charge_channel = head_channel;
  assign charge_bytes = {total_halves, 6'd0};

  assign alloc_for_own = do_alloc & (alloc_channel == own_channel_q);

  // a released channel's read position goes back to its own registers in
  // the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid_q <= 1'b0;
    end else begin
      wb_valid_q <= release_own;
    end
  end

  always_ff @(posedge clk) begin
    if (release_own) begin
      wb_channel_q <= own_channel_q;
      wb_row_q <= (!cur_valid_q && alloc_for_own) ? pool_head_q : cur_row_q;
      wb_half_q <= cur_valid_q & cur_half_q;
      wb_head_q <= cur_valid_q | alloc_for_own;
      wb_eop0_q <= cur_valid_q & cur_eop0;
      wb_eop1_q <= cur_valid_q & cur_eop1;
    end
  end

  assign wb_eop0 = wb_eop0_q | (cq_valid_q & cq_row_q == wb_row_q & cq_set0_q);
  assign wb_eop1 = wb_eop1_q | (cq_valid_q & cq_row_q == wb_row_q & cq_set1_q);
  assign cur_next = (link_valid_q && link_row_q == cur_row_q) ? link_next_q : next_row_q[cur_row_q];
  assign linked = cur_row_q != tail_q[own_channel_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      own_state_q <= OWN_IDLE;
      own_channel_q <= 6'd0;
      own_tag_q <= 5'd0;
      own_halves_q <= 4'd0;
      own_units_q <= 4'd0;
      own_max_q <= 4'd0;
      cur_row_q <= 8'd0;
      cur_half_q <= 1'b0;
      cur_valid_q <= 1'b0;
      cur_resolve_q <= 1'b0;
      rq_valid_q <= 1'b0;
      rq_channel_q <= 6'd0;
      rq_units_q <= 2'd0;
    end else begin
      rq_valid_q <= go;
      rq_channel_q <= head_channel;
      rq_units_q <= read_units;
      cur_resolve_q <= go & consumed;

      if (go) begin
        own_state_q <= last ? OWN_ENDED : OWN_READING;
        own_channel_q <= head_channel;
        own_tag_q <= new_burst ? tag_alloc_q : own_tag_q;
        own_halves_q <= total_halves;
        own_units_q <= total_units;
        if (new_burst) begin
          own_max_q <= burst_start_max;
        end
      end else if (own_cancel || release_own) begin
        own_state_q <= OWN_IDLE;
      end

      // the successor row is found in the write slot after the read
      if (go) begin
        cur_row_q <= head_row;
        cur_half_q <= !consumed;
        cur_valid_q <= 1'b1;
      end else if (cur_resolve_q && linked) begin
        cur_row_q <= cur_next;
        cur_half_q <= 1'b0;
      end else if ((cur_resolve_q || !cur_valid_q) && alloc_for_own) begin
        cur_row_q <= pool_head_q;
        cur_half_q <= 1'b0;
        cur_valid_q <= 1'b1;
      end else if (cur_resolve_q) begin
        cur_valid_q <= 1'b0;
      end
    end
  end

  // burst tags

  assign retire_tag = tag_retire_q[3:0];
  assign tags_live = tag_alloc_q - tag_retire_q;
  assign tags_held = tag_alloc_q - wait_seq_q[wait_rd_q];
  assign tag_space = (tags_live != 5'd16) & ((wait_count_q == 4'd0) | (tags_held != 5'd16));

  // a cancel covers the channel's tags from cancel_tag on; older tags of the
  // channel may be live but already sent
  always_comb begin
    for (int k = 0; k < TAGS; k++) begin
      tag_live[k] = {1'b0, 4'(k) - retire_tag} < tags_live;
      cancel_mask[k] = cancel_valid & tag_live[k] & !tag_cancelled_q[k] & (tag_channel_q[k] == cancel_channel) & (4'(k) - retire_tag >= cancel_tag - retire_tag) & !(retire_valid && 4'(k) == retire_tag);
    end
  end

  for (genvar k = 0; k < TAGS; k++) begin : g_tag
    logic alloc_hit;
    logic update_hit;
    logic retire_hit;
    logic tag_en;
    logic tag_gclk;
    logic [5:0] tag_channel_r;
    logic [7:0] tag_row_r;
    logic       tag_half_r;
    logic [3:0] tag_units_r;
    logic [3:0] tag_charged_r;
    logic       tag_sent_r;
    logic       tag_cancelled_r;

    assign tag_channel_q[k] = tag_channel_r;
    assign tag_row_q[k] = tag_row_r;
    assign tag_half_q[k] = tag_half_r;
    assign tag_units_q[k] = tag_units_r;
    assign tag_charged_q[k] = tag_charged_r;
    assign tag_sent_q[k] = tag_sent_r;
    assign tag_cancelled_q[k] = tag_cancelled_r;

    assign alloc_hit = go & new_burst & (tag_alloc_q[3:0] == 4'(k));
    assign update_hit = count_valid_q & (count_tag_q == 4'(k));
    assign retire_hit = retire_valid & (retire_tag == 4'(k));
    assign tag_en = rst | alloc_hit | update_hit | retire_hit | cancel_mask[k];


    era_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (tag_en),
      .test_en (test_en),
      .gclk    (tag_gclk)
    );

    always_ff @(posedge tag_gclk) begin
      if (rst) begin
        tag_sent_r <= 1'b0;
        tag_cancelled_r <= 1'b0;
      end else if (alloc_hit) begin
        tag_sent_r <= 1'b0;
        tag_cancelled_r <= 1'b0;
      end else begin
        tag_sent_r <= tag_sent_r | (retire_hit & retire_sent);
        tag_cancelled_r <= tag_cancelled_r | (retire_hit & !retire_sent) | cancel_mask[k];
      end
    end

    always_ff @(posedge tag_gclk) begin
      if (alloc_hit) begin
        tag_channel_r <= head_channel;
        tag_row_r <= head_row;
        tag_half_r <= head_half;
      end
      if (update_hit) begin
        tag_units_r <= count_units_q;
        tag_charged_r <= count_charged_q;
      end
    end
  end

  // units and charge reach the tag a cycle after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid_q <= 1'b0;
    end else begin
      count_valid_q <= go;
    end
  end

  always_ff @(posedge clk) begin
    count_tag_q <= rd_tag;
    count_units_q <= total_units;
    count_charged_q <= last ? total_halves : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_alloc_q <= 5'd0;
      tag_retire_q <= 5'd0;
    end else begin
      if (go && new_burst) begin
        tag_alloc_q <= tag_alloc_q + 5'd1;
      end
      if (retire_valid) begin
        tag_retire_q <= tag_retire_q + 5'd1;
      end
    end
  end

  // refunds follow each cancelled tag as it retires
  always_ff @(posedge clk) begin
    if (rst) begin
      refund_valid_q <= 1'b0;
      refund_channel_q <= 6'd0;
      refund_bytes_q <= 12'd0;
    end else begin
      refund_valid_q <= retire_valid & !retire_sent & (tag_charged_q[retire_tag] != 4'd0);
      refund_channel_q <= tag_channel_q[retire_tag];
      refund_bytes_q <= {2'd0, tag_charged_q[retire_tag], 6'd0};
    end
  end

  assign refund_valid = refund_valid_q;
  assign refund_channel = refund_channel_q;
  assign refund_bytes = refund_bytes_q;

  // fully read rows wait here until their tag retires

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_push <= 1'b0;
    end else begin
      wait_push <= go & consumed;
    end
  end

  always_ff @(posedge clk) begin
    push_row_q <= head_row;
    push_seq_q <= new_burst ? tag_alloc_q : own_tag_q;
  end

  assign wait_tag = wait_seq_q[wait_rd_q][3:0];
  assign wait_drop = (wait_count_q != 4'd0) & tag_cancelled_q[wait_tag];
  assign wait_free = (wait_count_q != 4'd0) & !tag_cancelled_q[wait_tag] & (tag_sent_q[wait_tag] | (retire_valid & retire_sent & retire_tag == wait_tag));
  assign wait_pop = wait_drop | wait_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_rd_q <= 3'd0;
      wait_wr_q <= 3'd0;
      wait_count_q <= 4'd0;
      free_valid_q <= 1'b0;
    end else begin
      if (wait_push) begin
        wait_wr_q <= wait_wr_q + 3'd1;
      end
      if (wait_pop) begin
        wait_rd_q <= wait_rd_q + 3'd1;
      end
      wait_count_q <= wait_count_q + 4'(wait_push) - 4'(wait_pop);
      free_valid_q <= wait_free;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_push) begin
      wait_row_q[wait_wr_q] <= push_row_q;
      wait_seq_q[wait_wr_q] <= push_seq_q;
    end
    if (wait_free) begin
      free_row_q <= wait_row_q[wait_rd_q];
      free_channel_q <= tag_channel_q[wait_tag];
    end
  end

  // cancel: mark the tags, then restore the read position to the first of
  // them and give back the halves they had read

  always_ff @(posedge clk) begin
    if (rst) begin
      cx_valid_q <= 1'b0;
      rs_valid_q <= 1'b0;
    end else begin
      cx_valid_q <= |cancel_mask;
      rs_valid_q <= cx_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    cx_channel_q <= cancel_channel;
    cx_mask_q <= cancel_mask;
    cx_tag_q <= cancel_tag;
    rs_channel_q <= cx_channel_q;
    rs_row_q <= tag_row_q[cx_tag_q];
    rs_half_q <= tag_half_q[cx_tag_q];
    rs_units_q <= cx_units;
  end

  always_comb begin
    cx_units = '0;
    for (int k = 0; k < TAGS; k++) begin
      if (cx_mask_q[k]) begin
        cx_units = cx_units + 8'(tag_units_q[k]);
      end
    end
  end

  assign rs_unread = unread_q[rs_channel_q] + 10'(rs_units_q) + ((cq_valid_q && cq_channel_q == rs_channel_q) ? 10'(cq_units_q) : 10'd0);

  assign rs_eop0 = row_eop0_q[rs_row_q] | (cq_valid_q & cq_row_q == rs_row_q & cq_set0_q);
  assign rs_eop1 = row_eop1_q[rs_row_q] | (cq_valid_q & cq_row_q == rs_row_q & cq_set1_q);

  // register reads: POOL and CH_STATUS rows held

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rdata_q <= 32'd0;
    end else if (cfg_rd && cfg_addr == 16'h0005) begin
      cfg_rdata_q <= {23'd0, pool_free_q};
    end else if (cfg_rd && cfg_addr[15:6] == 10'h010 && 32'(cfg_addr[5:0]) < CHANNELS) begin
      cfg_rdata_q <= {23'd0, held_q[cfg_addr[5:0]]};
    end else begin
      cfg_rdata_q <= 32'd0;
    end
  end

  assign cfg_rdata = cfg_rdata_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!alloc_valid || pool_nonempty_q);
      assert (!commit_valid || commit_open || (do_alloc && alloc_channel == commit_channel));
      assert (!(go && case_pop) || park_valid_q[bq_channel]);
      assert (!go || head_one);
      assert (!retire_valid || tags_live != 5'd0);
      assert (!(retire_valid && !retire_sent) || tag_cancelled_q[retire_tag]);
      assert (!cancel_valid || cancel_mask[cancel_tag]);
      assert (!(cancel_valid && own_state_q != OWN_IDLE && cancel_channel == own_channel_q) || (|cancel_mask));
      assert (!(go && cx_valid_q && head_channel == cx_channel_q));
      assert (!(go && rs_valid_q && head_channel == rs_channel_q));
    end
  end

endmodule

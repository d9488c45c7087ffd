module era_pacer #(
  parameter int CHANNELS = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic [63:0] ch_paced,

  input  logic        charge_valid,
  input  logic [5:0]  charge_channel,
  input  logic [9:0]  charge_bytes,
  input  logic        refund_valid,
  input  logic [5:0]  refund_channel,
  input  logic [11:0] refund_bytes,
  output logic [63:0] credit_ok,

  output logic        sched_valid,
  input  logic        sched_ready,
  output logic [5:0]  sched_channel,
  output logic [7:0]  sched_tick,
  input  logic [7:0]  now_tick,
  input  logic        release_valid,
  input  logic [63:0] release_map
);

  localparam logic [1:0] KIND_CHARGE = 2'd0;
  localparam logic [1:0] KIND_REFUND = 2'd1;
  localparam logic [1:0] KIND_RECHECK = 2'd2;
  localparam logic [1:0] KIND_SCRUB = 2'd3;
  localparam logic [5:0] LAST_CHANNEL = 6'(CHANNELS - 1);
  localparam logic [7:0] MAX_DISTANCE = 8'd252;

  // per-channel registers; the tables read by channel number have all 64 entries
  logic [15:0] rate [64];
  logic [15:0] recip [64];
  logic [15:0] allowance [64];
  logic [24:0] credit [CHANNELS];
  logic [7:0]  stamp [CHANNELS];
  logic [CHANNELS-1:0] paced;
  logic [CHANNELS-1:0] armed;
  logic [CHANNELS-1:0] ok;
  logic [CHANNELS-1:0] waiting;
  logic [CHANNELS-1:0] exact;
  logic [CHANNELS-1:0] pending;

  // register bus
  logic        rate_addr;
  logic        burst_addr;
  logic        status_addr;
  logic        channel_in_range;
  logic [5:0]  cfg_channel;
  logic        table_read;
  logic [5:0]  port_channel;
  logic [15:0] port_rate;
  logic [15:0] port_recip;
  logic [15:0] port_allowance;
  logic [31:0] read_data;
  logic        rdata_gclk;

  // staged table write
  logic        staged_valid;
  logic        staged_burst;
  logic [5:0]  staged_channel;
  logic [31:0] staged_data;
  logic        staged_gclk;
  logic        commit;

  // candidate for the next issue slot
  logic        cand_valid;
  logic [1:0]  cand_kind;
  logic        cand_settle;
  logic [5:0]  cand_channel;
  logic [11:0] cand_amount;
  logic [CHANNELS-1:0] cand_select;
  logic        cand_next_valid;
  logic [1:0]  cand_next_kind;
  logic        cand_next_settle;
  logic [5:0]  cand_next_channel;
  logic [11:0] cand_next_amount;
  logic [CHANNELS-1:0] cand_next_select;
  logic        consumed;
  logic        favor_recheck;

  // recheck pick
  logic [CHANNELS-1:0] recheck_held;
  logic [CHANNELS-1:0] recheck_taken;
  logic        recheck_found;
  logic [5:0]  recheck_found_channel;
  logic        recheck_valid;
  logic [5:0]  recheck_channel;

  // scrub
  logic [5:0]  scrub_channel;
  logic [2:0]  scrub_idle;
  logic        scrub_taken;

  // refund queue
  logic [5:0]  queue_channel [16];
  logic [11:0] queue_bytes [16];
  logic [3:0]  queue_read;
  logic [3:0]  queue_write;
  logic [4:0]  queue_count;
  logic [3:0]  queue_head;
  logic        queue_push;
  logic        queue_pop;
  logic [15:0] queue_gclk;

  // stage 1
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [5:0]  issue_channel;
  logic [CHANNELS-1:0] issue_select;
  logic        issue_paced;
  logic        issue_armed;
  logic        issue_waiting;
  logic [24:0] issue_credit;
  logic [7:0]  issue_stamp;
  logic [15:0] issue_rate;
  logic [15:0] issue_allowance;
  logic        forward;
  logic        chain;
  logic        refund_with_charge;
  logic [24:0] base_credit;
  logic [7:0]  base_elapsed;
  logic signed [13:0] issue_amount;
  logic        stage2_load;
  logic        stage2_gclk;

  // stage 2
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [5:0]  s2_channel;
  logic        s2_waiting;
  logic        s2_chain;
  logic [24:0] s2_credit;
  logic [24:0] s2_base;
  logic [7:0]  s2_elapsed;
  logic [15:0] s2_rate;
  logic [15:0] s2_allowance;
  logic signed [13:0] s2_amount;
  logic [9:0]  s2_bytes;
  logic [7:0]  s2_now;
  logic        s2_fast;
  logic [23:0] s2_growth;
  logic signed [26:0] s2_level;
  logic signed [16:0] s2_cap;
  logic        s2_negative;
  logic        s2_decides;
  logic        stage3_gclk;

  // stage 3
  logic        s3_valid;
  logic [5:0]  s3_channel;
  logic signed [26:0] s3_level;
  logic signed [16:0] s3_cap;
  logic        s3_schedule;
  logic [7:0]  s3_now;
  logic        s3_fast;
  logic signed [26:0] s3_cap_fixed;
  logic [24:0] s3_credit;
  logic [16:0] s3_deficit;
  logic        stage4_gclk;

  // stage 4
  logic        s4_valid;
  logic [5:0]  s4_channel;
  logic [9:0]  s4_deficit;
  logic        s4_saturated;
  logic [15:0] s4_recip;
  logic [7:0]  s4_now;
  logic        s4_fast;
  logic        s4_no_recip;
  logic [10:0] s4_bytes;
  logic [16:0] s4_recip_plus;
  logic [11:0] s4_ticks;
  logic        s4_capped;
  logic        s4_exact;
  logic [7:0]  s4_due;
  logic        s4_due_now;
  logic        s4_trust;
  logic        s4_emit;
  logic        s4_blocked;
  logic        sched_free;

  assign paced = ch_paced[CHANNELS-1:0];

  // register bus decode
  assign cfg_channel = cfg_addr[5:0];
  assign channel_in_range = CHANNELS == 64 || {1'b0, cfg_channel} < 7'(CHANNELS);
  assign rate_addr = cfg_addr[15:6] == 10'h008 && channel_in_range;
  assign burst_addr = cfg_addr[15:6] == 10'h00C && channel_in_range;
  assign status_addr = cfg_addr[15:6] == 10'h010 && channel_in_range;
  assign table_read = cfg_rd && (rate_addr || burst_addr);

  // second read port, shared by table reads and stage 3
  assign port_channel = table_read ? cfg_channel : s3_channel;
  assign port_rate = rate[port_channel];
  assign port_recip = recip[port_channel];
  assign port_allowance = allowance[port_channel];

  always_comb begin
    read_data = '0;
    if (rate_addr) begin
      read_data = {port_recip, port_rate};
    end else if (burst_addr) begin
      read_data[15:0] = port_allowance;
    end else if (status_addr) begin
      // credit_ok rather than ok, which has no bit past the last channel
      read_data[10] = !credit_ok[cfg_channel];
    end
  end

  era_clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (cfg_rd || rst),
    .test_en (test_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

  // a table write waits for a recheck of its channel at the old values, so
  // that the new ones count from then on and not since the last update
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else if (cfg_wr && (rate_addr || burst_addr)) begin
      staged_valid <= 1'b1;
    end else if (commit) begin
      staged_valid <= 1'b0;
    end
  end

  era_clock_gate u_staged_gate (
    .clk     (clk),
    .en      (cfg_wr && (rate_addr || burst_addr)),
    .test_en (test_en),
    .gclk    (staged_gclk)
  );

  always_ff @(posedge staged_gclk) begin
    staged_burst <= burst_addr;
    staged_channel <= cfg_channel;
    staged_data <= cfg_wdata;
  end

  // ring writes come tens of cycles apart
  always_ff @(posedge clk) begin
    if (!rst) begin
      one_staged_write: assert (!(cfg_wr && (rate_addr || burst_addr)) || !staged_valid || commit);
    end
  end

  // a charge of the staged channel commits the write too, because a recheck
  // chosen ahead never issues while the channel is charged in every read slot;
  // the charge also brings the credit up to date at the old values
  assign commit = (consumed && cand_settle) || (staged_valid && charge_valid && charge_channel == staged_channel);

  // per-channel state
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        rate_gclk;
    logic        burst_gclk;
    logic        state_gclk;
    logic [15:0] rate_q;
    logic [15:0] recip_q;
    logic [15:0] allowance_q;
    logic [24:0] credit_q;
    logic [7:0]  stamp_q;
    logic [7:0]  due_q;
    logic        rate_write;
    logic        burst_write;
    logic        state_write;
    logic        arrive;
    logic        trusted;
    logic        decided;
    logic        charged;
    logic        s4_hit;

    assign rate_write = commit && !staged_burst && staged_channel == c;
    assign burst_write = commit && staged_burst && staged_channel == c;
    assign state_write = s3_valid && s3_channel == c;

    era_clock_gate u_rate_gate (
      .clk     (clk),
      .en      (rate_write || rst),
      .test_en (test_en),
      .gclk    (rate_gclk)
    );

    always_ff @(posedge rate_gclk) begin
      if (rst) begin
        rate_q <= 16'h0100;
        recip_q <= 16'hFFFF;
      end else begin
        rate_q <= staged_data[15:0];
        recip_q <= staged_data[31:16];
      end
    end

    era_clock_gate u_burst_gate (
      .clk     (clk),
      .en      (burst_write || rst),
      .test_en (test_en),
      .gclk    (burst_gclk)
    );

    always_ff @(posedge burst_gclk) begin
      if (rst) begin
        allowance_q <= 16'd2048;
      end else begin
        allowance_q <= staged_data[15:0];
      end
    end

    era_clock_gate u_state_gate (
      .clk     (clk),
      .en      (state_write),
      .test_en (test_en),
      .gclk    (state_gclk)
    );

    always_ff @(posedge state_gclk) begin
      credit_q <= s3_credit;
      stamp_q <= s3_now;
    end

    assign rate[c] = rate_q;
    assign recip[c] = recip_q;
    assign allowance[c] = allowance_q;
    assign credit[c] = credit_q;
    assign stamp[c] = stamp_q;

    // a release is trusted only at the tick of the latest schedule, because
    // an older wheel entry can still arrive after a refund or a recheck
    assign arrive = release_valid && release_map[c];
    assign trusted = arrive && waiting[c] && exact[c] && due_q == now_tick;
    assign decided = s2_decides && s2_channel == c;
    assign charged = charge_valid && charge_channel == c;
    assign s4_hit = s4_valid && s4_channel == c;

    always_ff @(posedge clk) begin
      if (s4_hit && s4_emit) begin
        due_q <= s4_due;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || !paced[c]) begin
        armed[c] <= 1'b0;
        ok[c] <= 1'b1;
        waiting[c] <= 1'b0;
        exact[c] <= 1'b0;
        pending[c] <= 1'b0;
      end else begin
        if (state_write) begin
          armed[c] <= 1'b1;
        end

        if (decided) begin
          ok[c] <= !s2_negative;
          waiting[c] <= s2_negative;
        end else if (trusted || (s4_hit && s4_trust)) begin
          ok[c] <= 1'b1;
          waiting[c] <= 1'b0;
        end

        if (rate_write) begin
          exact[c] <= 1'b0;
        end else if (s4_hit && s4_emit) begin
          exact[c] <= s4_exact;
        end else if (decided) begin
          exact[c] <= 1'b0;
        end

        // a charge decides as a recheck does, so it takes the pending one
        pending[c] <= (pending[c] && !recheck_taken[c] && !charged)
                    || (arrive && waiting[c] && !trusted)
                    || (s4_hit && s4_blocked);
      end
    end
  end

  // no channel at or above CHANNELS reaches the port read; its entries repeat
  // those 16 lower, so that the read is defined for every index and its
  // multiplexer stays as small as one of CHANNELS entries
  for (genvar c = CHANNELS; c < 64; c++) begin : g_absent
    assign rate[c] = rate[c-16];
    assign recip[c] = recip[c-16];
    assign allowance[c] = allowance[c-16];
  end

  always_comb begin
    credit_ok = '1;
    credit_ok[CHANNELS-1:0] = ok;
  end

  // refund queue
  assign queue_push = refund_valid && refund_bytes != 12'd0 && ch_paced[refund_channel];
  assign queue_pop = (consumed && cand_kind == KIND_REFUND) || refund_with_charge;

  for (genvar q = 0; q < 16; q++) begin : g_queue
    logic [5:0]  channel_q;
    logic [11:0] bytes_q;

    era_clock_gate u_gate (
      .clk     (clk),
      .en      (queue_push && queue_write == q),
      .test_en (test_en),
      .gclk    (queue_gclk[q])
    );

    always_ff @(posedge queue_gclk[q]) begin
      channel_q <= refund_channel;
      bytes_q <= refund_bytes;
    end

    assign queue_channel[q] = channel_q;
    assign queue_bytes[q] = bytes_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + {4'd0, queue_push} - {4'd0, queue_pop};
    end
  end

  // one refund comes per cancelled tag, and there are 16 tags
  always_ff @(posedge clk) begin
    if (!rst) begin
      refund_queue_room: assert (!queue_push || queue_pop || queue_count != 5'd16);
    end
  end

  // any operation on the scrub channel counts as its scrub, so that a channel
  // charged in every read slot cannot hold the scrub off
  assign scrub_taken = issue_valid && issue_channel == scrub_channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_channel <= '0;
      scrub_idle <= '0;
    end else if (scrub_taken) begin
      scrub_channel <= scrub_channel == LAST_CHANNEL ? 6'd0 : scrub_channel + 6'd1;
      scrub_idle <= '0;
    end else if (scrub_idle != 3'd7) begin
      scrub_idle <= scrub_idle + 3'd1;
    end
  end

  // recheck pick, a cycle ahead, leaving out the channels already offered
  always_comb begin
    recheck_held = '0;
    if (recheck_valid) begin
      recheck_held[recheck_channel] = 1'b1;
    end
    if (cand_valid && cand_kind == KIND_RECHECK) begin
      recheck_held[cand_channel] = 1'b1;
    end
    recheck_found = 1'b0;
    recheck_found_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (pending[c] && !recheck_held[c]) begin
        recheck_found = 1'b1;
        recheck_found_channel = 6'(c);
      end
    end
    recheck_taken = '0;
    if (consumed && cand_kind == KIND_RECHECK) begin
      recheck_taken[cand_channel] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recheck_valid <= 1'b0;
    end else begin
      recheck_valid <= recheck_found;
    end
  end

  always_ff @(posedge clk) begin
    recheck_channel <= recheck_found_channel;
  end

  // candidate for the next cycle; it never names the channel issued now,
  // which will be in stage 2 then
  assign consumed = cand_valid && !charge_valid;
  assign queue_head = queue_pop ? queue_read + 4'd1 : queue_read;

  // refunds and rechecks take turns when both wait, so that neither holds
  // the other off while charges take every other cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      favor_recheck <= 1'b0;
    end else if (consumed && cand_kind == KIND_REFUND) begin
      favor_recheck <= 1'b1;
    end else if (consumed && cand_kind == KIND_RECHECK && !cand_settle) begin
      favor_recheck <= 1'b0;
    end
  end

  always_comb begin
    logic refund_ready;
    logic recheck_ready;
    refund_ready = queue_count > {4'd0, queue_pop} && !(issue_valid && issue_channel == queue_channel[queue_head]);
    recheck_ready = recheck_valid && !(issue_valid && issue_channel == recheck_channel);
    cand_next_valid = 1'b0;
    cand_next_kind = KIND_SCRUB;
    cand_next_settle = 1'b0;
    cand_next_channel = scrub_channel;
    cand_next_amount = '0;
    if (!scrub_taken && scrub_idle == 3'd7 && !(issue_valid && issue_channel == scrub_channel)) begin
      cand_next_valid = 1'b1;
    end else if (staged_valid && !commit && !(issue_valid && issue_channel == staged_channel)) begin
      cand_next_valid = 1'b1;
      cand_next_kind = KIND_RECHECK;
      cand_next_settle = 1'b1;
      cand_next_channel = staged_channel;
    end else if (refund_ready && !(recheck_ready && favor_recheck)) begin
      cand_next_valid = 1'b1;
      cand_next_kind = KIND_REFUND;
      cand_next_channel = queue_channel[queue_head];
      cand_next_amount = queue_bytes[queue_head];
    end else if (recheck_ready) begin
      cand_next_valid = 1'b1;
      cand_next_kind = KIND_RECHECK;
      cand_next_channel = recheck_channel;
    end
    cand_next_select = '0;
    cand_next_select[cand_next_channel] = cand_next_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= cand_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    cand_kind <= cand_next_kind;
    cand_settle <= cand_next_settle;
    cand_channel <= cand_next_channel;
    cand_amount <= cand_next_amount;
    cand_select <= cand_next_select;
  end

  // stage 1: issue and read
  assign issue_valid = charge_valid || cand_valid;
  assign issue_kind = charge_valid ? KIND_CHARGE : cand_kind;
  assign issue_channel = charge_valid ? charge_channel : cand_channel;

  // the candidate select is held one-hot, so that the late charge_valid
  // meets only a two-way choice ahead of the read
  always_comb begin
    issue_select = '0;
    if (charge_valid) begin
      issue_select[charge_channel] = 1'b1;
    end else begin
      issue_select = cand_select;
    end
  end

  always_comb begin
    issue_paced = 1'b0;
    issue_armed = 1'b0;
    issue_waiting = 1'b0;
    issue_credit = '0;
    issue_stamp = '0;
    issue_rate = '0;
    issue_allowance = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (issue_select[c]) begin
        issue_paced = issue_paced | paced[c];
        issue_armed = issue_armed | armed[c];
        issue_waiting = issue_waiting | waiting[c];
        issue_credit = issue_credit | credit[c];
        issue_stamp = issue_stamp | stamp[c];
        issue_rate = issue_rate | rate[c];
        issue_allowance = issue_allowance | allowance[c];
      end
    end
  end

  // stage 3 writes the same channel at the end of this cycle
  assign forward = s3_valid && s3_channel == issue_channel;

  // a charge can follow an operation of its own channel by one cycle, which
  // is then in stage 2 and lands only after the read; the charge starts from
  // that operation's capped credit, taken from stage 3 a cycle later, because
  // a recheck may have committed a new rate meanwhile
  assign chain = charge_valid && s2_valid && s2_channel == charge_channel;

  // a refund of the charged channel waiting to issue travels with the charge
  assign refund_with_charge = charge_valid && cand_valid && cand_kind == KIND_REFUND
                            && cand_channel == charge_channel;

  always_comb begin
    if (chain) begin
      base_credit = '0;
      base_elapsed = now_tick - s2_now;
    end else if (forward) begin
      base_credit = s3_credit;
      base_elapsed = now_tick - s3_now;
    end else if (issue_armed) begin
      base_credit = issue_credit;
      base_elapsed = now_tick - issue_stamp;
    end else begin
      base_credit = {1'b0, issue_allowance, 8'd0};
      base_elapsed = '0;
    end

    if (!charge_valid) begin
      issue_amount = $signed({2'b00, cand_amount});
    end else begin
      issue_amount = -$signed({4'd0, charge_bytes});
      if (refund_with_charge) begin
        issue_amount = issue_amount + $signed({2'b00, cand_amount});
      end
    end
  end

  assign stage2_load = issue_valid && issue_paced;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= stage2_load;
    end
  end

  era_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage2_load),
    .test_en (test_en),
    .gclk    (stage2_gclk)
  );

  always_ff @(posedge stage2_gclk) begin
    s2_kind <= issue_kind;
    s2_channel <= issue_channel;
    s2_waiting <= issue_waiting;
    s2_chain <= chain;
    s2_credit <= base_credit;
    s2_elapsed <= base_elapsed;
    s2_rate <= issue_rate;
    s2_allowance <= issue_allowance;
    s2_amount <= issue_amount;
    s2_bytes <= charge_bytes;
    s2_now <= now_tick;
    s2_fast <= issue_rate[15:8] != 8'd0;
  end

  // stage 2: credit at this tick, and its sign for credit_ok
  assign s2_base = s2_chain ? s3_credit : s2_credit;
  assign s2_growth = s2_rate * s2_elapsed;
  assign s2_level = $signed({{2{s2_base[24]}}, s2_base})
                  + $signed({3'd0, s2_growth})
                  + $signed({{5{s2_amount[13]}}, s2_amount, 8'd0});
  assign s2_cap = $signed({1'b0, s2_allowance})
                - $signed({7'd0, s2_kind == KIND_CHARGE ? s2_bytes : 10'd0});
  assign s2_negative = s2_level < 0 || s2_cap < 0;

  // a refund decides eligibility only for a waiting channel
  assign s2_decides = s2_valid && (s2_kind == KIND_CHARGE || s2_kind == KIND_RECHECK
                                   || (s2_kind == KIND_REFUND && s2_waiting));

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  era_clock_gate u_stage3_gate (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (test_en),
    .gclk    (stage3_gclk)
  );

  always_ff @(posedge stage3_gclk) begin
    s3_channel <= s2_channel;
    s3_level <= s2_level;
    s3_cap <= s2_cap;
    s3_schedule <= s2_decides && s2_negative;
    s3_now <= s2_now;
    s3_fast <= s2_fast;
  end

  // stage 3: capped credit, written back at the end of the cycle
  assign s3_cap_fixed = $signed({{2{s3_cap[16]}}, s3_cap, 8'd0});
  assign s3_credit = s3_level < s3_cap_fixed ? s3_level[24:0] : s3_cap_fixed[24:0];
  assign s3_deficit = 17'(~s3_credit >> 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && s3_schedule;
    end
  end

  era_clock_gate u_stage4_gate (
    .clk     (clk),
    .en      (s3_valid && s3_schedule),
    .test_en (test_en),
    .gclk    (stage4_gclk)
  );

  // a table read takes the second port first; the channel is rechecked later
  always_ff @(posedge stage4_gclk) begin
    s4_channel <= s3_channel;
    s4_deficit <= s3_deficit[9:0];
    s4_saturated <= s3_deficit[16:10] != 7'd0;
    s4_recip <= port_recip;
    s4_now <= s3_now;
    s4_fast <= s3_fast;
    s4_no_recip <= table_read;
  end

  // stage 4: ticks until the credit is back to zero, rounded up
  assign s4_bytes = {1'b0, s4_deficit} + 11'd1;
  assign s4_recip_plus = {1'b0, s4_recip} + 17'd1;
  assign s4_ticks = 12'((s4_bytes * s4_recip_plus + 28'hFFFF) >> 16);
  assign s4_capped = s4_saturated || s4_ticks > {4'd0, MAX_DISTANCE};

  // a reciprocal below that of one byte per tick is saturated, so only faster
  // rates give a tick that can be trusted without a recheck
  assign s4_exact = !s4_capped && s4_fast;
  assign s4_due = s4_now + (s4_capped ? MAX_DISTANCE : s4_ticks[7:0]);

  // a due tick that has begun stays here, as the wheel would release it a
  // cycle later, perhaps in the next tick, where it is no longer trusted
  assign s4_due_now = s4_due == now_tick;
  assign s4_trust = !s4_no_recip && s4_due_now && s4_exact;

  assign sched_free = !sched_valid || sched_ready;
  assign s4_emit = s4_valid && !s4_no_recip && !s4_due_now && sched_free;
  assign s4_blocked = s4_no_recip || (s4_due_now && !s4_exact) || (!s4_due_now && !sched_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_valid <= 1'b0;
    end else if (sched_free) begin
      sched_valid <= s4_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_emit) begin
      sched_channel <= s4_channel;
      sched_tick <= s4_due;
    end
  end

endmodule

module brenta_era_tb;

  import era_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ing_valid;
  logic         ing_ready;
  logic [511:0] ing_data;
  logic [5:0]   ing_channel;
  logic         ing_sop;
  logic         ing_eop;
  logic [5:0]   ing_empty;
  logic         ing_error;
  logic [63:0]  ing_afull;
  logic         pcs_valid;
  logic         pcs_ready;
  logic [511:0] pcs_data;
  logic [7:0]   pcs_ctrl;
  logic [7:0]   fc_valid;
  logic [127:0] fc_status;
  logic [7:0]   fc_cal_reset;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [5:0]   ring_node_id;
  logic         scan_en;

  // the derivative is the same RTL under another module name and scan width
`ifdef BRENTA_ERA_C64
  localparam int DESIGN_CHANNELS = 64;
  localparam int SCAN_CHAINS = 70;

  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  brenta_era_c64 dut (.*);
`else
  localparam int DESIGN_CHANNELS = 48;
  localparam int SCAN_CHAINS = 64;

  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  brenta_era dut (.*);
`endif

  localparam realtime RING_PERIOD = 10.0ns;
  localparam realtime RING_PHASE = 0.37ns + RING_PERIOD / 2;
  localparam longint FAR = 64'h7FFF_FFFF_FFFF;

  string test;
  real period_ns;
  bit trace_core;
  bit trace_ring;
  int entry_count;
  int slot_count;
  int lane_width;
  int history_depth;
  era_registers registers;
  era_calendar calendar;
  era_queues queues;
  era_stream stream;

  // clocks

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b1;
    forever begin
      #(period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b1;
    #(RING_PHASE - RING_PERIOD / 2);
    forever begin
      #(RING_PERIOD / 2);
      ring_clk = ~ring_clk;
    end
  end

  // core reset bookkeeping, in core cycles of core_rst_n at the pins

  longint reset_assert;
  longint reset_release;
  realtime reset_assert_time;
  realtime reset_release_time;
  bit checks_on;
  realtime sweep_end_time;

  function automatic bit reset_shown();
    return cycle >= reset_assert + 4 && (reset_release < reset_assert || cycle <= reset_release + 129);
  endfunction

  function automatic bit core_up();
    return reset_release > reset_assert && cycle >= reset_release + 133;
  endfunction

  // ingress source

  typedef struct {
    bit valid;
    int channel;
    int index;
    bit sop;
    bit eop;
    int empty;
    bit error;
    logic [511:0] data;
    bit directed;
    bit orphan;
    bit late;
    longint at;
  } beat_t;

  int min_bytes [MAX_CHANNELS];
  int max_bytes [MAX_CHANNELS];
  int unit_bytes [MAX_CHANNELS];
  int error_percent [MAX_CHANNELS];
  bit active [MAX_CHANNELS];
  bit source_on;
  int valid_percent;
  int gap_percent;
  int gap_max;
  int forced_end_percent;
  int orphan_percent;
  int invalid_percent;

  int gen_beats [MAX_CHANNELS];
  int gen_beat [MAX_CHANNELS];
  int gen_empty [MAX_CHANNELS];
  bit gen_error [MAX_CHANNELS];
  int gen_packet [MAX_CHANNELS];
  int mid_row;
  int gap_left;
  beat_t offer;
  beat_t directed [$];
  longint directed_start;
  logic [63:0] afull_history [5];
  bit sweep_history [5];
  longint ready_after_reset;
  bit sweep_hold;
  bit rotate;
  int rotate_next;
  longint pair_first;
  longint short_write;

  // egress and flow control

  int ready_percent;
  int ready_run_max;
  int ready_run_left;
  bit ready_level;
  longint ready_low_until;
  int hold_channel;

  typedef struct {
    longint at;
    logic [7:0] valid;
    logic [7:0] cal_reset;
    logic [127:0] status;
  } fc_item_t;

  fc_item_t fc_queue [$];
  logic [127:0] fc_target;
  bit fc_random;
  int fc_lane_percent;
  int fc_xoff_percent;
  int fc_reset_percent;

  bit [MAX_CHANNELS-1:0] xon;
  longint xoff_since [MAX_CHANNELS];
  bit xoff_by_page [MAX_CHANNELS];
  longint last_xoff [MAX_CHANNELS];
  longint xon_unsure_until [MAX_CHANNELS];
  longint xon_changed [MAX_CHANNELS];
  longint open_changed [MAX_CHANNELS];
  int xoff_worst;
  longint halt_after [MAX_CHANNELS];

  bit stalled;
  logic [511:0] stalled_data;
  logic [7:0] stalled_ctrl;
  int cancels_seen;
  int formats_cleared;
  int burst_relax_old_max;
  int burst_relax_old_short;
  longint burst_relax_until;

  int watch_channel;
  longint watch_seen;

  // pacing bound
  bit pace_check [MAX_CHANNELS];
  longint bucket [MAX_CHANNELS];
  longint bucket_cap [MAX_CHANNELS];
  int tick_count;

  int slow_watch_rate [MAX_CHANNELS];
  longint slow_last [MAX_CHANNELS];
  longint slow_charged [MAX_CHANNELS];
  int slow_timed [MAX_CHANNELS];

  // almost-full bounds
  int rows_low [MAX_CHANNELS];
  int rows_high [MAX_CHANNELS];
  int afull_high_run [MAX_CHANNELS];
  int afull_low_run [MAX_CHANNELS];
  longint afull_pause_until;
  bit status_watch;
  int status_low_min [MAX_CHANNELS];
  int status_high_max [MAX_CHANNELS];
  int free_low_min;
  int free_high_max;

  // buffer share
  bit share_watch;
  bit isolated [MAX_CHANNELS];
  int below_run [MAX_CHANNELS];
  int held_below;

  // late source
  bit late_on;
  int late_order [MAX_CHANNELS];
  int late_count;
  int late_next;
  longint late_idle_until;
  bit late_paused;
  int late_rows [MAX_CHANNELS];
  longint late_taken [MAX_CHANNELS][$];
  longint late_rise [MAX_CHANNELS];
  int late_level [MAX_CHANNELS];
  longint pool_low_from;
  int late_below;
  bit late_held_off [MAX_CHANNELS];
  int late_latest;

  bit ready_now;
  logic [63:0] unused_afull;

  // failure handling

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    end
    $finish;
  endtask

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ring agent, in ring_clk

  longint rcycle;
  longint ring_reset_assert;
  longint ring_reset_release;
  bit ring_checks_on;
  logic [63:0] ring_queue [$];
  int ring_pass_delay;
  longint ring_pass_due [$];
  logic [63:0] ring_pass_word [$];
  bit ring_waiting;
  logic [63:0] ring_request;
  realtime ring_request_time;
  bit ring_got;
  logic [63:0] ring_response;
  realtime ring_response_time;
  bit ring_overrun_due;
  int ring_pass_percent;
  int ring_tag;
  bit ring_reset_start;
  int ring_reset_left;

  function automatic bit ring_for_node(logic [63:0] word);
    return !word[63] && word[59:54] == ring_node_id;
  endfunction

  function automatic logic [63:0] ring_random_word();
    logic [63:0] word;
    word = {$urandom, $urandom};
    if (!word[63] && word[59:54] == ring_node_id) begin
      word[54] = ~word[54];
    end
    return word;
  endfunction

  always @(negedge ring_clk) begin
    logic [63:0] word;
    bit in_reset;
    rcycle++;
    if (rcycle == 4) begin
      ring_checks_on = 1;
    end

    // outputs of this ring cycle
    in_reset = rcycle >= ring_reset_assert + 4 && (ring_reset_release < ring_reset_assert ||
                                                    rcycle <= ring_reset_release + 3);
    if (trace_ring) begin
      $display("ring %0d rst %0d in %0d %h out %0d %h", rcycle, ring_rst_n, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    end
    // the access in flight at a ring reset is abandoned without a response
    if (rcycle == ring_reset_assert + 4) begin
      ring_waiting = 0;
      ring_overrun_due = 0;
    end
    if (ring_checks_on) begin
      if (!ring_out_valid && ring_out_data != '0) begin
        fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
      end
      if (in_reset && ring_out_valid) begin
        fail("ring_out_valid high during the ring reset");
      end
      if (ring_pass_due.size() != 0 && ring_pass_due[0] == rcycle) begin
        void'(ring_pass_due.pop_front());
        word = ring_pass_word.pop_front();
        if (!ring_out_valid || ring_out_data != word) begin
          fail($sformatf("ring word %h not passed on (out %0d %h)", word, ring_out_valid, ring_out_data));
        end
      end else if (ring_out_valid) begin
        word = ring_out_data;
        if (!ring_waiting) begin
          fail($sformatf("ring response %h with no request", word));
        end else begin
          if (!word[63] || word[62] != ring_request[62] || word[59:54] != ring_node_id ||
              word[53:48] != ring_request[53:48] || word[47:32] != ring_request[47:32]) begin
            fail($sformatf("ring response %h does not match request %h", word, ring_request));
          end
          if (word[60] != ring_overrun_due) begin
            fail($sformatf("ring response %h has overrun %0d, expected %0d", word, word[60], ring_overrun_due));
          end
          ring_overrun_due = 0;
          ring_waiting = 0;
          ring_response = word;
          ring_response_time = $realtime;
          ring_got = 1;
        end
      end
    end

    // inputs for this ring cycle
    if (ring_reset_start) begin
      ring_reset_start = 0;
      ring_rst_n = 1'b0;
      ring_reset_assert = rcycle;
      in_reset = 1;
    end else if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n = 1'b1;
        ring_reset_release = rcycle;
      end
    end
    in_reset = rcycle >= ring_reset_assert && (ring_reset_release < ring_reset_assert ||
                                               rcycle <= ring_reset_release + 2);
    ring_in_valid = 1'b0;
    ring_in_data = {$urandom, $urandom};
    if (!in_reset && ring_queue.size() != 0) begin
      word = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = word;
      if (ring_for_node(word)) begin
        if (ring_waiting) begin
          ring_overrun_due = 1;
        end else begin
          ring_waiting = 1;
          ring_request = word;
          ring_request_time = $realtime;
        end
      end else begin
        ring_pass_due.push_back(rcycle + ring_pass_delay);
        ring_pass_word.push_back(word);
      end
    end else if (!in_reset && ring_pass_percent > 0 && $urandom_range(99) < ring_pass_percent) begin
      word = ring_random_word();
      ring_in_valid = 1'b1;
      ring_in_data = word;
      ring_pass_due.push_back(rcycle + ring_pass_delay);
      ring_pass_word.push_back(word);
    end
  end

  // core cycle

  // ing_afull held high through the reset and the wheel sweep opens no breach window
  function automatic bit afull_held(int c);
    for (int k = 1; k <= registers.breach_cycles(); k++) begin
      if (!afull_history[k][c] || sweep_history[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void flush_core();
    registers.reset();
    calendar.reset();
    queues.reset();
    stream.reset();
    xon = '1;
    for (int c = 0; c < all_channels; c++) begin
      gen_beats[c] = 0;
      gen_beat[c] = 0;
      xoff_since[c] = -1;
      xoff_by_page[c] = 0;
      halt_after[c] = FAR;
      pace_check[c] = 0;
      afull_high_run[c] = 0;
      afull_low_run[c] = 0;
    end
    mid_row = -1;
    gap_left = 0;
    directed.delete();
    fc_queue.delete();
    fc_target = '1;
    stalled = 0;
  endfunction

  function automatic void check_stall();
    bit owner_cancelled;
    bit owner_open;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] idle_word;
    int c;
    if (!pcs_valid) begin
      fail("pcs_valid fell before the words transferred");
      return;
    end
    owner_open = stream.burst_open;
    owner_cancelled = 0;
    for (int i = 0; i < slot_count; i++) begin
      old_word = stalled_data[64 * i +: 64];
      new_word = pcs_data[64 * i +: 64];
      if (old_word == new_word && stalled_ctrl[i] == pcs_ctrl[i]) begin
        if (stalled_ctrl[i]) begin
          owner_open = 0;
          owner_cancelled = 0;
        end else if (owner_cancelled) begin
          fail($sformatf("slot %0d keeps data of a cancelled burst", i));
        end
        continue;
      end
      if (!pcs_ctrl[i]) begin
        fail($sformatf("slot %0d changed to data %h while pcs_ready was low", i, new_word));
        continue;
      end
      if (stalled_ctrl[i] && old_word[62]) begin
        c = old_word[39:32];
        idle_word = {1'b1, 1'b0, 1'b0, old_word[60:57], 57'h0};
        if (new_word == idle_word) begin
          if (last_xoff[c] + 12 < cycle && xon_unsure_until[c] < cycle) begin
            fail($sformatf("burst of channel %0d cancelled without a loss of XON", c));
          end
          cancels_seen++;
          owner_cancelled = 1;
          owner_open = 0;
        end else if (new_word == {old_word[63:61], 4'b0000, old_word[56:0]}) begin
          formats_cleared++;
          owner_cancelled = 0;
          owner_open = 0;
        end else begin
          fail($sformatf("slot %0d changed from %h to %h while pcs_ready was low", i, old_word, new_word));
        end
      end else if (!stalled_ctrl[i]) begin
        if (new_word != 64'h8000_0000_0000_0000 || owner_open || !owner_cancelled) begin
          fail($sformatf("slot %0d changed from data %h to %h while pcs_ready was low", i, old_word, new_word));
        end
      end else begin
        if (new_word != {old_word[63:61], 4'b0000, old_word[56:0]} || old_word[60:57] == 0) begin
          fail($sformatf("slot %0d changed from %h to %h while pcs_ready was low", i, old_word, new_word));
        end
        formats_cleared++;
        owner_cancelled = 0;
        owner_open = 0;
      end
    end
  endfunction

  function automatic void check_afull();
    int guarantee;
    int reserve;
    int sum_low;
    int sum_high;
    int unreserved_most;
    int unreserved_least;
    int threshold;
    bit must_high;
    bit must_low;
    int missed_high;
    int missed_low;
    string first_high;
    string first_low;
    missed_high = 0;
    missed_low = 0;
    guarantee = registers.guarantee();
    reserve = registers.reserve();
    sum_low = 0;
    sum_high = 0;
    for (int c = 0; c < channel_count; c++) begin
      rows_low[c] = queues.rows_lower(c, stream.burst_open && stream.burst_channel == c, registers.max_rows());
      rows_high[c] = queues.rows_upper(c);
      sum_low += queues.rows_reserved(rows_low[c]);
      sum_high += queues.rows_reserved(rows_high[c]);
    end
    if (status_watch) begin
      int held_low;
      int held_high;
      held_low = 0;
      held_high = 0;
      for (int c = 0; c < channel_count; c++) begin
        held_low += rows_low[c];
        held_high += rows_high[c];
        if (rows_low[c] < status_low_min[c]) begin
          status_low_min[c] = rows_low[c];
        end
        if (rows_high[c] > status_high_max[c]) begin
          status_high_max[c] = rows_high[c];
        end
      end
      if (ROWS - held_high < free_low_min) begin
        free_low_min = ROWS - held_high;
      end
      if (ROWS - held_low > free_high_max) begin
        free_high_max = ROWS - held_low;
      end
    end
    if (share_watch) begin
      for (int c = 0; c < channel_count; c++) begin
        if (rows_low[c] > registers.share(c)) begin
          fail($sformatf("channel %0d holds %0d rows, more than its share of %0d", c, rows_low[c],
                         registers.share(c)));
        end
      end
    end
    if (cycle < afull_pause_until) begin
      for (int c = 0; c < channel_count; c++) begin
        afull_high_run[c] = 0;
        afull_low_run[c] = 0;
        below_run[c] = 0;
      end
      return;
    end
    unreserved_most = ROWS - sum_low;
    unreserved_least = ROWS - sum_high;
    for (int c = 0; c < channel_count; c++) begin
      threshold = registers.share(c) - registers.afull_allowance();
      must_high = rows_low[c] >= threshold || (rows_low[c] >= guarantee && unreserved_most <= reserve);
      must_low = rows_high[c] < threshold && (rows_high[c] < guarantee || unreserved_least > reserve);
      afull_high_run[c] = must_high ? afull_high_run[c] + 1 : 0;
      afull_low_run[c] = must_low ? afull_low_run[c] + 1 : 0;
      if (afull_high_run[c] > 8 && !ing_afull[c]) begin
        if (missed_high == 0) begin
          first_high = $sformatf("ing_afull[%0d] low with at least %0d rows held and at most %0d unreserved rows free",
                                 c, rows_low[c], unreserved_most);
        end
        missed_high++;
        afull_high_run[c] = -1000000;
      end
      if (afull_low_run[c] > 8 && ing_afull[c]) begin
        if (missed_low == 0) begin
          first_low = $sformatf("ing_afull[%0d] high with at most %0d rows held", c, rows_high[c]);
        end
        missed_low++;
        afull_low_run[c] = -1000000;
      end

      // a busy channel below its guarantee is never held off by the others
      below_run[c] = (isolated[c] && ing_afull[c] && rows_high[c] < guarantee) ? below_run[c] + 1 : 0;
      if (below_run[c] > 8) begin
        fail($sformatf("ing_afull[%0d] holds the channel off with at most %0d rows, below its guarantee", c,
                       rows_high[c]));
        held_below++;
        below_run[c] = -1000000;
      end
    end

    // one line for all channels that miss in the same cycle
    if (missed_high > 0) begin
      fail((missed_high > 1) ? $sformatf("%s, and on %0d more channels", first_high, missed_high - 1) : first_high);
    end
    if (missed_low > 0) begin
      fail((missed_low > 1) ? $sformatf("%s, and on %0d more channels", first_low, missed_low - 1) : first_low);
    end
  endfunction

  // late source rows
  // The count at which a bit rises is kept only where the row bounds make the rule that raised it sure.
  function automatic void watch_late();
    int guarantee;
    int sum_low;
    int sum_high;
    int c;
    guarantee = registers.guarantee();
    sum_low = 0;
    sum_high = 0;
    for (int k = 0; k < channel_count; k++) begin
      sum_low += queues.rows_reserved(rows_low[k]);
      sum_high += queues.rows_reserved(rows_high[k]);
    end
    if (pool_low_from < 0 && ROWS - sum_low <= registers.reserve()) begin
      pool_low_from = cycle;
    end
    for (int k = 0; k < late_count; k++) begin
      c = late_order[k];
      if (ing_afull[c] && rows_high[c] < guarantee && !late_held_off[c]) begin
        fail($sformatf("ing_afull[%0d] holds the channel off with at most %0d rows, below its guarantee of %0d", c,
                       rows_high[c], guarantee));
        late_held_off[c] = 1;
        late_below++;
      end
      if (ing_afull[c] && late_rows[c] > 0 && late_rise[c] < 0) begin
        late_rise[c] = cycle;
        if (ROWS - sum_high > registers.reserve()) begin
          late_level[c] = registers.share(c) - registers.afull_allowance();
        end else if (pool_low_from >= 0 && late_taken[c][0] > pool_low_from + 6) begin
          late_level[c] = guarantee;
        end
      end
    end
  endfunction

  function automatic void observe();
    ready_now = ing_ready;
    for (int k = history_depth; k > 0; k--) begin
      afull_history[k] = afull_history[k - 1];
      sweep_history[k] = sweep_history[k - 1];
    end
    afull_history[0] = ing_afull;
    if (reset_release > reset_assert && ready_after_reset < 0 && ing_ready) begin
      ready_after_reset = cycle;
    end
    sweep_history[0] = reset_release < reset_assert || ready_after_reset < 0;
    if (cycle == reset_assert + 4) begin
      flush_core();
      checks_on = 1;
    end
    if (!checks_on) begin
      return;
    end
    if (!pcs_valid && (pcs_data != '0 || pcs_ctrl != '0)) begin
      fail("pcs_data or pcs_ctrl not zero while pcs_valid is low");
    end
    if (channel_count > 0 && (ing_afull | unused_afull) != ing_afull) begin
      fail($sformatf("ing_afull %h has a bit at or above channel %0d low", ing_afull, channel_count));
    end
    if (reset_shown()) begin
      if (ing_ready || pcs_valid || ing_afull != '1) begin
        fail($sformatf("reset state not shown: ing_ready %0d pcs_valid %0d ing_afull %h", ing_ready, pcs_valid,
                       ing_afull));
      end
      stalled = 0;
      return;
    end
    if (reset_release > reset_assert && cycle == reset_release + 133 && !ing_ready) begin
      fail("ing_ready still low after the wheel sweep");
    end
    if (stalled && cycle > reset_assert + 4) begin
      check_stall();
    end
    if (core_up()) begin
      check_afull();
      if (late_on) begin
        watch_late();
      end
      if (!ing_ready && cycle > short_write + 16) begin
        fail("ing_ready low with no beat that completes no row");
        short_write = cycle;
      end
    end
    if (watch_channel >= 0 && watch_seen < 0 && pcs_valid) begin
      for (int i = 0; i < slot_count; i++) begin
        if (pcs_ctrl[i] && pcs_data[64 * i + 62] && pcs_data[64 * i + 32 +: 8] == watch_channel) begin
          watch_seen = cycle;
        end
      end
    end
  endfunction

  // packets for the random source
  function automatic void new_packet(int c);
    int bytes;
    int steps;
    steps = (max_bytes[c] - min_bytes[c]) / unit_bytes[c];
    bytes = min_bytes[c] + unit_bytes[c] * $urandom_range(steps);
    gen_beats[c] = (bytes + 63) / 64;
    gen_empty[c] = 64 * gen_beats[c] - bytes;
    gen_error[c] = $urandom_range(99) < error_percent[c];
    gen_beat[c] = 0;
    gen_packet[c]++;
  endfunction

  function automatic logic [511:0] beat_data(int c, int packet, int index);
    logic [511:0] data;
    for (int w = 0; w < slot_count; w++) begin
      data[64 * w +: 64] = {8'(c), 16'(packet), 8'(index), 8'(w), 24'($urandom)};
    end
    return data;
  endfunction

  function automatic beat_t gen_offer(int c);
    beat_t b;
    b.valid = 1;
    b.channel = c;
    b.index = gen_beat[c];
    b.orphan = 0;
    b.sop = gen_beat[c] == 0;
    b.eop = gen_beat[c] == gen_beats[c] - 1;
    b.empty = b.eop ? gen_empty[c] : $urandom_range(63);
    b.error = b.eop ? gen_error[c] : $urandom_range(1);
    b.data = beat_data(c, gen_packet[c], gen_beat[c]);
    b.directed = 0;
    b.late = 0;
    return b;
  endfunction

  function automatic bit may_start_row(int c);
    return !afull_history[1][c];
  endfunction

  // single-beat packets on each channel of the list in turn, in every cycle that is no breach
  function automatic beat_t late_offer();
    beat_t b;
    int c;
    int rise_at;
    b.valid = 0;
    while (late_next < late_count && (afull_held(late_order[late_next]) ||
                                      late_rows[late_order[late_next]] >=
                                      registers.share(late_order[late_next]) + registers.afull_allowance())) begin
      late_next++;
      late_idle_until = cycle + late_next % 7;
      late_paused = 0;
    end
    if (late_next >= late_count || cycle < late_idle_until) begin
      return b;
    end
    c = late_order[late_next];
    rise_at = (pool_low_from >= 0) ? registers.guarantee() : registers.share(c) - registers.afull_allowance();

    // on every other channel the row that raises ing_afull finds the ingress empty
    if (late_next % 2 == 0 && !late_paused && late_rows[c] + 1 == rise_at) begin
      late_paused = 1;
      late_idle_until = cycle + 6;
      return b;
    end
    b.valid = 1;
    b.channel = c;
    b.index = 0;
    b.sop = 1;
    b.eop = 1;
    b.empty = $urandom_range(63);
    b.error = 0;
    b.data = beat_data(c, 4000 + late_rows[c], 0);
    b.directed = 0;
    b.orphan = 0;
    b.late = 1;
    return b;
  endfunction

  function automatic void choose_offer();
    int start;
    int c;
    beat_t b;
    b.valid = 0;
    offer = b;
    if (!core_up()) begin
      if (sweep_hold && directed.size() != 0 && directed[0].at <= cycle) begin
        offer = directed[0];
      end
      return;
    end
    if (late_on) begin
      offer = late_offer();
      return;
    end
    if (directed.size() != 0 && directed[0].at <= cycle && (mid_row < 0 || mid_row == directed[0].channel)) begin
      offer = directed[0];
      return;
    end
    if (mid_row >= 0) begin
      if (gap_left > 0 || gen_beats[mid_row] == 0 || directed.size() != 0 && directed[0].channel == mid_row ||
          $urandom_range(99) >= valid_percent) begin
        return;
      end
      offer = gen_offer(mid_row);
      return;
    end
    if ($urandom_range(99) >= valid_percent) begin
      return;
    end

    // channels at or above CHANNELS ignore ing_afull, which is always high there
    if (channel_count < all_channels && $urandom_range(99) < invalid_percent) begin
      c = $urandom_range(channel_count, all_channels - 1);
      if (gen_beats[c] == 0 && source_on) begin
        new_packet(c);
      end
      if (gen_beats[c] != 0) begin
        offer = gen_offer(c);
        return;
      end
    end
    for (int k = channel_count; k < all_channels; k++) begin
      if (gen_beats[k] != 0 && !source_on) begin
        offer = gen_offer(k);
        return;
      end
    end

    start = rotate ? rotate_next : $urandom_range(channel_count - 1);
    for (int k = 0; k < channel_count; k++) begin
      c = (start + k) % channel_count;
      if (!may_start_row(c)) begin
        continue;
      end
      if (gen_beats[c] == 0) begin
        if (!source_on || !active[c]) begin
          continue;
        end
        if (orphan_percent > 0 && !queues.packet_open[c] && !queues.dropping[c] &&
            $urandom_range(999) < 10 * orphan_percent) begin
          b = gen_offer(c);
          b.orphan = 1;
          b.index = 0;
          b.sop = 0;
          b.eop = 1;
          b.empty = $urandom_range(63);
          offer = b;
          return;
        end
        new_packet(c);
      end else if (source_on && active[c] && gen_beat[c] % 2 == 0 && gen_beat[c] > 0 && forced_end_percent > 0 &&
                   $urandom_range(999) < 10 * forced_end_percent) begin
        new_packet(c);
      end
      offer = gen_offer(c);
      return;
    end
  endfunction

  function automatic void drive_ingress();
    choose_offer();
    if (offer.valid) begin
      ing_valid = 1'b1;
      ing_channel = 6'(offer.channel);
      ing_sop = offer.sop;
      ing_eop = offer.eop;
      ing_empty = 6'(offer.empty);
      ing_error = offer.error;
      ing_data = offer.data;
    end else begin
      ing_valid = 1'b0;
      ing_channel = 6'($urandom);
      ing_sop = 1'($urandom);
      ing_eop = 1'($urandom);
      ing_empty = 6'($urandom);
      ing_error = 1'($urandom);
      ing_data[63:0] = {$urandom, $urandom};
      ing_data[511:448] = {$urandom, $urandom};
    end
  endfunction

  function automatic void take_beat();
    int c;
    bit open_before;
    bit starts_row;
    bit queued;
    c = offer.channel;
    open_before = queues.packet_open[c];
    starts_row = offer.sop || !open_before || queues.packet_beats[c] % 2 == 0;
    queued = queues.beat(c, offer.data, offer.sop, offer.eop, offer.empty, offer.error,
                         starts_row && afull_held(c));
    if (queues.packet_open[c] != open_before || offer.sop) begin
      open_changed[c] = cycle;
    end

    // beats that do not arrive as row pairs may hold ing_ready low
    if (!queued || open_before && offer.sop) begin
      short_write = cycle;
    end else if (starts_row) begin
      if (offer.eop) begin
        short_write = cycle;
      end else begin
        pair_first = cycle;
      end
    end else if (pair_first != cycle - 1) begin
      short_write = cycle;
    end

    mid_row = (!offer.eop && offer.index % 2 == 0 && !offer.orphan) ? c : -1;
    if (offer.directed) begin
      void'(directed.pop_front());
      if (offer.index == 0) begin
        directed_start = cycle;
      end
    end else if (offer.late) begin
      late_rows[c]++;
      late_taken[c].push_back(cycle);
      for (int k = 1; k <= 4 && afull_history[k][c]; k++) begin
        if (k > late_latest) begin
          late_latest = k;
        end
      end
    end else if (!offer.orphan) begin
      rotate_next = (c + 1) % channel_count;
      gen_beat[c]++;
      if (gen_beat[c] == gen_beats[c]) begin
        gen_beats[c] = 0;
      end
    end
    if (mid_row >= 0 && !offer.directed && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      gap_left = $urandom_range(1, gap_max);
    end
  endfunction

  // a burst control word of the channel with a control word after it in the output register
  function automatic bit burst_then_control(int c);
    bit found;
    found = 0;
    for (int i = 0; i < slot_count; i++) begin
      if (found && pcs_ctrl[i]) begin
        return 1;
      end
      if (pcs_ctrl[i] && pcs_data[64 * i + 62] && pcs_data[64 * i + 32 +: 8] == c) begin
        found = 1;
      end
    end
    return 0;
  endfunction

  function automatic void drive_ready();
    if (hold_channel >= 0 && pcs_valid && burst_then_control(hold_channel)) begin
      ready_low_until = FAR;
      hold_channel = -1;
    end
    if (cycle < ready_low_until) begin
      pcs_ready = 1'b0;
    end else if (ready_percent >= 100) begin
      pcs_ready = 1'b1;
    end else begin
      if (ready_run_left <= 0) begin
        ready_level = $urandom_range(99) < ready_percent;
        ready_run_left = $urandom_range(1, ready_run_max);
      end
      ready_run_left--;
      pcs_ready = ready_level;
    end
  endfunction

  function automatic void drive_fc();
    fc_item_t item;
    fc_valid = '0;
    fc_cal_reset = 8'($urandom);
    fc_status = {$urandom, $urandom, $urandom, $urandom};
    if (!core_up()) begin
      return;
    end
    if (fc_queue.size() != 0 && fc_queue[0].at <= cycle) begin
      int page;
      item = fc_queue.pop_front();
      page = calendar.next_page;
      for (int i = 0; i < slot_count; i++) begin
        if (item.valid[i]) begin
          page = item.cal_reset[i] ? 0 : page;
          fc_status[16 * i +: 16] = item.status[16 * page +: 16];
          page = (page + 1 >= registers.pages()) ? 0 : page + 1;
        end
      end
      fc_valid = item.valid;
      fc_cal_reset = item.cal_reset;
      return;
    end
    if (fc_random) begin
      for (int i = 0; i < slot_count; i++) begin
        fc_valid[i] = $urandom_range(99) < fc_lane_percent;
        fc_cal_reset[i] = $urandom_range(99) < fc_reset_percent;
        for (int b = 0; b < lane_width; b++) begin
          fc_status[16 * i + b] = $urandom_range(99) >= fc_xoff_percent;
        end
      end
    end
  endfunction

  function automatic void update_xon(bit by_page);
    bit [MAX_CHANNELS-1:0] vector;
    vector = calendar.xon(registers);
    for (int c = 0; c < channel_count; c++) begin
      if (xon[c] && !vector[c]) begin
        xoff_since[c] = cycle;
        xoff_by_page[c] = by_page;
      end
      if (xon[c] != vector[c]) begin
        xon_changed[c] = cycle;
      end
    end
    xon = vector;
  endfunction

  function automatic void account_fc();
    if (fc_valid == 0) begin
      return;
    end
    for (int i = 0; i < slot_count; i++) begin
      if (fc_valid[i]) begin
        calendar.lane(fc_cal_reset[i], fc_status[16 * i +: 16], registers.pages());
      end
    end
    update_xon(1);
  endfunction

  // a slow channel with no allowance starts its next burst at the tick at
  // which the previous charge is paid back
  function automatic void check_slow(int c, longint charged);
    longint expected_ticks;
    longint gap;
    int tick;
    tick = registers.tick();
    if (slow_last[c] >= 0) begin
      expected_ticks = ((charged - slow_charged[c]) * 256 + slow_watch_rate[c] - 1) / slow_watch_rate[c];
      gap = cycle - slow_last[c];
      if (gap < (expected_ticks - 2) * tick - 16 || gap > (expected_ticks + 3) * tick + 40) begin
        fail($sformatf("slow channel %0d: next burst after %0d cycles, %0d ticks of %0d cycles expected", c, gap,
                       expected_ticks, tick));
      end
      slow_timed[c]++;
    end
    slow_last[c] = cycle;
    slow_charged[c] = charged;
  endfunction

  function automatic void account_egress();
    bit moved;
    longint words_before [$];
    int c;
    if (cycle <= burst_relax_until) begin
      stream.max_words = (burst_relax_old_max > registers.max_words()) ? burst_relax_old_max : registers.max_words();
      stream.short_words = (burst_relax_old_short < registers.short_words()) ? burst_relax_old_short :
                           registers.short_words();
    end else begin
      stream.max_words = registers.max_words();
      stream.short_words = registers.short_words();
    end
    moved = 0;
    stream.started.delete();
    stream.started_charged.delete();
    if (pcs_valid && pcs_ready) begin
      longint charged_before [MAX_CHANNELS];
      for (int k = 0; k < channel_count; k++) begin
        charged_before[k] = stream.channel_charged[k];
      end
      stream.transfer(pcs_data, pcs_ctrl);
      moved = 1;
      foreach (stream.started[k]) begin
        c = stream.started[k];
        if (slow_watch_rate[c] > 0) begin
          check_slow(c, stream.started_charged[k]);
        end
        if (!xon[c] && xoff_since[c] >= 0 && cycle > xon_unsure_until[c]) begin
          if (cycle > xoff_since[c] + 9) begin
            fail($sformatf("burst of channel %0d starts %0d cycles after its XOFF", c, cycle - xoff_since[c]));
          end
          if (xoff_by_page[c] && cycle - xoff_since[c] > xoff_worst) begin
            xoff_worst = cycle - xoff_since[c];
          end
        end
        if (cycle > halt_after[c]) begin
          fail($sformatf("burst of channel %0d starts while picking is stopped for it", c));
        end
      end
      for (int k = 0; k < channel_count; k++) begin
        if (pace_check[k] && stream.channel_charged[k] != charged_before[k]) begin
          bucket[k] -= 256 * (stream.channel_charged[k] - charged_before[k]);
          if (bucket[k] < 0) begin
            fail($sformatf("channel %0d sends more than its rate allows", k));
            pace_check[k] = 0;
          end
        end
      end
    end
    if (pcs_ready) begin
      stream.ready_cycle(moved);
    end
    stalled = pcs_valid && !pcs_ready;
    stalled_data = pcs_data;
    stalled_ctrl = pcs_ctrl;
  endfunction

  function automatic void account_pacing();
    tick_count++;
    if (tick_count < registers.tick()) begin
      return;
    end
    tick_count = 0;
    for (int c = 0; c < channel_count; c++) begin
      if (pace_check[c]) begin
        bucket[c] += registers.rate(c);
        if (bucket[c] > bucket_cap[c]) begin
          bucket[c] = bucket_cap[c];
        end
      end
    end
  endfunction

  // every core cycle, in the middle of the cycle; the test thread runs after
  // it in the same time step, so inputs it sets are at the pins in the same cycle
  event cycle_done;

  always @(negedge core_clk) begin
    cycle++;
    observe();

    // inputs of this cycle
    if (gap_left > 0) begin
      gap_left--;
    end
    drive_ingress();
    drive_ready();
    drive_fc();
`ifdef BRENTA_ERA_C64
    scan_in = {6'($urandom), $urandom, $urandom};
`else
    scan_in = {$urandom, $urandom};
`endif
    if (trace_core) begin
      $display("core %0d ing %0d/%0d ch %0d sop %0d eop %0d afull %h pcs %0d/%0d ctrl %b %h", cycle, ing_valid,
               ing_ready, ing_channel, ing_sop, ing_eop, ing_afull, pcs_valid, pcs_ready, pcs_ctrl, pcs_data);
    end

    // transfers of this cycle
    if (ing_valid && ready_now) begin
      take_beat();
    end else if (pair_first == cycle - 1 && mid_row >= 0) begin
      short_write = cycle;
    end
    account_fc();
    for (int c = 0; c < channel_count; c++) begin
      if (!xon[c]) begin
        last_xoff[c] = cycle;
      end
    end
    if (checks_on && !reset_shown()) begin
      account_egress();
    end
    account_pacing();
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      finish_run();
    end
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // register access over the ring

  // a request is sampled half a ring cycle after the bench drives it; the
  // sweep ends by cycle 132 after the release, and the ring node may answer
  // with error for three more ring cycles
  function automatic bit ring_served(realtime sent);
    return reset_release > reset_assert && sent + RING_PERIOD / 2 > sweep_end_time + 3 * RING_PERIOD;
  endfunction

  task automatic wait_ring_served();
    while (!ring_served($realtime)) begin
      step();
    end
  endtask

  function automatic bit core_busy_sure(realtime sent);
    return sent > reset_assert_time + 4 * period_ns * 1ns + 3 * RING_PERIOD &&
           (reset_release < reset_assert || sent < reset_release_time + (129 - 5) * period_ns * 1ns);
  endfunction

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data, output logic [63:0] response);
    logic [63:0] word;
    longint start;
    start = cycle;
    while (ring_waiting || ring_queue.size() != 0) begin
      step();
    end
    ring_tag++;
    word = {1'b0, write, 2'b00, ring_node_id, 6'(ring_tag), address, data};
    ring_got = 0;
    ring_queue.push_back(word);
    while (!ring_got) begin
      step();
      if (cycle - start > 3000) begin
        fail($sformatf("no ring response to %h", word));
        response = '0;
        return;
      end
    end
    response = ring_response;
  endtask

  function automatic void after_write(logic [15:0] address, logic [31:0] data, logic [31:0] old_value);
    int c;
    if (registers.kind(address) == REG_UNMAPPED) begin
      return;
    end
    c = address[7:0];
    if (address[15:8] == 8'h01 || address == ADDR_POOL_CFG) begin
      afull_pause_until = cycle + 2;
    end
    if (address[15:8] == 8'h01) begin
      if (!old_value[1] && data[1]) begin
        bucket[c] = bucket_cap[c];
      end
      halt_after[c] = (!data[0] || !registers.run()) ? cycle + 64 : FAR;
    end
    if (address == ADDR_CONTROL) begin
      for (int k = 0; k < channel_count; k++) begin
        halt_after[k] = (!data[0] || !registers.enabled(k)) ? cycle + 64 : FAR;
      end
    end
    if (address == ADDR_CAL_PAGES || address[15:8] == 8'h05) begin
      update_xon(0);
    end
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [63:0] response;
    logic [31:0] old_value;
    bit [MAX_CHANNELS-1:0] vector;
    bit calendar_write;
    old_value = registers.read(address);
    calendar_write = address == ADDR_CAL_PAGES || address[15:8] == 8'h05 && registers.kind(address) != REG_UNMAPPED;
    if (calendar_write) begin
      registers.write(address, data);
      vector = calendar.xon(registers);
      registers.write(address, old_value);
      for (int c = 0; c < channel_count; c++) begin
        if (vector[c] != xon[c]) begin
          xon_unsure_until[c] = FAR;
        end
      end
    end
    if (address[15:8] == 8'h01 && registers.kind(address) != REG_UNMAPPED || address == ADDR_POOL_CFG) begin
      afull_pause_until = FAR;
    end
    // a write that lets channels start again may act before its response
    if (address == ADDR_CONTROL && data[0]) begin
      for (int c = 0; c < channel_count; c++) begin
        if (registers.enabled(c)) begin
          halt_after[c] = FAR;
        end
      end
    end
    if (address[15:8] == 8'h01 && registers.kind(address) != REG_UNMAPPED && data[0] && registers.run()) begin
      halt_after[address[7:0]] = FAR;
    end
    if (address == ADDR_BURST) begin
      burst_relax_old_max = registers.max_words();
      burst_relax_old_short = registers.short_words();
      burst_relax_until = FAR;
    end
    ring_access(1, address, data, response);
    if (registers.kind(address) == REG_UNMAPPED) begin
      if (!response[61] || response[31:0] != 0) begin
        fail($sformatf("write to unmapped address %h answered %h", address, response));
      end
    end else if (response[61] || registers.kind(address) != REG_READ_ONLY && response[31:0] != data) begin
      fail($sformatf("write of %h to %h answered %h", data, address, response));
    end
    registers.write(address, data);
    if (calendar_write) begin
      for (int c = 0; c < channel_count; c++) begin
        if (xon_unsure_until[c] == FAR) begin
          xon_unsure_until[c] = cycle + 2;
        end
      end
    end
    if (address == ADDR_BURST) begin
      burst_relax_until = cycle + 64;
    end
    after_write(address, data, old_value);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    logic [63:0] response;
    ring_access(0, address, 32'($urandom), response);
    value = response[31:0];
    if (registers.kind(address) == REG_UNMAPPED) begin
      if (!response[61] || response[31:0] != 0) begin
        fail($sformatf("read of unmapped address %h answered %h", address, response));
      end
    end else if (response[61]) begin
      fail($sformatf("read of %h answered with error %h", address, response));
    end
  endtask

  task automatic reg_expect(logic [15:0] address);
    logic [31:0] value;
    reg_read(address, value);
    if (value != registers.read(address)) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, registers.read(address)));
    end
  endtask

  task automatic status_begin();
    status_watch = 1;
    free_low_min = ROWS + 1;
    free_high_max = -1;
    for (int c = 0; c < channel_count; c++) begin
      status_low_min[c] = 1000;
      status_high_max[c] = -1;
    end
  endtask

  // CH_STATUS of a channel at rest; credit is checked when negative is given as 0 or 1
  task automatic check_status(int c, int negative = -1);
    logic [31:0] value;
    longint start;
    start = cycle;
    status_begin();
    reg_read(ADDR_CH_STATUS + 16'(c), value);
    status_watch = 0;
    if (value[31:12] != 0) begin
      fail($sformatf("CH_STATUS[%0d] reserved bits set: %h", c, value));
    end
    if (value[8:0] < status_low_min[c] || value[8:0] > status_high_max[c]) begin
      fail($sformatf("CH_STATUS[%0d] shows %0d rows, expected %0d to %0d", c, value[8:0], status_low_min[c],
                     status_high_max[c]));
    end
    if (xon_changed[c] < start - 8 && xon_unsure_until[c] < start - 8 && value[9] != xon[c]) begin
      fail($sformatf("CH_STATUS[%0d] shows XON %0d, expected %0d", c, value[9], xon[c]));
    end
    if (open_changed[c] < start - 8 && value[11] != queues.packet_open[c]) begin
      fail($sformatf("CH_STATUS[%0d] shows open packet %0d, expected %0d", c, value[11], queues.packet_open[c]));
    end
    if (negative >= 0 && value[10] != negative[0]) begin
      fail($sformatf("CH_STATUS[%0d] shows credit negative %0d, expected %0d", c, value[10], negative));
    end
  endtask

  task automatic check_pool();
    logic [31:0] value;
    status_begin();
    reg_read(ADDR_POOL, value);
    status_watch = 0;
    if (value[31:9] != 0 || value[8:0] < free_low_min || value[8:0] > free_high_max) begin
      fail($sformatf("POOL reads %h, expected %0d to %0d free rows", value, free_low_min, free_high_max));
    end
  endtask

  task automatic check_counters();
    for (int i = 0; i < 4; i++) begin
      reg_expect(ADDR_DROP_CHANNEL + 16'(i));
    end
  endtask

  // the channel count of the design, from ID
  task automatic read_channels();
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    if (value[31:8] != 24'h455241 || value[7:0] != DESIGN_CHANNELS) begin
      fail($sformatf("ID reads %h", value));
      finish_run();
    end
    channel_count = value[7:0];
    unused_afull = '1 << channel_count;
    note($sformatf("%0d channels", channel_count));
    registers.reset();
    afull_pause_until = cycle + 2;
    keep_pool_bound();
  endtask

  // guarantee and reserve that keep CHANNELS * (guarantee + allowance) + reserve within the pool
  function automatic bit pool_fits(int guarantee, int reserve);
    return channel_count * (guarantee + registers.afull_allowance()) + reserve <= ROWS;
  endfunction

  function automatic logic [31:0] pool_value(int guarantee, int reserve);
    while (guarantee > 0 && !pool_fits(guarantee, reserve)) begin
      guarantee--;
    end
    while (reserve > 0 && !pool_fits(guarantee, reserve)) begin
      reserve--;
    end
    return {19'd0, 5'(reserve), 4'd0, 4'(guarantee)};
  endfunction

  task automatic keep_pool_bound();
    if (!pool_fits(registers.guarantee(), registers.reserve())) begin
      reg_write(ADDR_POOL_CFG, pool_value(registers.guarantee(), registers.reserve()));
    end
  endtask

  // traffic set-up

  // a channel number chosen for 64 channels, spread over the channels there are
  function automatic int spread(int c);
    return c * channel_count / MAX_CHANNELS;
  endfunction

  function automatic void traffic(int first, int last, int min, int max, int unit);
    for (int c = first; c <= last; c++) begin
      active[c] = 1;
      min_bytes[c] = min;
      max_bytes[c] = max;
      unit_bytes[c] = unit;
      error_percent[c] = 0;
    end
  endfunction

  function automatic void quiet();
    for (int c = 0; c < channel_count; c++) begin
      active[c] = 0;
    end
    source_on = 0;
  endfunction

  function automatic void push_beat(int c, int packet, int index, bit sop, bit eop, int empty, bit error,
                                    longint at);
    beat_t b;
    b.valid = 1;
    b.channel = c;
    b.index = index;
    b.orphan = !sop && index == 0;
    b.sop = sop;
    b.eop = eop;
    b.empty = eop ? empty : $urandom_range(63);
    b.error = error;
    b.data = beat_data(c, 1000 + packet, index);
    b.directed = 1;
    b.at = at;
    directed.push_back(b);
  endfunction

  // a packet of the given length, beats back to back from cycle at
  function automatic void push_packet(int c, int bytes, longint at, bit error = 0);
    int beats;
    beats = (bytes + 63) / 64;
    gen_packet[c]++;
    for (int i = 0; i < beats; i++) begin
      push_beat(c, gen_packet[c], i, i == 0, i == beats - 1, 64 * beats - bytes, error && i == beats - 1, at + i);
    end
  endfunction

  function automatic bit pcs_busy();
    if (!pcs_valid) begin
      return 0;
    end
    for (int i = 0; i < slot_count; i++) begin
      if (!pcs_ctrl[i] || pcs_data[64 * i + 62]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit idle_core();
    return queues.all_empty() && !stream.burst_open && directed.size() == 0 && mid_row < 0 && !stalled;
  endfunction

  task automatic drain(int limit = 30000);
    longint start;
    start = cycle;
    source_on = 0;
    while (1) begin
      bit busy;
      busy = directed.size() != 0 || mid_row >= 0 || fc_queue.size() != 0;
      for (int c = 0; c < all_channels; c++) begin
        busy |= gen_beats[c] != 0;
      end
      if (!busy && idle_core()) begin
        break;
      end
      step();
      if (cycle - start > limit) begin
        for (int c = 0; c < channel_count; c++) begin
          if (!queues.empty(c)) begin
            fail($sformatf("channel %0d still holds %0d words after %0d cycles (xon %0d)", c,
                           queues.expected[c].size(), limit, xon[c]));
          end
        end
        fail("drain timed out");
        return;
      end
    end
    run(8);
  endtask

  task automatic wait_idle(int cycles);
    int quiet_cycles;
    quiet_cycles = 0;
    while (quiet_cycles < cycles) begin
      step();
      quiet_cycles = (idle_core() && !pcs_busy()) ? quiet_cycles + 1 : 0;
    end
  endtask

  // flow control helpers

  function automatic int page_of_channel(int c);
    return c / 16;
  endfunction

  // the next lanes carry page from the status vector given, with that page on lane
  function automatic void fc_page(int page, int lane, logic [127:0] status, longint at);
    fc_item_t item;
    item.status = status;
    item.at = at;
    if (lane >= page) begin
      item.valid = '0;
      item.cal_reset = '0;
      for (int i = lane - page; i <= lane; i++) begin
        item.valid[i] = 1'b1;
      end
      item.cal_reset[lane - page] = 1'b1;
      fc_queue.push_back(item);
      return;
    end
    item.valid = '0;
    item.cal_reset = 8'h01;
    for (int i = 0; i < page - lane; i++) begin
      item.valid[i] = 1'b1;
    end
    fc_queue.push_back(item);
    item.valid = '0;
    item.cal_reset = '0;
    for (int i = 0; i <= lane; i++) begin
      item.valid[i] = 1'b1;
    end
    item.at = at + 1;
    fc_queue.push_back(item);
  endfunction

  // lanes that carry the pages of fc_target in turn
  function automatic void fc_lanes(logic [7:0] valid, logic [7:0] cal_reset, longint at);
    fc_item_t item;
    item.status = fc_target;
    item.valid = valid;
    item.cal_reset = cal_reset;
    item.at = at;
    fc_queue.push_back(item);
  endfunction

  // every page of the calendar in one cycle
  function automatic void fc_all_pages(logic [127:0] status, longint at);
    fc_item_t item;
    item.status = status;
    item.at = at;
    item.valid = '0;
    item.cal_reset = 8'h01;
    for (int i = 0; i < registers.pages(); i++) begin
      item.valid[i] = 1'b1;
    end
    fc_queue.push_back(item);
  endfunction

  task automatic set_xon(int c, bit on, int lane = -1);
    fc_target[c] = on;
    fc_page(page_of_channel(c), (lane < 0) ? $urandom_range(7) : lane, fc_target, cycle + 1);
    while (fc_queue.size() != 0) begin
      step();
    end
  endtask

  function automatic bit register_holds_burst(int c);
    if (!pcs_valid) begin
      return 0;
    end
    for (int i = 0; i < slot_count; i++) begin
      if (pcs_ctrl[i] && pcs_data[64 * i + 62] && pcs_data[64 * i + 32 +: 8] == c) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic pace(int c, int rate, int allowance);
    int recip;
    recip = (rate <= 256) ? 16'hFFFF : (1 << 24) / rate;
    reg_write(ADDR_CH_RATE + 16'(c), {16'(recip), 16'(rate)});
    reg_write(ADDR_CH_BURST + 16'(c), 32'(allowance));
    bucket_cap[c] = 256 * (longint'(allowance) + 128 * registers.max_rows()) + rate * (1 + (32 + registers.tick() - 1) /
                    registers.tick());
    reg_write(ADDR_CH_CFG + 16'(c), registers.ch_cfg[c] | 32'h2);
    bucket[c] = bucket_cap[c];
    pace_check[c] = 1;
  endtask

  task automatic unpace(int c);
    pace_check[c] = 0;
    reg_write(ADDR_CH_CFG + 16'(c), registers.ch_cfg[c] & ~32'h2);
  endtask

  // burst control word of channel c transfers
  function automatic bit burst_starts(int c);
    return pcs_ready && register_holds_burst(c);
  endfunction

  // share writes: ing_afull follows after the same number of edges on every channel
  task automatic check_config_timing();
    logic [31:0] value;
    realtime raised;
    realtime seen;
    longint start;
    int edges;
    int reference;
    int reference_channel;
    int measured;
    bit level;

    drain();
    quiet();
    for (int c = 0; c < channel_count; c++) begin
      if (registers.share(c) - registers.afull_allowance() <= 2) begin
        value = registers.ch_cfg[c];
        value[24:16] = 9'd64;
        reg_write(ADDR_CH_CFG + 16'(c), value);
      end
    end
    fc_target = '0;
    fc_all_pages(fc_target, cycle + 1);
    run(12);

    // two rows on every channel
    for (int c = 0; c < channel_count; c++) begin
      push_packet(c, 256, cycle + 1);
    end
    while (directed.size() != 0) begin
      step();
    end
    run(40);

    reference = -1;
    reference_channel = -1;
    measured = 0;
    for (int c = 0; c < channel_count; c++) begin
      for (int k = 0; k < 2; k++) begin
        level = k == 0;
        value = registers.ch_cfg[c];
        value[24:16] = level ? 9'd4 : 9'd64;
        if (ing_afull[c] == level) begin
          reg_write(ADDR_CH_CFG + 16'(c), value);
          continue;
        end
        seen = 0;
        fork
          reg_write(ADDR_CH_CFG + 16'(c), value);
          begin
            start = cycle;
            while (ing_afull[c] != level && cycle < start + 500) begin
              step();
            end
            seen = $realtime;
          end
        join
        if (ing_afull[c] != level) begin
          fail($sformatf("ing_afull[%0d] does not follow a share of %0d rows", c, value[24:16]));
          continue;
        end

        // the request level rises at the third ring edge after the word is driven
        raised = ring_request_time + 2.5 * RING_PERIOD;
        edges = int'($floor(seen / period_ns)) - int'($floor(raised / period_ns));
        measured++;
        if (reference < 0) begin
          reference = edges;
          reference_channel = c;
          note($sformatf("CH_CFG write reaches ing_afull %0d core clock edges after the request", edges));
        end else if (edges != reference) begin
          fail($sformatf("CH_CFG write of channel %0d acts after %0d core clock edges, %0d for channel %0d", c, edges,
                         reference, reference_channel));
        end
      end
    end
    if (measured < channel_count) begin
      fail($sformatf("only %0d share writes changed ing_afull", measured));
    end
    fc_target = '1;
    fc_all_pages(fc_target, cycle + 1);
    drain();
  endtask

  // repacing: credit back at the allowance, on every channel
  task automatic check_repacing();
    longint start;
    int bytes;
    drain();
    quiet();
    bytes = 256 * registers.max_rows();
    for (int c = 0; c < channel_count; c++) begin
      if (registers.rate(c) != 16'h0100) begin
        reg_write(ADDR_CH_RATE + 16'(c), 32'hFFFF_0100);
      end
      if (registers.allowance(c) != bytes) begin
        reg_write(ADDR_CH_BURST + 16'(c), 32'(bytes));
      end
      bucket_cap[c] = 256 * longint'(bytes + 128 * registers.max_rows()) + 256 * (1 + (32 + registers.tick() - 1) /
                      registers.tick());
      pace_check[c] = 1;
      reg_write(ADDR_CH_CFG + 16'(c), registers.ch_cfg[c] | 32'h2);

      // a packet of the allowance leaves no credit
      push_packet(c, bytes, cycle + 1);
      drain();
      unpace(c);
      pace_check[c] = 1;
      reg_write(ADDR_CH_CFG + 16'(c), registers.ch_cfg[c] | 32'h2);
      push_packet(c, bytes, cycle + 1);
      start = cycle;
      while ((directed.size() != 0 || !queues.empty(c)) && cycle < start + 200) begin
        step();
      end
      if (!queues.empty(c)) begin
        fail($sformatf("channel %0d paced again holds back a packet of its allowance", c));
      end
      drain();
      unpace(c);
    end
  endtask

  // guarantee edge: below its guarantee, ing_afull low with the pool at the reserve
  task automatic check_guarantee_edge();
    logic [31:0] saved;
    longint start;
    int reserve;
    int reported;

    drain();
    quiet();
    saved = registers.read(ADDR_POOL_CFG);
    reserve = ROWS - channel_count * (2 + registers.afull_allowance());
    reg_write(ADDR_POOL_CFG, pool_value(2, reserve));
    if (registers.guarantee() != 2) begin
      fail("no guarantee of 2 rows fits the pool");
    end
    fc_target = '0;
    fc_all_pages(fc_target, cycle + 1);
    run(40);

    // one row on every channel
    reported = 0;
    for (int c = 0; c < channel_count; c++) begin
      push_packet(c, 128, cycle + 1 + 3 * c);
    end
    start = -1;
    while (start < 0 || cycle < start + 40) begin
      step();
      if (start < 0 && directed.size() == 0) begin
        start = cycle;
      end
      for (int c = 0; c < channel_count; c++) begin
        if (ing_afull[c] && reported < 4) begin
          fail($sformatf("ing_afull[%0d] high with one row held, below a guarantee of 2", c));
          reported++;
        end
      end
    end
    fc_target = '1;
    fc_all_pages(fc_target, cycle + 1);
    drain();
    reg_write(ADDR_POOL_CFG, saved);
  endtask

  // release phase: exact releases start bursts at one cycle of the tick
  task automatic check_release_phase();
    int pairs [2][2];
    int channels [2];
    int bursts [2];
    int unpaced;
    int last;
    int phase;
    int reference;
    int tick;

    drain();
    quiet();
    reg_write(ADDR_WHEEL_TICK, 32'd16);
    reg_write(ADDR_BURST, 32'h0000_0802);
    tick = registers.tick();
    pairs = '{'{0, channel_count - 1}, '{channel_count / 2, channel_count / 2 - 1}};
    foreach (pairs[i]) begin
      channels = pairs[i];

      // alone, with an unpaced packet after each burst so that the picker
      // sees another channel between releases, as it does for two paced channels
      pace(channels[0], 16'h4000, 0);
      push_packet(channels[0], 1280, cycle + 1);
      unpaced = (channels[0] + 1) % channel_count;
      reference = -1;
      bursts[0] = 0;
      while (directed.size() != 0 || !queues.empty(channels[0]) || !queues.empty(unpaced)) begin
        step();
        if (!burst_starts(channels[0])) begin
          continue;
        end
        push_packet(unpaced, 64, cycle + tick);
        bursts[0]++;
        phase = cycle % tick;
        if (bursts[0] == 2) begin
          reference = phase;
        end else if (bursts[0] > 2 && phase != reference) begin
          fail($sformatf("paced channel %0d alone starts bursts at cycles %0d and %0d of the tick", channels[0],
                         reference, phase));
        end
      end
      if (reference < 0) begin
        fail($sformatf("paced channel %0d sent no burst released by the wheel", channels[0]));
      end
      note($sformatf("paced channel %0d starts its released bursts at cycle %0d of the tick", channels[0],
                     reference));

      // together, the second started two ticks after a release of the first,
      // so that each schedule of one falls between a schedule and a release of the other
      pace(channels[1], 16'h4000, 0);
      push_packet(channels[0], 1280, cycle + 1);
      bursts = '{0, 0};
      last = -1;
      while (bursts[1] == 0 || directed.size() != 0 || !queues.empty(channels[0]) || !queues.empty(channels[1])) begin
        step();
        foreach (channels[k]) begin
          if (!burst_starts(channels[k])) begin
            continue;
          end
          bursts[k]++;
          if (k == 0 && bursts[0] == 2) begin
            push_packet(channels[1], 1280, cycle + 2 * tick - 15);
          end
          phase = cycle % tick;
          if (bursts[k] > 1 && last != k && phase != reference) begin
            fail($sformatf("paced channel %0d starts a released burst at cycle %0d of the tick, %0d when alone",
                           channels[k], phase, reference));
          end
          last = k;
        end
      end
      drain();
      unpace(channels[0]);
      unpace(channels[1]);
    end
  endtask

  function automatic real gbps(longint bytes, longint cycles);
    return bytes * 8.0 / (cycles * period_ns);
  endfunction

  // throughput of the whole output over a window
  task automatic measure(int cycles, output real result);
    longint bytes;
    bytes = stream.payload_bytes;
    run(cycles);
    result = gbps(stream.payload_bytes - bytes, cycles);
  endtask

  // workload: whole rows on every channel at full rate

  task automatic test_workload();
    real result;
    traffic(0, channel_count - 1, 128, 1024, 128);
    source_on = 1;
    run(800);
    measure(4000, result);
    $display("FIGURE payload_gbps %.1f", result);
    if (result < 394.0) begin
      fail($sformatf("payload %.1f Gb/s is below 394 Gb/s", result));
    end
    drain();
    check_counters();
  endtask

  // latency: one packet into an idle block, both write-slot phases

  task automatic test_latency();
    int lengths [6] = '{64, 100, 128, 192, 256, 512};
    int gaps [6] = '{0, 1, 2, 3, 6, 20};
    int worst;
    int c;
    int beats;
    longint at;
    worst = 0;
    c = 5;
    for (int k = 0; k < 4; k++) begin
      pace(channel_count - 4 + k, 16'h2000, 4096);
    end
    for (int phase = 0; phase < 2; phase++) begin
      foreach (lengths[i]) begin
        foreach (gaps[g]) begin
          if (lengths[i] <= 64 && g > 0) begin
            continue;
          end
          c = (c + 23) % channel_count;
          wait_idle(12);
          while (cycle % 2 != phase) begin
            step();
          end
          watch_channel = c;
          watch_seen = -1;
          directed_start = -1;
          beats = (lengths[i] + 63) / 64;
          gen_packet[c]++;
          at = cycle + 1;
          for (int b = 0; b < beats; b++) begin
            push_beat(c, gen_packet[c], b, b == 0, b == beats - 1, 64 * beats - lengths[i], 0, at);
            at += (b == 0) ? 1 + gaps[g] : 1;
          end
          while (watch_seen < 0 && cycle < at + 60) begin
            step();
          end
          if (directed_start < 0) begin
            fail($sformatf("first beat on channel %0d not taken", c));
          end
          if (watch_seen < 0) begin
            fail($sformatf("no burst for the packet on channel %0d", c));
          end else begin
            note($sformatf("latency channel %0d bytes %0d gap %0d phase %0d: %0d cycles", c, lengths[i], gaps[g],
                           phase, watch_seen - directed_start));
            if (watch_seen - directed_start > worst) begin
              worst = watch_seen - directed_start;
            end
            if (watch_seen - directed_start > 10) begin
              fail($sformatf("burst control word of channel %0d after %0d cycles", c, watch_seen - directed_start));
            end
          end
          watch_channel = -1;
          drain();
        end
      end
    end
    $display("FIGURE ingress_latency_cycles %0d", worst);
  endtask

  // xoff: bound on bursts after an XOFF page, flowing and held in the output register

  task automatic test_xoff();
    int flowing [8] = '{3, 17, 18, 30, 33, 47, 50, 63};
    int c;
    int d;
    int bytes;
    longint start;
    logic [31:0] count_before;
    logic [31:0] count_after;

    // bursts flowing, pcs_ready high
    foreach (flowing[i]) begin
      flowing[i] = spread(flowing[i]);
      traffic(flowing[i], flowing[i], 256, 2048, 64);
    end
    source_on = 1;
    run(300);
    repeat (40) begin
      c = flowing[$urandom_range(7)];
      set_xon(c, 0);
      run($urandom_range(15, 40));
      set_xon(c, 1);
      run($urandom_range(3, 30));
    end
    drain();
    quiet();

    // control word held with pcs_ready low; on paced channels the cancel
    // must give the charge back, or the channel waits a thousand cycles
    for (int k = 0; k < 12; k++) begin
      bit paced;
      c = (7 + 13 * k) % channel_count;
      d = (c + 9) % channel_count;
      paced = k % 3 == 1;
      bytes = paced ? 128 : (k % 4 == 0) ? 40 : (k % 4 == 1) ? 64 : (k % 4 == 2) ? 100 : 128;
      if (paced) begin
        pace(c, 16'h0100, 64);
      end
      reg_read(ADDR_CANCELS, count_before);
      ready_low_until = FAR;
      if (k >= 6) begin
        push_packet(c, bytes, cycle + 1);
        push_packet(d, 48, cycle + 3);
      end else begin
        push_packet(c, bytes, cycle + 1);
      end
      for (int wait_cycles = 0; wait_cycles < 60 && !register_holds_burst(c); wait_cycles++) begin
        step();
      end
      if (!register_holds_burst(c)) begin
        fail($sformatf("no burst of channel %0d reached the output register", c));
      end
      run($urandom_range(0, 10));
      set_xon(c, 0);
      run(40);
      if (paced) begin
        check_status(c, 0);
      end
      run(260);
      ready_low_until = 0;
      run(40);
      watch_channel = c;
      watch_seen = -1;
      set_xon(c, 1);
      start = cycle;
      drain();
      if (watch_seen < 0 || watch_seen > start + 40) begin
        fail($sformatf("channel %0d resumes %0d cycles after XON", c, watch_seen - start));
      end
      watch_channel = -1;
      reg_read(ADDR_CANCELS, count_after);
      if (count_after - count_before != 1) begin
        fail($sformatf("CANCELS went from %0d to %0d for one held burst", count_before, count_after));
      end
      registers.counter[COUNT_CANCELS] = count_after;
      if (paced) begin
        unpace(c);
      end
    end

    // random pcs_ready with XOFF and XON on busy channels
    traffic(0, 15, 64, 1024, 64);
    ready_percent = 60;
    gap_percent = 10;
    source_on = 1;
    repeat (60) begin
      c = $urandom_range(15);
      set_xon(c, 0);
      run($urandom_range(5, 30));
      set_xon(c, 1);
      run($urandom_range(0, 20));
    end
    ready_percent = 100;
    drain();
    quiet();

    // sixteen channels spread over the range, each paced alone; the refund of
    // a held burst that left the credit negative ends the wait, and a channel
    // paced again starts from its allowance, not from the credit it had
    for (int k = 0; k < 16; k++) begin
      c = spread(4 * k);
      pace(c, 16'h0100, 64);
      ready_low_until = FAR;
      push_packet(c, 128, cycle + 1);
      for (int wait_cycles = 0; wait_cycles < 60 && !register_holds_burst(c); wait_cycles++) begin
        step();
      end
      if (!register_holds_burst(c)) begin
        fail($sformatf("no burst of channel %0d reached the output register", c));
      end
      set_xon(c, 0);
      run(40);
      check_status(c, 0);
      ready_low_until = 0;
      watch_channel = c;
      watch_seen = -1;
      set_xon(c, 1);
      start = cycle;
      drain();
      if (watch_seen < 0 || watch_seen > start + 40) begin
        fail($sformatf("paced channel %0d resumes %0d cycles after XON", c, watch_seen - start));
      end
      watch_channel = -1;
      unpace(c);
      pace(c, 16'h0100, 512);
      push_packet(c, 512, cycle + 1);
      start = cycle;
      while ((directed.size() != 0 || !queues.empty(c)) && cycle < start + 200) begin
        step();
      end
      if (!queues.empty(c)) begin
        fail($sformatf("channel %0d paced again with an allowance of 512 bytes holds back a 512-byte packet", c));
      end
      drain();
      unpace(c);
    end

    reg_read(ADDR_CANCELS, count_after);
    if (count_after < cancels_seen) begin
      fail($sformatf("CANCELS reads %0d with %0d cancels seen in the output register", count_after, cancels_seen));
    end
    $display("FIGURE xoff_latency_cycles %0d", xoff_worst);
    check_repacing();
  endtask

  // cancel: XOFF and XON four cycles apart over a multi-burst packet

  task automatic test_cancel();
    logic [127:0] status;
    logic [31:0] value;
    longint start;
    int c;
    int d;
    for (int mode = 0; mode < 3; mode++) begin
      quiet();
      if (mode == 2) begin
        traffic(channel_count - 8, channel_count - 1, 64, 512, 64);
        valid_percent = 40;
        source_on = 1;
      end
      ready_percent = (mode == 0) ? 100 : 60;
      for (int k = 0; k < 24; k++) begin
        c = (k * 11 + mode * 5) % (channel_count - 8);
        if (mode < 2) begin
          wait_idle(4);
        end
        start = cycle + 1;
        push_packet(c, 1024 - 8 * (k % 3), start);
        status = fc_target;
        status[c] = 1'b0;
        fc_page(page_of_channel(c), $urandom_range(7), status, start + k);
        fc_page(page_of_channel(c), $urandom_range(7), fc_target, start + k + 4);
        while (fc_queue.size() != 0 || directed.size() != 0) begin
          step();
        end
        if (mode < 2) begin
          drain();
        end
      end
      drain();
    end
    valid_percent = 100;
    ready_percent = 100;

    // cancelled burst followed by another control word in the output register
    reg_write(ADDR_BURST, 32'h0000_0402);
    for (int k = 0; k < 60; k++) begin
      c = $urandom_range(channel_count - 1);
      d = (c + 1 + $urandom_range(channel_count - 2)) % channel_count;
      ready_low_until = FAR;
      start = cycle + 1;
      push_packet(c, $urandom_range(1, 24), start);
      push_packet(d, $urandom_range(1, 24), start + 1);
      push_packet(c, $urandom_range(1, 24), start + 2);
      push_packet(d, $urandom_range(1, 24), start + 3);
      if (k % 2 == 1) begin
        ready_low_until = start + $urandom_range(4, 12);
        ready_percent = 50;
      end
      run($urandom_range(4, 14));
      set_xon(c, 0);
      run(20);
      ready_low_until = 0;
      ready_percent = 100;
      run(10);
      set_xon(c, 1);
      drain();
    end

    // hold the output register once it has a burst of c and the control word after it
    for (int k = 0; k < 40; k++) begin
      c = $urandom_range(channel_count - 1);
      d = (c + 1 + $urandom_range(channel_count - 2)) % channel_count;
      start = cycle + 1;
      for (int p = 0; p < 4; p++) begin
        push_packet(c, $urandom_range(1, 48), start + 2 * p);
        push_packet(d, $urandom_range(1, 48), start + 2 * p + 1);
      end
      ready_percent = (k % 2 == 0) ? 100 : 70;
      hold_channel = c;
      while (hold_channel >= 0 && cycle < start + 100) begin
        step();
      end
      if (hold_channel < 0) begin
        run($urandom_range(0, 3));
        set_xon(c, 0);
        run(20);
      end
      hold_channel = -1;
      ready_low_until = 0;
      ready_percent = 100;
      run(10);
      set_xon(c, 1);
      drain();
    end
    reg_write(ADDR_BURST, 32'h0000_0802);
    note($sformatf("%0d bursts seen cancelled in the output register, %0d control words lost their EOP_Format",
                   cancels_seen, formats_cleared));
    if (formats_cleared == 0) begin
      fail("no cancelled burst was followed by a control word in the output register");
    end
    reg_read(ADDR_CANCELS, value);
    if (value < cancels_seen) begin
      fail($sformatf("CANCELS reads %0d with %0d cancels seen in the output register", value, cancels_seen));
    end
  endtask

  // pool: a channel at XOFF fills its share, breaches, and many channels at XOFF

  task automatic drain_others(int channel, int limit = 20000);
    longint start;
    bit busy;
    start = cycle;
    source_on = 0;
    do begin
      step();
      busy = directed.size() != 0 || stream.burst_open || pcs_busy();
      for (int c = 0; c < channel_count; c++) begin
        if (c != channel) begin
          busy |= !queues.empty(c) || gen_beats[c] != 0;
        end
      end
      if (cycle - start > limit) begin
        fail("other channels did not drain");
        return;
      end
    end while (busy);
    run(40);
  endtask

  task automatic test_pool();
    real result;
    int x;
    int y;
    int beats;
    int sent;
    int breaches;
    bit blocked;
    longint window_bytes [MAX_CHANNELS];
    bit hogs [MAX_CHANNELS];
    logic [31:0] value;

    // one channel at XOFF filled with 64-byte packets
    x = 5;
    set_xon(x, 0);
    traffic(x, x, 64, 64, 64);
    traffic(16, 47, 128, 512, 128);
    source_on = 1;
    run(1500);
    if (!ing_afull[x]) begin
      fail($sformatf("ing_afull[%0d] low with the channel full", x));
    end
    measure(3000, result);
    note($sformatf("payload of the other channels %.1f Gb/s", result));
    if (result < 394.0) begin
      fail($sformatf("other channels fall to %.1f Gb/s with channel %0d full", result, x));
    end
    active[x] = 0;
    drain_others(x);
    check_status(x);
    check_pool();
    reg_expect(ADDR_DROP_BREACH);
    set_xon(x, 1);
    drain();
    quiet();

    // breach of ing_afull in the middle of a packet
    breaches = 0;
    for (int k = 0; k < 3; k++) begin
      y = (40 + 7 * k) % channel_count;
      beats = (k == 1) ? 3 : 4;
      set_xon(y, 0);
      sent = 0;
      blocked = 0;
      while (!blocked && sent < 200) begin
        if (afull_history[0][y]) begin
          if (sent % beats == 0) begin
            fail($sformatf("ing_afull[%0d] rose at the end of a packet", y));
            break;
          end
          blocked = 1;
        end else begin
          push_beat(y, 2000 + sent / beats, sent % beats, sent % beats == 0, sent % beats == beats - 1, 5, 0,
                    cycle + 1);
          sent++;
          if (sent % beats != 0) begin
            push_beat(y, 2000 + sent / beats, sent % beats, 0, sent % beats == beats - 1, 5, 0, cycle + 2);
            sent++;
          end
          while (directed.size() != 0) begin
            step();
          end
          run(6);
        end
      end
      run(4);
      if (!(afull_history[0][y] && afull_history[1][y] && afull_history[2][y] && afull_history[3][y])) begin
        fail($sformatf("ing_afull[%0d] did not stay high", y));
      end
      while (sent % beats != 0) begin
        push_beat(y, 2000 + sent / beats, sent % beats, 0, sent % beats == beats - 1, 5, 0, cycle + 1 + sent % beats);
        sent++;
      end
      while (directed.size() != 0) begin
        step();
      end
      breaches++;
      if (queues.events[COUNT_DROP_BREACH] != breaches) begin
        fail($sformatf("the beat on channel %0d did not breach ing_afull", y));
        breaches = queues.events[COUNT_DROP_BREACH];
      end
      run(20);
      reg_expect(ADDR_DROP_BREACH);
      set_xon(y, 1);
      drain();
    end

    // two thirds of the channels at XOFF with traffic for all
    for (int c = 0; c < channel_count; c++) begin
      hogs[c] = (c * 5 + 3) % channel_count < (2 * channel_count + 1) / 3;
      fc_target[c] = !hogs[c];
    end
    fc_all_pages(fc_target, cycle + 1);
    traffic(0, channel_count - 1, 128, 384, 128);
    source_on = 1;
    run(1500);
    check_pool();
    for (int window = 0; window < 4; window++) begin
      for (int c = 0; c < channel_count; c++) begin
        window_bytes[c] = stream.channel_bytes[c];
      end
      measure(600, result);
      note($sformatf("XON channels deliver %.1f Gb/s", result));
      for (int c = 0; c < channel_count; c++) begin
        if (!hogs[c] && stream.channel_bytes[c] == window_bytes[c]) begin
          fail($sformatf("XON channel %0d delivers nothing for 600 cycles", c));
        end
        if (hogs[c] && stream.channel_bytes[c] != window_bytes[c] && window > 0) begin
          fail($sformatf("XOFF channel %0d delivers data", c));
        end
      end
    end
    fc_target = '1;
    fc_all_pages(fc_target, cycle + 1);
    drain();
    check_counters();
  endtask

  // pacing: rates, many channels negative at once, and slow channels past the wheel

  task automatic test_pacing();
    int rates [8] = '{16'h0400, 16'h0800, 16'h0C00, 16'h1000, 16'h1800, 16'h2000, 16'h0280, 16'h3000};
    int allowances [8] = '{512, 1024, 2048, 4096, 300, 700, 256, 1500};
    int paced [8];
    longint charged_before [MAX_CHANNELS];
    longint charged;
    longint lower;
    int c;
    int ticks;
    int first;
    int slow [2] = '{20, 21};
    int slow_rate [2] = '{16'h0180, 16'h0100};
    longint start;

    // part A: eight paced channels with backlogs next to unpaced traffic
    for (int i = 0; i < slot_count; i++) begin
      paced[i] = i * channel_count / 8 + 2;
      pace(paced[i], rates[i], allowances[i]);
      traffic(paced[i], paced[i], 256, 1024, 64);
    end
    traffic(3, 7, 128, 512, 128);
    source_on = 1;
    run(1000);
    for (int k = 0; k < channel_count; k++) begin
      charged_before[k] = stream.channel_charged[k];
    end
    run(5000);
    ticks = 5000 / registers.tick() - 1;
    for (int i = 0; i < slot_count; i++) begin
      c = paced[i];
      charged = stream.channel_charged[c] - charged_before[c];
      lower = longint'(rates[i]) * ticks / 256 - allowances[i] - 2 * 128 * registers.max_rows();
      note($sformatf("channel %0d rate %0d B/tick is charged %0d bytes in %0d ticks", c, rates[i] / 256, charged,
                     ticks));
      if (charged < lower) begin
        fail($sformatf("paced channel %0d is charged %0d bytes, at least %0d expected", c, charged, lower));
      end
    end
    drain();
    run(300);
    check_status(paced[3], 0);

    // credit stops at the allowance while a channel is idle
    quiet();
    run(3000);
    c = paced[7];
    charged_before[c] = stream.channel_charged[c];
    traffic(c, c, 1024, 1024, 64);
    source_on = 1;
    run(600);
    charged = stream.channel_charged[c] - charged_before[c];
    lower = 1500 + longint'(16'h3000) * (600 / registers.tick() - 1) / 256 - 2 * 128 * registers.max_rows() - 600;
    note($sformatf("channel %0d is charged %0d bytes after an idle time", c, charged));
    if (charged < lower) begin
      fail($sformatf("paced channel %0d is charged %0d bytes after an idle time, at least %0d expected", c, charged,
                     lower));
    end
    drain();
    for (int i = 0; i < slot_count; i++) begin
      unpace(paced[i]);
    end
    quiet();

    // part B and C: wheel tick 4, 24 channels negative together, two slow channels
    reg_write(ADDR_WHEEL_TICK, 32'd4);
    reg_write(ADDR_BURST, 32'h0000_0804);
    first = channel_count - 24;
    for (int k = first; k < channel_count; k++) begin
      pace(k, 16'h0100, 128);
      traffic(k, k, 256, 256, 64);
    end
    for (int i = 0; i < 2; i++) begin
      pace(slow[i], slow_rate[i], 0);
      traffic(slow[i], slow[i], 256 * (2 - i), 256 * (2 - i), 64);
      slow_watch_rate[slow[i]] = slow_rate[i];
    end
    source_on = 1;
    run(200);
    start = cycle;
    for (int k = 0; k < channel_count; k++) begin
      charged_before[k] = stream.channel_charged[k];
    end
    while (slow_last[slow[0]] < 0 || cycle != slow_last[slow[0]] + 60) begin
      step();
    end
    check_status(slow[0], 1);
    run(6000 - (cycle - start));
    ticks = 6000 / 4 - 1;
    for (int k = first; k < channel_count; k++) begin
      charged = stream.channel_charged[k] - charged_before[k];
      lower = longint'(ticks) - 128 - 2 * 256;
      if (charged < lower) begin
        fail($sformatf("paced channel %0d is charged %0d bytes, at least %0d expected", k, charged, lower));
      end
    end
    for (int i = 0; i < 2; i++) begin
      note($sformatf("slow channel %0d: %0d bursts timed", slow[i], slow_timed[slow[i]]));
      if (slow_timed[slow[i]] < 2) begin
        fail($sformatf("slow channel %0d sent only %0d timed bursts", slow[i], slow_timed[slow[i]]));
      end
      slow_watch_rate[slow[i]] = 0;
    end
    source_on = 0;
    for (int k = first; k < channel_count; k++) begin
      unpace(k);
    end
    unpace(slow[0]);
    unpace(slow[1]);
    drain();
    check_release_phase();
  endtask

  // calendar: eight lanes per cycle, Reset Calendar anywhere, 1 to 8 pages

  task automatic test_calendar();
    int page_list [8] = '{1, 2, 3, 4, 5, 6, 7, 8};
    int pages;
    int entry;
    int c;
    logic [31:0] value;
    traffic(0, channel_count - 1, 64, 640, 64);
    valid_percent = 70;
    ready_percent = 80;
    source_on = 1;
    foreach (page_list[i]) begin
      pages = page_list[i];
      fc_random = 0;
      reg_write(ADDR_CAL_PAGES, 32'(pages));
      for (int k = 0; k < 6 + 2 * pages; k++) begin
        entry = $urandom_range(16 * pages - 1);
        if ($urandom_range(9) == 0) begin
          value = 32'h40;
        end else if (k % 3 == 0 && entry > 0) begin
          value = registers.cal_entry[entry - 1];
        end else begin
          value = $urandom_range(channel_count - 1);
        end
        reg_write(ADDR_CAL_ENTRY + 16'(entry), value | 32'($urandom_range(1) << 7));
      end
      fc_target = '1;
      fc_all_pages(fc_target, cycle + 1);
      run(2);
      fc_random = 1;
      fc_lane_percent = 40;
      fc_xoff_percent = 6;
      fc_reset_percent = 10;
      run(700);
      fc_random = 0;
      for (int e = 0; e < entry_count; e++) begin
        fc_target[e] = $urandom_range(99) >= 15;
      end
      fc_all_pages(fc_target, cycle + 1);
      run(4);
      repeat (6) begin
        c = $urandom_range(channel_count - 1);
        check_status(c);
      end

      // one page at XOFF while each lane alone carries another page, placed
      // there by a Reset Calendar lane in the cycle before; a lane writes its
      // own page only, so the channels of the victim page stay at XOFF
      if (pages < 3) begin
        continue;
      end
      for (int p = 0; p < pages; p++) begin
        bit named;
        named = 0;
        for (int e = 16 * p; e < 16 * p + 16; e++) begin
          named |= !registers.cal_entry[e][6];
        end
        if (!named) begin
          reg_write(ADDR_CAL_ENTRY + 16'(16 * p + $urandom_range(15)), $urandom_range(channel_count - 1));
        end
      end
      for (int victim = 2; victim < pages; victim++) begin
        int checked;
        longint at;
        for (int e = 0; e < entry_count; e++) begin
          fc_target[e] = e / 16 != victim;
        end
        fc_all_pages(fc_target, cycle + 1);
        run(12);
        at = cycle + 1;
        for (int lane = 0; lane < slot_count; lane++) begin
          fc_lanes(8'((1 << $urandom_range(1, victim - 1)) - 1), 8'h01, at);
          fc_lanes(8'(1 << lane), 8'($urandom) & ~8'(1 << lane), at + 1);
          at += 3;
        end
        while (fc_queue.size() != 0) begin
          step();
        end
        run(12);
        checked = 0;
        for (int e = 16 * victim; e < 16 * victim + 16 && checked < 2; e++) begin
          if (!registers.cal_entry[e][6] && registers.cal_entry[e][5:0] < channel_count) begin
            check_status(registers.cal_entry[e][5:0]);
            checked++;
          end
        end
      end
    end
    fc_target = '1;
    fc_all_pages(fc_target, cycle + 1);
    drain();
  endtask

  // bursts: BurstShort from 32 bytes to BurstMax, short packets beyond a row boundary

  task automatic test_bursts();
    int settings [11][2] = '{'{1, 4}, '{1, 16}, '{2, 8}, '{2, 32}, '{3, 24}, '{3, 48}, '{4, 64}, '{4, 4}, '{2, 16},
                             '{2, 100}, '{1, 2}};
    int whole_rows [6] = '{4, 3, 2, 4, 3, 4};
    int rows;
    int c;
    foreach (settings[i]) begin
      drain();
      quiet();
      reg_write(ADDR_BURST, 32'(settings[i][1] << 8 | settings[i][0]));
      traffic(0, 7, 1, 64, 1);
      traffic(8, 15, 129, 192, 1);
      traffic(16, 23, 257, 320, 1);
      traffic(24, 31, 1, 600, 1);
      ready_percent = (i % 2 == 1) ? 70 : 100;
      source_on = 1;
      run(700);
      source_on = 0;
      ready_percent = 100;
      drain();

      // lone packets into an idle block
      for (int k = 0; k < 4; k++) begin
        c = $urandom_range(channel_count - 1);
        push_packet(c, (k < 2) ? $urandom_range(1, 64) : $urandom_range(129, 192), cycle + 1);
        wait_idle(8);
      end
    end

    // packets queued whole at XOFF, so that the pool is used over and over at
    // every position within a burst; each stays within its guarantee
    drain();
    rows = registers.guarantee() + registers.afull_allowance();
    foreach (whole_rows[i]) begin
      reg_write(ADDR_BURST, 32'(8 << 8 | whole_rows[i]));
      fc_target = '0;
      fc_all_pages(fc_target, cycle + 1);
      run(12);
      for (int k = 0; k < channel_count; k++) begin
        push_packet(k, $urandom_range(128 * rows - 127, 128 * rows), cycle + 1);
      end
      while (directed.size() != 0) begin
        step();
      end
      run(12);
      for (int k = 0; k < channel_count; k++) begin
        stream.whole[k] = 1;
      end
      fc_target = '1;
      fc_all_pages(fc_target, cycle + 1);
      drain();
      for (int k = 0; k < channel_count; k++) begin
        stream.whole[k] = 0;
      end
    end
    note($sformatf("%0d bursts of packets queued whole", stream.whole_bursts));
    if (stream.whole_bursts < channel_count * $size(whole_rows)) begin
      fail("packets queued whole were not sent");
    end
    reg_write(ADDR_BURST, 32'h0000_0802);
    check_guarantee_edge();
  endtask

  // resets: core alone and ring alone, in traffic, with an access in flight

  task automatic core_reset(int hold);
    core_rst_n = 1'b0;
    reset_assert = cycle;
    ready_after_reset = -1;
    reset_assert_time = $realtime;
    run(hold);
    core_rst_n = 1'b1;
    reset_release = cycle;
    reset_release_time = $realtime;
    sweep_end_time = reset_release_time + (0.5 + 132) * period_ns * 1ns;
  endtask

  // whole core cycles until the ring agent next drives the ring pins
  function automatic int cycles_to_ring_edge();
    realtime to_edge;
    to_edge = RING_PHASE + RING_PERIOD * ($floor(($realtime - RING_PHASE) / RING_PERIOD) + 1) - $realtime;
    return int'($floor(to_edge / (period_ns * 1ns)));
  endfunction

  task automatic wait_response(int limit, output bit got);
    longint start;
    start = cycle;
    got = 0;
    while (!ring_got && cycle - start < limit) begin
      step();
    end
    got = ring_got;
  endtask

  task automatic test_resets();
    logic [63:0] word;
    logic [31:0] value;
    logic [31:0] written;
    bit got;
    realtime sent;
    longint start;

    for (int round = 0; round < 2; round++) begin
      traffic(0, channel_count - 1, 64, 1024, 64);
      ready_percent = 70;
      gap_percent = 10;
      source_on = 1;
      run(300);
      reg_write(ADDR_WHEEL_TICK, 32'h0123);
      reg_write(ADDR_CH_RATE + 16'd5, 32'h1234_5678);
      reg_write(ADDR_CAL_ENTRY + 16'd70, 32'h05);
      reg_write(ADDR_POOL_CFG, pool_value(1, 10));
      run(100);

      // core reset with a write in flight
      ring_tag++;
      word = {1'b0, 1'b1, 2'b00, ring_node_id, 6'(ring_tag), ADDR_CH_BURST + 16'd9, 32'h0000_1111};
      ring_got = 0;
      ring_queue.push_back(word);
      while (!ring_waiting) begin
        step();
      end
      run($urandom_range(0, 12) + 6 * round);
      core_reset(40);
      wait_response(400, got);
      if (!got) begin
        fail("no response to the access in flight at the core reset");
      end else if (ring_response_time > reset_assert_time + 4 * period_ns * 1ns + 6 * RING_PERIOD &&
                   !ring_response[61]) begin
        fail("access in flight at the core reset answered without error");
      end

      // an access in the first cycle after the reset ends
      while (cycle < reset_release + 3) begin
        step();
      end
      ring_tag++;
      word = {1'b0, 1'b1, 2'b00, ring_node_id, 6'(ring_tag), ADDR_CH_BURST + 16'd9, 32'h0000_2222};
      ring_got = 0;
      ring_queue.push_back(word);
      while (!ring_waiting) begin
        step();
      end
      sent = ring_request_time;
      wait_response(400, got);
      if (!got) begin
        fail("no response to the access after the core reset");
      end else if (core_busy_sure(sent) && !ring_response[61]) begin
        fail("access during the wheel sweep answered without error");
      end
      wait_ring_served();

      // reset values, no replayed write
      reg_expect(ADDR_CH_BURST + 16'd9);
      reg_expect(ADDR_WHEEL_TICK);
      reg_expect(ADDR_CH_RATE + 16'd5);
      reg_expect(ADDR_CAL_ENTRY + 16'd70);
      reg_expect(ADDR_POOL_CFG);
      reg_expect(ADDR_CONTROL);
      check_counters();
      check_pool();
      check_status(9);
      keep_pool_bound();
      run(200);
      reg_expect(ADDR_CH_BURST + 16'd9);

      // requests meeting the start of a core reset at other offsets
      for (int k = 0; k < 4; k++) begin
        ring_tag++;
        word = {1'b0, 1'b0, 2'b00, ring_node_id, 6'(ring_tag), ADDR_BURST, 32'h0};
        ring_got = 0;
        ring_queue.push_back(word);
        while (!ring_waiting) begin
          step();
        end
        run(8 * k + 4 * round + 2);
        core_reset(4);
        wait_response(400, got);
        if (!got) begin
          fail("no response to the access in flight at the core reset");
        end else if (ring_response_time > reset_assert_time + 4 * period_ns * 1ns + 6 * RING_PERIOD &&
                     !ring_response[61]) begin
          fail("access in flight at the core reset answered without error");
        end
        wait_ring_served();
        reg_expect(ADDR_BURST);
      end

      // a core reset asserted 0 to 8 core cycles before a request reaches the ring pins
      for (int lead = round; lead < 9; lead += 2) begin
        start = cycle;
        while (cycles_to_ring_edge() != lead && cycle < start + 100) begin
          step();
        end
        ring_tag++;
        word = {1'b0, 1'b0, 2'b00, ring_node_id, 6'(ring_tag), ADDR_BURST, 32'h0};
        ring_got = 0;
        ring_queue.push_back(word);
        core_reset(4);
        wait_response(400, got);
        if (!got) begin
          fail("no response to an access that meets a core reset");
        end else if (ring_response_time > reset_assert_time + 4 * period_ns * 1ns + 6 * RING_PERIOD &&
                     !ring_response[61]) begin
          fail("access that meets a core reset answered without error");
        end
        wait_ring_served();
        reg_expect(ADDR_BURST);
      end

      // ring reset with a write in flight, core traffic going on
      traffic(0, channel_count - 1, 64, 1024, 64);
      source_on = 1;
      run(200);
      ring_tag++;
      written = 32'hA5A5_0000 | round;
      word = {1'b0, 1'b1, 2'b00, ring_node_id, 6'(ring_tag), ADDR_CH_RATE + 16'd12, written};
      ring_got = 0;
      ring_queue.push_back(word);
      while (!ring_waiting) begin
        step();
      end
      run(round * 9);
      ring_reset_start = 1;
      ring_reset_left = 6;
      while (ring_reset_release < ring_reset_assert) begin
        step();
      end
      while (rcycle < ring_reset_release + 2) begin
        step();
      end

      // the first access after it is served normally
      ring_tag++;
      word = {1'b0, 1'b1, 2'b00, ring_node_id, 6'(ring_tag), ADDR_CH_RATE + 16'd12, 32'h0BAD_F00D};
      ring_got = 0;
      ring_queue.push_back(word);
      wait_response(400, got);
      if (!got) begin
        fail("no response to the first access after the ring reset");
      end else if (ring_response[61] || ring_response[31:0] != 32'h0BAD_F00D) begin
        fail($sformatf("first access after the ring reset answered %h", ring_response));
      end
      registers.write(ADDR_CH_RATE + 16'd12, 32'h0BAD_F00D);
      reg_expect(ADDR_CH_RATE + 16'd12);
      ring_pass_percent = 30;
      run(300);
      ring_pass_percent = 0;
      reg_expect(ADDR_CH_RATE + 16'd12);
      reg_expect(ADDR_WHEEL_TICK);
      drain();
    end
  endtask

  // malformed input with random valid and ready

  task automatic test_malformed();
    int c;
    traffic(0, channel_count - 1, 1, 700, 1);
    for (int k = 0; k < channel_count; k++) begin
      error_percent[k] = 5;
    end
    valid_percent = 70;
    ready_percent = 60;
    gap_percent = 10;
    gap_max = 4;
    forced_end_percent = 2;
    orphan_percent = 2;
    if (channel_count < all_channels) begin
      traffic(channel_count, all_channels - 1, 1, 400, 1);
      invalid_percent = 3;
    end
    source_on = 1;
    run(5000);
    drain();
    invalid_percent = 0;
    note($sformatf("forced ends %0d, orphans %0d, packets on invalid channels %0d", queues.events[COUNT_FORCED_END],
                   queues.events[COUNT_DROP_ORPHAN], queues.events[COUNT_DROP_CHANNEL]));
    if (queues.events[COUNT_FORCED_END] == 0 || queues.events[COUNT_DROP_ORPHAN] == 0 ||
        channel_count < all_channels && queues.events[COUNT_DROP_CHANNEL] == 0) begin
      fail("malformed input not produced");
    end
    check_counters();
    reg_expect(ADDR_CANCELS);
    quiet();
    valid_percent = 100;
    ready_percent = 100;

    // open packet bit
    c = 9;
    push_beat(c, 3000, 0, 1, 0, 0, 0, cycle + 1);
    run(30);
    check_status(c);
    push_beat(c, 3000, 1, 0, 1, 17, 0, cycle + 1);
    run(30);
    check_status(c);
    drain();

    // counters hold at all ones
    reg_write(ADDR_DROP_ORPHAN, 32'hFFFF_FFFE);
    for (int k = 0; k < 3; k++) begin
      push_beat(12 + k, 3001, 0, 0, 1, 3, 0, cycle + 1);
      run(4);
    end
    reg_write(ADDR_FORCED_END, 32'hFFFF_FFFF);
    push_beat(20, 3002, 0, 1, 0, 0, 0, cycle + 1);
    push_beat(20, 3002, 1, 0, 0, 0, 0, cycle + 2);
    push_beat(20, 3003, 0, 1, 1, 9, 0, cycle + 3);
    run(20);
    drain();
    check_counters();
  endtask

  // words for other nodes, a response behind passing words, and an overrun

  task automatic ring_passing();
    logic [63:0] word;
    bit got;

    // words for other nodes, around and between requests
    for (int i = 0; i < 6; i++) begin
      ring_queue.push_back({1'b0, 1'($urandom), 2'($urandom), ring_node_id ^ 6'(1 << i), 6'($urandom), 16'($urandom),
                            32'($urandom)});
      ring_queue.push_back({1'b1, 1'($urandom), 2'($urandom), ring_node_id, 6'($urandom), 16'($urandom),
                            32'($urandom)});
    end
    ring_pass_percent = 50;
    for (int k = 0; k < 16; k++) begin
      reg_expect(ADDR_CH_BURST + 16'($urandom_range(channel_count - 1)));
    end
    ring_pass_percent = 0;

    // a response waits for a free cycle
    ring_tag++;
    word = {1'b0, 1'b0, 2'b00, ring_node_id, 6'(ring_tag), ADDR_ID, 32'h0};
    ring_got = 0;
    ring_queue.push_back(word);
    for (int k = 0; k < 24; k++) begin
      ring_queue.push_back(ring_random_word());
    end
    wait_response(2000, got);
    if (!got || ring_response[31:0] != registers.read(ADDR_ID) || ring_response[61]) begin
      fail($sformatf("read of ID behind passing words answered %h", ring_response));
    end

    // overrun
    while (ring_queue.size() != 0) begin
      step();
    end
    ring_tag++;
    word = {1'b0, 1'b0, 2'b00, ring_node_id, 6'(ring_tag), ADDR_BURST, 32'h0};
    ring_got = 0;
    ring_queue.push_back(word);
    ring_queue.push_back({1'b0, 1'b1, 2'b00, ring_node_id, 6'(ring_tag + 1), ADDR_CONTROL, 32'h0});
    wait_response(2000, got);
    if (!got || ring_response[31:0] != registers.read(ADDR_BURST) || !ring_response[60]) begin
      fail($sformatf("overrun not reported: %h", ring_response));
    end
    ring_got = 0;
    run(200);
    if (ring_got) begin
      fail("discarded request answered");
    end
    reg_expect(ADDR_CONTROL);
    reg_expect(ADDR_BURST);
  endtask

  // ring: registers, pass-through, overrun, and the effect of each setting

  task automatic test_ring();
    logic [15:0] globals [7] = '{ADDR_ID, ADDR_CONTROL, ADDR_BURST, ADDR_WHEEL_TICK, ADDR_CAL_PAGES, ADDR_POOL_CFG,
                                 ADDR_CANCELS};
    int channels [8] = '{0, 1, 2, 4, 8, 16, 32, 63};
    int entries [12] = '{0, 1, 2, 4, 8, 16, 32, 47, 48, 63, 64, 127};
    logic [15:0] unmapped [$] = '{16'h0007, 16'h000D, 16'h00FF, 16'h0140, 16'h01FF, 16'h0240, 16'h0340, 16'h0440,
                                  16'h0580, 16'h05FF, 16'h0600, 16'h0800, 16'h8000, 16'hFFFF};
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] old_value;
    int longest;
    longint start;
    int odd_rows [4] = '{5, 0, 1, 7};

    channels[7] = channel_count - 1;
    entries[7] = channel_count - 1;
    entries[8] = channel_count;
    if (channel_count < all_channels) begin
      unmapped.push_back(ADDR_CH_CFG + 16'(channel_count));
      unmapped.push_back(ADDR_CH_RATE + 16'(all_channels - 1));
      unmapped.push_back(ADDR_CH_BURST + 16'(channel_count));
      unmapped.push_back(ADDR_CH_STATUS + 16'(channel_count));
      unmapped.push_back(ADDR_CH_STATUS + 16'(all_channels - 1));
    end

    // reset values
    foreach (globals[i]) begin
      reg_expect(globals[i]);
    end
    check_counters();
    check_pool();
    foreach (channels[i]) begin
      reg_expect(ADDR_CH_CFG + 16'(channels[i]));
      reg_expect(ADDR_CH_RATE + 16'(channels[i]));
      reg_expect(ADDR_CH_BURST + 16'(channels[i]));
      check_status(channels[i], 0);
    end
    foreach (entries[i]) begin
      reg_expect(ADDR_CAL_ENTRY + 16'(entries[i]));
    end

    // write and read back, reserved bits included
    for (int k = 0; k < 24; k++) begin
      case (k % 8)
        0: address = ADDR_BURST;
        1: address = ADDR_WHEEL_TICK;
        2: address = ADDR_CAL_PAGES;
        3: address = ADDR_POOL_CFG;
        4: address = ADDR_CH_CFG + 16'($urandom_range(channel_count - 1));
        5: address = ADDR_CH_RATE + 16'($urandom_range(channel_count - 1));
        6: address = ADDR_CH_BURST + 16'($urandom_range(channel_count - 1));
        default: address = ADDR_CAL_ENTRY + 16'($urandom_range(ENTRIES - 1));
      endcase
      if (k < 16 && k % 8 == 4) begin
        address = ADDR_CH_CFG + 16'(channels[k % 8]);
      end
      old_value = registers.read(address);
      value = $urandom;
      if (address == ADDR_BURST) begin
        value[14:8] = $urandom_range(4, 64);
      end
      reg_write(address, value);
      reg_expect(address);
      reg_write(address, old_value);
    end
    for (int i = 0; i < 5; i++) begin
      reg_write(ADDR_DROP_CHANNEL + 16'(i), $urandom);
      reg_expect(ADDR_DROP_CHANNEL + 16'(i));
      reg_write(ADDR_DROP_CHANNEL + 16'(i), 0);
    end
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h1);

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], $urandom);
      reg_read(unmapped[i], value);
    end
    reg_expect(ADDR_CH_CFG);
    reg_expect(ADDR_CH_RATE + 16'(channel_count - 1));
    reg_expect(ADDR_CAL_ENTRY);
    reg_expect(ADDR_CAL_ENTRY + 16'd127);
    reg_expect(ADDR_CONTROL);
    reg_write(ADDR_ID, $urandom);
    reg_expect(ADDR_ID);
    reg_write(ADDR_POOL, $urandom);
    check_pool();
    reg_write(ADDR_CH_STATUS + 16'd3, $urandom);
    check_status(3, 0);

    ring_passing();

    // effects with traffic
    traffic(0, 31, 128, 1024, 128);
    source_on = 1;
    run(300);
    reg_write(ADDR_CONTROL, 32'h0);
    run(200);
    reg_write(ADDR_CONTROL, 32'h1);
    run(200);
    reg_write(ADDR_CH_CFG + 16'd3, registers.ch_cfg[3] & ~32'h1);
    reg_write(ADDR_CH_CFG + 16'd4, registers.ch_cfg[4] & ~32'h1);
    run(300);
    reg_write(ADDR_CH_CFG + 16'd3, registers.ch_cfg[3] | 32'h1);
    reg_write(ADDR_CH_CFG + 16'd4, registers.ch_cfg[4] | 32'h1);
    run(100);

    // BurstMax values outside 1 to 4 act as 4
    traffic(0, 31, 1024, 2048, 128);
    foreach (odd_rows[i]) begin
      int rows;
      rows = odd_rows[i];
      drain();
      reg_write(ADDR_BURST, 32'(8 << 8 | rows));
      source_on = 1;
      stream.longest = 0;
      run(600);
      longest = stream.longest;
      if (longest != registers.max_words()) begin
        fail($sformatf("BURST.max_rows %0d gives bursts of up to %0d words, %0d expected", rows, longest,
                       registers.max_words()));
      end
    end
    drain();
    reg_write(ADDR_BURST, 32'h0000_0802);

    // wheel tick below 4 acts as 4
    quiet();
    reg_write(ADDR_WHEEL_TICK, 32'd1);
    pace(6, 16'h0800, 256);
    traffic(6, 6, 512, 1024, 64);
    source_on = 1;
    run(200);
    start = stream.channel_charged[6];
    run(3000);
    if (stream.channel_charged[6] - start < 8 * (3000 / 4 - 1) - 256 - 2 * 256) begin
      fail($sformatf("channel 6 paced at 8 B per tick is charged %0d bytes in 3000 cycles",
                     stream.channel_charged[6] - start));
    end
    source_on = 0;
    unpace(6);
    drain();
    reg_write(ADDR_WHEEL_TICK, 32'd16);

    // CAL_PAGES 0 acts as 1, above 8 as 8
    quiet();
    fc_target[17] = 1'b0;
    fc_all_pages(fc_target, cycle + 1);
    run(4);
    check_status(17);
    reg_write(ADDR_CAL_PAGES, 32'd0);
    run(4);
    check_status(17);
    reg_write(ADDR_CAL_ENTRY + 16'd100, 32'd9);
    reg_write(ADDR_CAL_PAGES, 32'd12);
    fc_target[100] = 1'b0;
    fc_all_pages(fc_target, cycle + 1);
    run(4);
    check_status(9);
    check_status(17);
    reg_write(ADDR_CAL_PAGES, 32'd6);
    run(4);
    check_status(9);
    reg_write(ADDR_CAL_PAGES, 32'((channel_count + 15) / 16));
    fc_target = '1;
    fc_all_pages(fc_target, cycle + 1);
    run(4);
    check_status(17);

    // share below 4 acts as 4, and other pool settings
    reg_write(ADDR_CH_CFG + 16'd7, {7'd0, 9'd2, 16'h0001});
    reg_write(ADDR_CH_CFG + 16'd8, {7'd0, 9'd300, 16'h0001});
    reg_write(ADDR_POOL_CFG, pool_value(1, 16));
    set_xon(7, 0);
    set_xon(8, 0);
    traffic(0, 15, 128, 512, 128);
    source_on = 1;
    run(1500);
    set_xon(7, 1);
    set_xon(8, 1);
    drain();
    check_counters();
    check_config_timing();
  endtask

  // single channel throughput, and rows freed while a pool is nearly empty

  task automatic test_single();
    real result;
    int c;
    traffic(9, 9, 128, 128, 128);
    source_on = 1;
    run(500);
    measure(3000, result);
    note($sformatf("single channel payload %.1f Gb/s", result));
    if (result < 394.0) begin
      fail($sformatf("one channel with 128-byte packets reaches only %.1f Gb/s", result));
    end
    drain();
    quiet();

    // nearly empty pool, BurstMax 512
    reg_write(ADDR_BURST, 32'h0000_0804);
    reg_write(ADDR_POOL_CFG, pool_value(1, 4));
    for (int k = 20; k < channel_count; k++) begin
      fc_target[k] = 1'b0;
    end
    fc_all_pages(fc_target, cycle + 1);
    traffic(20, channel_count - 1, 128, 256, 128);
    source_on = 1;
    run(1500);
    for (int k = 20; k < channel_count; k++) begin
      active[k] = 0;
    end
    traffic(0, 7, 1024, 2048, 128);
    run(300);
    check_pool();

    // two-beat packets whose second beat comes 20 cycles late
    for (int k = 0; k < 30; k++) begin
      run($urandom_range(20, 60));
      c = 8 + k % 8;
      while (mid_row >= 0 || directed.size() != 0 || afull_history[0][c]) begin
        step();
      end
      gen_packet[c]++;
      push_beat(c, gen_packet[c], 0, 1, 0, 0, 0, cycle + 1);
      push_beat(c, gen_packet[c], 1, 0, 1, $urandom_range(63), 0, cycle + 21);
      while (directed.size() != 0) begin
        step();
      end
    end
    fc_target = '1;
    fc_all_pages(fc_target, cycle + 1);
    drain();
    check_counters();
  endtask

  // isolation: one channel alone at line rate, then channels at XOFF filled to their share beside busy ones

  task automatic test_isolation();
    real result;
    int held_count;
    int least;
    bit held [MAX_CHANNELS];
    bit waiting [MAX_CHANNELS];
    longint window_bytes [MAX_CHANNELS];
    longint bytes;

    // one channel alone keeps the line rate within its share
    traffic(9, 9, 128, 128, 128);
    source_on = 1;
    run(500);
    measure(3000, result);
    note($sformatf("single channel payload %.1f Gb/s", result));
    if (result < 394.0) begin
      fail($sformatf("one channel with 128-byte packets reaches only %.1f Gb/s", result));
    end
    drain();
    quiet();

    // twelve channels at XOFF, spread over the range with the top channel among them
    held_count = 12;
    for (int c = 0; c < channel_count; c++) begin
      held[c] = 0;
    end
    for (int k = 0; k < held_count; k++) begin
      held[channel_count - 1 - k * channel_count / held_count] = 1;
    end
    for (int c = 0; c < channel_count; c++) begin
      fc_target[c] = !held[c];
    end
    fc_all_pages(fc_target, cycle + 1);
    run(12);
    share_watch = 1;
    for (int c = 0; c < channel_count; c++) begin
      if (held[c]) begin
        traffic(c, c, 64, 64, 64);
      end
    end
    source_on = 1;
    run(600);
    least = registers.share(0) - registers.afull_allowance();
    for (int c = 0; c < channel_count; c++) begin
      if (held[c] && (!ing_afull[c] || rows_low[c] < least)) begin
        fail($sformatf("channel %0d at XOFF stops at %0d rows with ing_afull %0d, its share is %0d", c, rows_low[c],
                       ing_afull[c], registers.share(c)));
      end
    end

    // the others at line rate beside them; one with data queued delivers within the window
    for (int c = 0; c < channel_count; c++) begin
      if (!held[c]) begin
        traffic(c, c, 128, 512, 128);
        isolated[c] = 1;
      end
    end
    run(1000);
    bytes = stream.payload_bytes;
    for (int window = 0; window < 5; window++) begin
      for (int c = 0; c < channel_count; c++) begin
        window_bytes[c] = stream.channel_bytes[c];
        waiting[c] = !queues.empty(c);
      end
      run(600);
      for (int c = 0; c < channel_count; c++) begin
        if (!held[c] && waiting[c] && stream.channel_bytes[c] == window_bytes[c]) begin
          fail($sformatf("channel %0d with data queued delivers nothing for 600 cycles beside the channels at XOFF",
                         c));
        end
        if (held[c] && stream.channel_bytes[c] != window_bytes[c]) begin
          fail($sformatf("channel %0d at XOFF delivers data", c));
        end
      end
    end
    result = gbps(stream.payload_bytes - bytes, 3000);
    note($sformatf("payload of the other channels with %0d at XOFF %.1f Gb/s", held_count, result));
    if (result < 394.0) begin
      fail($sformatf("other channels fall to %.1f Gb/s with %0d channels at XOFF", result, held_count));
    end
    note($sformatf("%0d channels held off below their guarantee", held_below));
    check_status(channel_count - 1);
    check_status(2);
    check_pool();

    for (int c = 0; c < channel_count; c++) begin
      isolated[c] = 0;
    end
    share_watch = 0;
    quiet();
    fc_target = '1;
    fc_all_pages(fc_target, cycle + 1);
    drain();
    check_counters();
  endtask

  // bound: every channel at XOFF filled by a compliant source with the pool at its bound, then breaches

  task automatic test_bound();
    int y;
    int z;
    int beats;
    int breaches;
    int total;
    int guarantee;
    longint start;
    bit all_held;
    int c;

    breaches = 0;
    for (int round = 0; round < 2; round++) begin
      guarantee = registers.guarantee();
      note($sformatf("bound %0d rows with guarantee %0d, allowance %0d and reserve %0d",
                     channel_count * (guarantee + registers.afull_allowance()) + registers.reserve(), guarantee,
                     registers.afull_allowance(), registers.reserve()));

      // the breach channel holds its guarantee in an open packet
      y = (round == 0) ? channel_count - 1 : channel_count / 2 + 3;
      fc_target = '0;
      fc_all_pages(fc_target, cycle + 1);
      run(12);
      share_watch = 1;
      gen_packet[y]++;
      beats = 2 * guarantee;
      for (int i = 0; i < beats; i++) begin
        push_beat(y, gen_packet[y], i, i == 0, 0, 0, 0, cycle + 1 + i);
      end
      while (directed.size() != 0) begin
        step();
      end

      // one-row packets first, then packets that wait for ing_afull inside
      if (round == 0) begin
        traffic(0, channel_count - 1, 64, 128, 64);
      end else begin
        traffic(0, channel_count - 1, 64, 704, 64);
      end
      active[y] = 0;
      source_on = 1;
      start = cycle;
      do begin
        step();
        all_held = 1;
        for (int k = 0; k < channel_count; k++) begin
          all_held &= afull_history[0][k] && afull_history[4][k];
        end
      end while (!all_held && cycle < start + 4000);
      run(200);
      total = 0;
      for (int k = 0; k < channel_count; k++) begin
        total += rows_low[k];
        if (rows_low[k] < guarantee) begin
          fail($sformatf("channel %0d holds %0d rows with the pool at its bound, below its guarantee", k,
                         rows_low[k]));
        end
      end
      note($sformatf("%0d rows held %0d cycles after the start of the fill", total, cycle - start));
      if (!all_held) begin
        fail("not every channel is held off with the pool at its bound");
      end
      check_pool();
      check_status(y);
      check_status(0);
      if (queues.events[COUNT_DROP_BREACH] != breaches) begin
        fail($sformatf("%0d beats of a compliant source breach ing_afull", queues.events[COUNT_DROP_BREACH] -
                       breaches));
        breaches = queues.events[COUNT_DROP_BREACH];
      end
      reg_expect(ADDR_DROP_BREACH);

      // a sender that ignores ing_afull on the channel held at its guarantee
      for (int i = 0; i < 3; i++) begin
        push_beat(y, gen_packet[y], beats + i, 0, i == 2, (i == 2) ? 7 : 0, 0, cycle + 1 + i);
      end
      while (directed.size() != 0) begin
        step();
      end
      breaches++;
      if (queues.events[COUNT_DROP_BREACH] != breaches) begin
        fail($sformatf("the row started on channel %0d with the pool at its bound is not a breach", y));
        breaches = queues.events[COUNT_DROP_BREACH];
      end
      run(20);
      reg_expect(ADDR_DROP_BREACH);

      share_watch = 0;
      fc_target = '1;
      fc_all_pages(fc_target, cycle + 1);
      drain();
      quiet();
    end

    // a sender that starts rows one to four cycles after ing_afull of a channel at XOFF rises
    for (int k = 0; k < 8; k++) begin
      int sent;
      longint rise;
      longint next_row;
      longint at;
      z = (k % 2 == 0) ? channel_count - 1 - k : k + 1;
      set_xon(z, 0);
      gen_packet[z]++;
      sent = 0;
      next_row = cycle + 1;
      while (!afull_history[0][z] && sent < 64) begin
        if (directed.size() == 0 && cycle >= next_row) begin
          push_beat(z, gen_packet[z], sent, sent == 0, 0, 0, 0, cycle + 1);
          push_beat(z, gen_packet[z], sent + 1, 0, 0, 0, 0, cycle + 2);
          sent += 2;
          next_row = cycle + 2 + k % 3;
        end
        step();
      end
      rise = cycle;
      at = rise + 1 + k % history_depth;
      while (directed.size() != 0 || cycle + 1 < at) begin
        step();
      end
      at = cycle + 1;
      for (int i = 0; i < 3; i++) begin
        push_beat(z, gen_packet[z], sent + i, 0, i == 2, (i == 2) ? 20 : 0, 0, at + i);
      end
      while (directed.size() != 0) begin
        step();
      end

      // the row start breaches once ing_afull was high in every cycle of the breach window
      if (at - rise >= registers.breach_cycles() || at + 2 - rise >= registers.breach_cycles()) begin
        breaches++;
      end
      if (queues.events[COUNT_DROP_BREACH] != breaches) begin
        fail($sformatf("row start on channel %0d %0d cycles after ing_afull rose: %0d breaches, %0d expected", z,
                       at - rise, queues.events[COUNT_DROP_BREACH], breaches));
        breaches = queues.events[COUNT_DROP_BREACH];
      end
      run(20);
      reg_expect(ADDR_DROP_BREACH);
      set_xon(z, 1);
      drain();
    end
    note($sformatf("%0d breaches", breaches));

    // rows freed while the pool is nearly empty, with long bursts and late second beats
    reg_write(ADDR_BURST, 32'h0000_0804);
    for (int k = 20; k < channel_count; k++) begin
      fc_target[k] = 1'b0;
    end
    fc_all_pages(fc_target, cycle + 1);
    traffic(20, channel_count - 1, 128, 256, 128);
    source_on = 1;
    run(1500);
    for (int k = 20; k < channel_count; k++) begin
      active[k] = 0;
    end
    traffic(0, 7, 1024, 2048, 128);
    run(300);
    check_pool();
    for (int k = 0; k < 20; k++) begin
      run($urandom_range(20, 60));
      c = 8 + k % 8;
      while (mid_row >= 0 || directed.size() != 0 || afull_history[0][c]) begin
        step();
      end
      gen_packet[c]++;
      push_beat(c, gen_packet[c], 0, 1, 0, 0, 0, cycle + 1);
      push_beat(c, gen_packet[c], 1, 0, 1, $urandom_range(63), 0, cycle + 21);
      while (directed.size() != 0) begin
        step();
      end
    end
    fc_target = '1;
    fc_all_pages(fc_target, cycle + 1);
    drain();
    reg_write(ADDR_BURST, 32'h0000_0802);
    check_counters();
  endtask

  // late: single-beat packets from a source as late as the breach rule allows, with the pool at its reserve

  task automatic test_late();
    int held [MAX_CHANNELS];
    int gained;
    int worst;
    int worst_rule [2];
    int worst_channel [2];
    int rule;
    int spread_count [8];
    int sent;
    int lost;
    int total;
    int short_count;
    longint start;
    string account;
    logic [31:0] value;

    drain();
    quiet();
    note($sformatf("guarantee %0d, reserve %0d, share %0d, allowance %0d, breach window %0d cycles",
                   registers.guarantee(), registers.reserve(), registers.share(0), registers.afull_allowance(),
                   registers.breach_cycles()));
    reg_write(ADDR_DROP_BREACH, 32'd0);
    fc_target = '0;
    fc_all_pages(fc_target, cycle + 1);
    run(12);

    // from the top channel down; the first channels fill to their share until the pool is at its reserve
    late_count = channel_count;
    for (int k = 0; k < channel_count; k++) begin
      late_order[k] = channel_count - 1 - k;
      late_rows[k] = 0;
      late_taken[k].delete();
      late_rise[k] = -1;
      late_level[k] = -1;
      late_held_off[k] = 0;
    end
    late_latest = 0;
    late_next = 0;
    late_idle_until = 0;
    late_paused = 0;
    pool_low_from = -1;
    late_below = 0;
    late_on = 1;
    start = cycle;
    while (late_next < late_count && cycle < start + 4000) begin
      step();
    end
    run(20);
    late_on = 0;
    if (late_next < late_count) begin
      fail($sformatf("the late source reached only %0d of %0d channels", late_next, late_count));
    end
    if (pool_low_from < 0) begin
      fail("the unreserved free rows never came down to the reserve");
    end
    if (late_latest != registers.breach_cycles() - 1) begin
      fail($sformatf("the late source started rows after at most %0d cycles of ing_afull high, not %0d", late_latest,
                     registers.breach_cycles() - 1));
    end

    // nothing counted as a breach, and every channel holds every row it was sent
    reg_read(ADDR_DROP_BREACH, value);
    if (value != 0) begin
      fail($sformatf("DROP_BREACH counts %0d beats of a source that keeps the breach rule", value));
      registers.counter[COUNT_DROP_BREACH] = value;
    end
    lost = 0;
    sent = 0;
    total = 0;
    short_count = 0;
    account = "";
    for (int k = 0; k < late_count; k++) begin
      int c;
      logic [31:0] status;
      c = late_order[k];
      reg_read(ADDR_CH_STATUS + 16'(c), status);
      held[c] = status[8:0];
      sent += late_rows[c];
      total += held[c];
      if (held[c] != late_rows[c]) begin
        account = {account, $sformatf(" %0d:%0d/%0d", c, held[c], late_rows[c])};
        lost += late_rows[c] - held[c];
        short_count += held[c] < registers.guarantee();
      end
    end
    if (lost != 0) begin
      fail($sformatf("rows held of rows sent, where they differ (channel:held/sent):%s", account));
    end
    note($sformatf("%0d single-beat packets on %0d channels, pool at its reserve from cycle %0d", sent, late_count,
                   pool_low_from));
    note($sformatf("rows started with ing_afull high in up to %0d cycles before, %0d rows held of %0d", late_latest,
                   total, ROWS));
    note($sformatf("%0d channels held off below their guarantee, %0d rows lost, %0d channels left below it",
                   late_below, lost, short_count));
    note($sformatf("%0d beats counted in DROP_BREACH", value));

    // rows held beyond the count at which each bit rose
    worst = -1;
    worst_rule = '{-1, -1};
    worst_channel = '{-1, -1};
    spread_count = '{default: 0};
    for (int k = 0; k < late_count; k++) begin
      int c;
      c = late_order[k];
      if (late_rise[c] < 0) begin
        fail($sformatf("ing_afull[%0d] did not rise after %0d rows sent", c, late_rows[c]));
        continue;
      end
      if (late_level[c] < 0) begin
        continue;
      end
      gained = held[c] - late_level[c];
      spread_count[(gained < 0) ? 0 : (gained > 7) ? 7 : gained]++;
      rule = late_level[c] == registers.guarantee();
      if (gained > worst_rule[rule]) begin
        worst_rule[rule] = gained;
        worst_channel[rule] = c;
      end
      if (gained > worst) begin
        worst = gained;
      end
    end
    note($sformatf("most rows after ing_afull rose: %0d by the share rule, %0d by the pool rule", worst_rule[0],
                   worst_rule[1]));
    account = "";
    foreach (spread_count[i]) begin
      account = {account, $sformatf(" %0d", spread_count[i])};
    end
    note($sformatf("channels with 0 to 7 rows after ing_afull rose:%s", account));
    foreach (worst_channel[r]) begin
      int c;
      c = worst_channel[r];
      if (c < 0) begin
        continue;
      end
      account = "";
      foreach (late_taken[c][i]) begin
        account = {account, $sformatf(" %0d", late_taken[c][i] - late_rise[c])};
      end
      note($sformatf("channel %0d: %0d rows, ing_afull rose in cycle %0d at %0d rows; beats taken in cycles%s",
                     c, held[c], late_rise[c], late_level[c], account));
    end
    $display("FIGURE late_rows_after_afull %0d", worst);

    // the model still expects the lost beats, so a drain would only time out
    if (lost != 0) begin
      return;
    end
    check_pool();
    fc_target = '1;
    fc_all_pages(fc_target, cycle + 1);
    drain();
    check_counters();
  endtask

  // upper channels: registers, calendar mapping and pacing of the top sixteen channels

  task automatic test_upper();
    logic [15:0] unmapped [6] = '{16'h0100, 16'h0200, 16'h0300, 16'h0400, 16'h01FF, 16'h0580};
    int rates [4] = '{16'h1000, 16'h1800, 16'h2400, 16'h3000};
    int allowances [4] = '{256, 512, 1024, 300};
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] value;
    longint charged_before [MAX_CHANNELS];
    longint charged;
    longint lower;
    int first;
    int ticks;
    int c;
    int e;

    first = channel_count - 16;
    drain();
    quiet();

    // reset values, and one register of each channel written and read back
    for (int k = first - 1; k < channel_count; k++) begin
      reg_expect(ADDR_CH_CFG + 16'(k));
      reg_expect(ADDR_CAL_ENTRY + 16'(k));
      check_status(k, 0);
    end
    for (int k = first; k < channel_count; k++) begin
      case (k % 4)
        0: address = ADDR_CH_CFG + 16'(k);
        1: address = ADDR_CH_RATE + 16'(k);
        2: address = ADDR_CH_BURST + 16'(k);
        default: address = ADDR_CAL_ENTRY + 16'(k);
      endcase
      reg_expect(address);
      old_value = registers.read(address);
      reg_write(address, $urandom);
      reg_expect(address);
      reg_write(address, old_value);
    end
    foreach (unmapped[i]) begin
      address = (i < 4) ? unmapped[i] + 16'(channel_count) : unmapped[i];
      reg_write(address, $urandom);
      reg_read(address, value);
    end
    reg_expect(ADDR_CAL_PAGES);
    ring_passing();

    // the default calendar, each upper channel at XOFF in turn in traffic
    traffic(first, channel_count - 1, 128, 512, 128);
    source_on = 1;
    run(200);
    for (int k = first; k < channel_count; k++) begin
      set_xon(k, 0);
      run($urandom_range(12, 24));
      if (k % 4 == 3) begin
        check_status(k);
      end
      set_xon(k, 1);
    end

    // the first page names the upper channels in reverse, and every other own entry names none
    for (int k = 0; k < 16; k++) begin
      reg_write(ADDR_CAL_ENTRY + 16'(k), 32'(channel_count - 1 - k));
      if (k % 2 == 0) begin
        reg_write(ADDR_CAL_ENTRY + 16'(channel_count - 1 - k), 32'h40);
      end
    end
    for (int k = 0; k < 16; k++) begin
      e = (k % 3 == 0) ? channel_count - 1 - k : k;
      fc_target[e] = 1'b0;
      fc_page(e / 16, $urandom_range(7), fc_target, cycle + 1);
      while (fc_queue.size() != 0) begin
        step();
      end
      run($urandom_range(12, 24));
      if (k % 4 == 1) begin
        check_status(channel_count - 1 - k);
      end
      fc_target[e] = 1'b1;
      fc_page(e / 16, $urandom_range(7), fc_target, cycle + 1);
      while (fc_queue.size() != 0) begin
        step();
      end
    end

    // eight pages, the last entry naming the top channel
    reg_write(ADDR_CAL_PAGES, 32'd8);
    reg_write(ADDR_CAL_ENTRY + 16'd127, 32'(channel_count - 1));
    fc_target[127] = 1'b0;
    fc_all_pages(fc_target, cycle + 1);
    run(40);
    check_status(channel_count - 1);
    fc_target[127] = 1'b1;
    fc_all_pages(fc_target, cycle + 1);
    run(4);
    for (int k = 0; k < 16; k++) begin
      reg_write(ADDR_CAL_ENTRY + 16'(k), 32'(k));
      if (k % 2 == 0) begin
        reg_write(ADDR_CAL_ENTRY + 16'(channel_count - 1 - k), 32'(channel_count - 1 - k));
      end
    end
    reg_write(ADDR_CAL_ENTRY + 16'd127, 32'h40);
    reg_write(ADDR_CAL_PAGES, 32'((channel_count + 15) / 16));
    drain();

    // eight upper channels paced with backlogs
    quiet();
    for (int k = 0; k < 8; k++) begin
      c = first + 2 * k;
      pace(c, rates[k % 4], allowances[k % 4]);
      traffic(c, c, 256, 1024, 64);
    end
    source_on = 1;
    run(300);
    for (int k = 0; k < channel_count; k++) begin
      charged_before[k] = stream.channel_charged[k];
    end
    run(1500);
    ticks = 1500 / registers.tick() - 1;
    for (int k = 0; k < 8; k++) begin
      c = first + 2 * k;
      charged = stream.channel_charged[c] - charged_before[c];
      lower = longint'(rates[k % 4]) * ticks / 256 - allowances[k % 4] - 2 * 128 * registers.max_rows();
      if (charged < lower) begin
        fail($sformatf("paced channel %0d is charged %0d bytes, at least %0d expected", c, charged, lower));
      end
    end
    drain();

    // a burst of BurstMax takes the slowest channel, at 16 bytes per tick, 16 ticks to pay back
    run(400);
    for (int k = 0; k < 8; k++) begin
      c = first + 2 * k;
      check_status(c, 0);
      unpace(c);
    end
    check_counters();
    check_config_timing();
  endtask

  // table write: CH_BURST of a channel charged in every read slot, then CH_RATE of another

  task automatic test_table_write();
    int d;
    int c;
    int tick;
    longint charged;

    drain();
    quiet();
    d = 42;
    c = 7;

    // two-beat packets back to back, each one row and one burst
    traffic(d, d, 65, 128, 1);
    source_on = 1;
    run(400);
    reg_write(ADDR_CH_BURST + 16'(d), 32'h0000_B018);
    reg_write(ADDR_CH_RATE + 16'(c), {16'h1555, 16'h0C00});
    reg_expect(ADDR_CH_RATE + 16'(c));
    reg_expect(ADDR_CH_BURST + 16'(d));

    // paced now, the channel starts from the new allowance
    reg_write(ADDR_CH_CFG + 16'(d), registers.ch_cfg[d] | 32'h2);
    tick = registers.tick();
    bucket_cap[d] = 256 * (longint'(registers.allowance(d)) + 128 * registers.max_rows()) +
                    registers.rate(d) * (1 + (32 + tick - 1) / tick);
    bucket[d] = bucket_cap[d];
    pace_check[d] = 1;
    charged = stream.channel_charged[d];
    run(300);
    charged = stream.channel_charged[d] - charged;
    note($sformatf("channel %0d paced with an allowance of %0d bytes is charged %0d bytes in 300 cycles", d,
                   registers.allowance(d), charged));
    if (charged < 8192) begin
      fail($sformatf("channel %0d paced with an allowance of %0d bytes sends only %0d bytes in 300 cycles", d,
                     registers.allowance(d), charged));
    end

    source_on = 0;
    unpace(d);
    drain();
    reg_write(ADDR_CH_BURST + 16'(d), 32'd2048);
    reg_write(ADDR_CH_RATE + 16'(c), 32'hFFFF_0100);
    reg_expect(ADDR_CH_BURST + 16'(d));
    reg_expect(ADDR_CH_RATE + 16'(c));
  endtask

  // rate raise: a channel that has spent its allowance at a slow rate is given a fast one while its packets arrive

  task automatic test_rate_raise();
    int c;
    int tick;
    int allowance;
    int quiet_cycles;
    int taken;
    logic [31:0] slow;
    logic [31:0] fast;
    logic [31:0] old_cfg;
    logic [31:0] old_rate;
    logic [31:0] old_burst;
    logic [31:0] old_tick;
    logic [31:0] old_sizes;
    longint paced_at;
    longint charged;
    longint sent;
    longint rise;
    longint growth;
    longint bound;
    realtime drive;
    bit failed;

    drain();
    quiet();
    c = 4;
    allowance = 1024;
    slow = 32'hFFFF_0001;
    fast = 32'h0400_4000;
    old_cfg = registers.ch_cfg[c];
    old_rate = registers.ch_rate[c];
    old_burst = registers.ch_burst[c];
    old_tick = registers.read(ADDR_WHEEL_TICK);
    old_sizes = registers.read(ADDR_BURST);
    if (old_tick != 32'd16) begin
      reg_write(ADDR_WHEEL_TICK, 32'd16);
    end
    if (old_sizes != 32'h0000_0802) begin
      reg_write(ADDR_BURST, 32'h0000_0802);
    end
    if (registers.paced(c)) begin
      unpace(c);
      drain();
    end
    reg_write(ADDR_CH_BURST + 16'(c), 32'(allowance));
    tick = registers.tick();

    // A credit brought up to date a few ticks before the write hides a new rate counted from that update. The
    // scrub updates every channel at least every 10 * CHANNELS cycles, so the offsets run twice, with quiet
    // times half a scrub round apart.
    for (int round = 0; round < 2; round++) begin
      quiet_cycles = 150 + round * 5 * channel_count;
      for (int offset = -1; offset <= 6; offset++) begin
        for (int parity = 0; parity < 2; parity++) begin

          // allowance spent at the slow rate
          paced_at = cycle;
          reg_write(ADDR_CH_RATE + 16'(c), slow);
          reg_write(ADDR_CH_CFG + 16'(c), registers.ch_cfg[c] | 32'h2);
          charged = stream.channel_charged[c];
          for (int k = 0; k < allowance / 128; k++) begin
            push_packet(c, 128, cycle + 1 + 2 * k);
          end
          run(quiet_cycles);
          sent = stream.channel_charged[c] - charged;
          if (sent != allowance) begin
            fail($sformatf("paced channel %0d is charged %0d bytes for packets of its allowance of %0d", c, sent,
                           allowance));
          end

          // The request level rises at the third ring edge after the word is driven, so the word waits for the
          // edge that puts the first beat at the offset on a cycle of the wanted parity.
          while (1) begin
            drive = RING_PHASE + RING_PERIOD * ($floor(($realtime - RING_PHASE) / RING_PERIOD) + 1);
            rise = longint'($floor((drive + 2.5 * RING_PERIOD) / (period_ns * 1ns)));
            if ((rise + offset) % 2 == parity) begin
              break;
            end
            step();
          end

          // six rows, below the share less the allowance A at either channel count
          for (int k = 0; k < 3; k++) begin
            push_packet(c, 256, rise + offset + 4 * k);
          end

          // bytes since pacing against the bucket at the slow rate up to the rise and at the fast rate after it
          failed = 0;
          taken = -1000;
          directed_start = -1;
          fork
            reg_write(ADDR_CH_RATE + 16'(c), fast);
            while (cycle < rise + 96) begin
              step();
              if (taken < -100 && directed_start >= 0) begin
                taken = directed_start - rise;
              end
              if (cycle <= rise) begin
                growth = longint'(slow[15:0]) * ((cycle - paced_at) / tick + 1);
              end else begin
                growth = longint'(slow[15:0]) * ((rise - paced_at) / tick + 1) +
                         longint'(fast[15:0]) * ((cycle - rise) / tick + 1);
              end
              bound = 256 * (allowance + 128 * registers.max_rows()) + growth;
              sent = stream.channel_charged[c] - charged;
              if (!failed && 256 * sent > bound) begin
                fail($sformatf("channel %0d sends %0d bytes, bound %0d, %0d cycles after its rate write (offset %0d)",
                               c, sent, bound / 256, cycle - rise, taken));
                failed = 1;
              end
            end
          join
          if (ring_request_time < drive - 0.01ns || ring_request_time > drive + 0.01ns) begin
            fail($sformatf("rate write of channel %0d driven at %0t, not %0t", c, ring_request_time, drive));
          end
          if (taken != offset) begin
            note($sformatf("first beat on channel %0d taken at offset %0d, not %0d", c, taken, offset));
          end

          unpace(c);
          drain();
        end
      end
    end

    // registers as they were
    reg_write(ADDR_CH_CFG + 16'(c), old_cfg);
    reg_write(ADDR_CH_RATE + 16'(c), old_rate);
    reg_write(ADDR_CH_BURST + 16'(c), old_burst);
    if (old_tick != 32'd16) begin
      reg_write(ADDR_WHEEL_TICK, old_tick);
    end
    if (old_sizes != 32'h0000_0802) begin
      reg_write(ADDR_BURST, old_sizes);
    end
    reg_expect(ADDR_CH_CFG + 16'(c));
    reg_expect(ADDR_CH_RATE + 16'(c));
    reg_expect(ADDR_CH_BURST + 16'(c));
    drain();
  endtask

  // first beat after a core reset, held at the west pins through the sweep

  task automatic test_reset_first_beat();
    int c;
    int beats;
    bit dropped;
    longint start;

    drain();
    quiet();
    c = spread(60);
    dropped = 0;
    for (int k = 0; k < 4; k++) begin
      beats = k + 1;
      core_reset(4 + k);
      gen_packet[c]++;
      for (int i = 0; i < beats; i++) begin
        push_beat(c, gen_packet[c], i, i == 0, i == beats - 1, $urandom_range(63), 0, cycle + 1);
      end
      sweep_hold = 1;
      directed_start = -1;
      while (directed.size() != 0 && cycle < reset_release + 200) begin
        step();
      end
      sweep_hold = 0;
      if (directed_start < 0) begin
        fail($sformatf("beat held through the sweep on channel %0d not taken", c));
        dropped = 1;
        break;
      end
      note($sformatf("packet of %0d beats on channel %0d taken %0d cycles after the release, ing_ready high from %0d",
                     beats, c, directed_start - reset_release, ready_after_reset - reset_release));
      start = cycle;
      while (!queues.empty(c) && cycle < start + 60) begin
        step();
      end
      if (!queues.empty(c)) begin
        fail($sformatf("packet of %0d beats held through the sweep on channel %0d does not leave", beats, c));
        dropped = 1;
      end
      wait_ring_served();
      reg_expect(ADDR_DROP_BREACH);
      run(8);
    end

    // the model still expects a dropped packet, and a reset clears both
    if (dropped) begin
      core_reset(4);
    end
    wait_ring_served();
    keep_pool_bound();
    drain();
  endtask

  // reserve below three rows: a compliant source of single-beat packets fills the pool with nothing leaving

  task automatic test_low_reserve();
    int settings [3][2] = '{'{1, 1}, '{1, 0}, '{0, 2}};
    int guarantee;
    int reserve;
    int sent;
    int held;
    longint start;
    logic [31:0] value;
    logic [31:0] breaches;

    drain();
    quiet();
    reg_write(ADDR_DROP_BREACH, 32'd0);
    foreach (settings[i]) begin
      guarantee = settings[i][0];
      reserve = settings[i][1];
      for (int c = 0; c < channel_count; c++) begin
        if (registers.ch_cfg[c][24:16] != 9'd40) begin
          reg_write(ADDR_CH_CFG + 16'(c), {registers.ch_cfg[c][31:25], 9'd40, registers.ch_cfg[c][15:0]});
        end
      end
      reg_write(ADDR_CONTROL, 32'h0);
      reg_write(ADDR_POOL_CFG, {19'd0, 5'(reserve), 4'd0, 4'(guarantee)});

      // every channel in turn, until every ing_afull bit stays high
      traffic(0, channel_count - 1, 1, 64, 1);
      rotate = 1;
      rotate_next = 0;
      source_on = 1;
      start = cycle;
      while (!(&(afull_history[0] & afull_history[history_depth])) && cycle < start + 3000) begin
        step();
      end
      source_on = 0;
      rotate = 0;
      run(20);
      if (!(&ing_afull)) begin
        fail($sformatf("guarantee %0d, reserve %0d: ing_afull %h with the pool filled", guarantee, reserve,
                       ing_afull));
      end

      sent = 0;
      for (int c = 0; c < channel_count; c++) begin
        sent += queues.rows_lower(c, 0, 0);
      end
      reg_read(ADDR_POOL, value);
      held = ROWS - int'(value[8:0]);
      reg_read(ADDR_DROP_BREACH, breaches);
      note($sformatf("guarantee %0d, reserve %0d: %0d rows sent, %0d held, DROP_BREACH %0d", guarantee, reserve,
                     sent, held, breaches));
      if (held != sent || breaches != registers.counter[COUNT_DROP_BREACH]) begin
        fail($sformatf("guarantee %0d, reserve %0d: %0d of %0d rows of a compliant source lost, DROP_BREACH %0d",
                       guarantee, reserve, sent - held, sent, breaches));

        // the model still holds the lost rows, and a core reset clears both
        core_reset(4);
        wait_ring_served();
        keep_pool_bound();
        continue;
      end
      reg_write(ADDR_CONTROL, 32'h1);
      drain();
    end

    // back to the reset values
    core_reset(4);
    wait_ring_served();
    keep_pool_bound();
  endtask

  // a packet into an idle link after a short burst, with BurstShort above 15 words

  task automatic test_short_latency();
    int shorts [3] = '{16, 32, 64};
    int lead [2] = '{8, 72};
    int latency;
    int worst;
    int a;
    int b;
    longint start;

    drain();
    quiet();
    worst = 0;
    foreach (shorts[i]) begin
      reg_write(ADDR_BURST, 32'(shorts[i] << 8 | 2));
      foreach (lead[j]) begin
        for (int phase = 0; phase < 2; phase++) begin
          a = spread(8 * i + 4 * j + phase);
          b = spread(63 - 8 * i - 4 * j - phase);
          wait_idle(12);
          push_packet(a, lead[j], cycle + 1);
          run(170);
          while (cycle % 2 != phase) begin
            step();
          end
          watch_channel = b;
          watch_seen = -1;
          directed_start = -1;
          push_packet(b, 128, cycle + 1);
          start = cycle;
          while (watch_seen < 0 && cycle < start + 60) begin
            step();
          end
          latency = watch_seen - directed_start;
          if (directed_start < 0 || watch_seen < 0) begin
            fail($sformatf("no burst for the packet on channel %0d", b));
          end else if (latency > 10) begin
            fail($sformatf("BurstShort %0d words, %0d bytes sent before: burst control word of channel %0d after %0d cycles",
                           shorts[i], lead[j], b, latency));
          end
          if (latency > worst) begin
            worst = latency;
          end
          watch_channel = -1;
          drain();
        end
      end
    end
    note($sformatf("worst latency after a short burst %0d cycles", worst));
    reg_write(ADDR_BURST, 32'h0000_0802);
  endtask

  // start-up

  initial begin
    int first;

    // loop bounds are variables so that the simulator does not unroll them
    entry_count = ENTRIES;
    slot_count = 8;
    lane_width = 16;
    history_depth = 4;
    registers = new();
    calendar = new();
    queues = new(registers);
    stream = new(queues);
    cycle = -1;
    rcycle = -1;
    errors = 0;
    reset_assert = 0;
    reset_release = -1;
    reset_assert_time = 0;
    ring_reset_assert = 0;
    ring_reset_release = -1;
    checks_on = 0;
    ring_checks_on = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_channel = '0;
    ing_sop = 1'b0;
    ing_eop = 1'b0;
    ing_empty = '0;
    ing_error = 1'b0;
    pcs_ready = 1'b0;
    fc_valid = '0;
    fc_status = '0;
    fc_cal_reset = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_queue.delete();
    ring_pass_delay = 2;
    ring_waiting = 0;
    ring_got = 0;
    ring_overrun_due = 0;
    ring_pass_percent = 0;
    ring_tag = 0;
    ring_reset_start = 0;
    ring_reset_left = 6;
    source_on = 0;
    valid_percent = 100;
    gap_percent = 0;
    gap_max = 3;
    forced_end_percent = 0;
    orphan_percent = 0;
    invalid_percent = 0;
    mid_row = -1;
    gap_left = 0;
    directed_start = -1;
    pair_first = -10;
    short_write = -100;
    ready_percent = 100;
    ready_run_max = 4;
    ready_run_left = 0;
    ready_level = 1;
    ready_low_until = 0;
    hold_channel = -1;
    fc_target = '1;
    fc_random = 0;
    fc_lane_percent = 0;
    fc_xoff_percent = 0;
    fc_reset_percent = 0;
    xon = '1;
    xoff_worst = 0;
    stalled = 0;
    cancels_seen = 0;
    formats_cleared = 0;
    burst_relax_until = -1;
    burst_relax_old_max = 32;
    burst_relax_old_short = 8;
    watch_channel = -1;
    watch_seen = -1;
    tick_count = 0;
    afull_pause_until = 0;
    status_watch = 0;
    share_watch = 0;
    held_below = 0;
    late_on = 0;
    late_count = 0;
    ready_after_reset = -1;
    sweep_hold = 0;
    rotate = 0;
    rotate_next = 0;
    for (int k = 0; k < 5; k++) begin
      afull_history[k] = '1;
      sweep_history[k] = 1;
    end
    for (int c = 0; c < all_channels; c++) begin
      min_bytes[c] = 64;
      max_bytes[c] = 64;
      unit_bytes[c] = 64;
      error_percent[c] = 0;
      active[c] = 0;
      gen_beats[c] = 0;
      gen_beat[c] = 0;
      gen_empty[c] = 0;
      gen_error[c] = 0;
      gen_packet[c] = 0;
      xoff_since[c] = -1;
      xoff_by_page[c] = 0;
      last_xoff[c] = -100;
      xon_unsure_until[c] = -1;
      xon_changed[c] = -100;
      open_changed[c] = -100;
      halt_after[c] = FAR;
      pace_check[c] = 0;
      bucket[c] = 0;
      bucket_cap[c] = 0;
      slow_watch_rate[c] = 0;
      slow_last[c] = -1;
      slow_charged[c] = 0;
      slow_timed[c] = 0;
      afull_high_run[c] = 0;
      afull_low_run[c] = 0;
      rows_low[c] = 0;
      rows_high[c] = 0;
      isolated[c] = 0;
      below_run[c] = 0;
    end

    trace_core = $test$plusargs("trace_core");
    trace_ring = $test$plusargs("trace_ring");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    ring_node_id = (test == "ring") ? 6'h15 : 6'h2A;

    // both resets from time zero
    run(10);
    core_rst_n = 1'b1;
    reset_release = cycle;
    reset_release_time = $realtime;
    sweep_end_time = reset_release_time + (0.5 + 132) * period_ns * 1ns;
    wait_ring_served();
    read_channels();

    // a run may name several tests, separated by commas, which follow one another
    first = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        run_test(test.substr(first, i - 1));
        first = i + 1;
      end
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "xoff": test_xoff();
      "cancel": test_cancel();
      "pool": test_pool();
      "pacing": test_pacing();
      "calendar": test_calendar();
      "bursts": test_bursts();
      "resets": test_resets();
      "malformed": test_malformed();
      "ring": test_ring();
      "single": test_single();
      "isolation": test_isolation();
      "bound": test_bound();
      "upper": test_upper();
      "late": test_late();
      "table_write": test_table_write();
      "rate_raise": test_rate_raise();
      "reset_first_beat": test_reset_first_beat();
      "low_reserve": test_low_reserve();
      "short_latency": test_short_latency();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // watchdog
  initial begin
    #400us;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule

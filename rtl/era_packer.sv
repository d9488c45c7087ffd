module era_packer (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,
  input  logic          core_busy,

  // read slot, from the queues
  input  logic          rd_valid,
  input  logic [5:0]    rd_channel,
  input  logic [3:0]    rd_tag,
  input  logic          rd_first,
  input  logic          rd_last,
  input  logic [1:0]    rd_half,

  // read registers, from the buffer
  input  logic          rb_valid,
  input  logic [1023:0] rb_data,
  input  logic [19:0]   rb_meta,
  input  logic [5:0]    rb_channel,
  input  logic [3:0]    rb_tag,
  input  logic          rb_first,
  input  logic          rb_last,
  input  logic [1:0]    rb_half,

  input  logic [63:0]   xon,
  input  logic [6:0]    burst_short_words,

  output logic          pcs_valid,
  input  logic          pcs_ready,
  output logic [511:0]  pcs_data,
  output logic [7:0]    pcs_ctrl,

  output logic          read_room,
  output logic          retire_valid,
  output logic          retire_sent,
  output logic          cancel_valid,
  output logic [5:0]    cancel_channel,
  output logic [3:0]    cancel_tag,
  output logic          ev_cancel
);

  // Lines hold one beat each and are written in pairs, so LINES is even. Line
  // pointers count to 2 * LINES so that a full ring differs from an empty one.
  localparam int LINES = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int SLOTS = 8;
  localparam int PTR_W = $clog2(2 * LINES);

  typedef logic [PTR_W-1:0] ptr_t;

  function automatic ptr_t ptr_add(input ptr_t ptr, input logic [1:0] step);
    logic [PTR_W:0] sum;
    sum = {1'b0, ptr} + {{(PTR_W-1){1'b0}}, step};
    if (sum >= (PTR_W+1)'(2 * LINES)) begin
      sum = sum - (PTR_W+1)'(2 * LINES);
    end
    return sum[PTR_W-1:0];
  endfunction

  function automatic ptr_t ptr_distance(input ptr_t from, input ptr_t to);
    logic [PTR_W:0] diff;
    diff = {1'b0, to} - {1'b0, from};
    if (to < from) begin
      diff = diff + (PTR_W+1)'(2 * LINES);
    end
    return diff[PTR_W-1:0];
  endfunction

  function automatic logic [LINES-1:0] ptr_line(input ptr_t ptr);
    logic [LINES-1:0] line;
    for (int i = 0; i < LINES; i++) begin
      line[i] = (ptr == ptr_t'(i)) || (ptr == ptr_t'(i + LINES));
    end
    return line;
  endfunction

  // row metadata
  logic [1:0] beat_valid;
  logic [1:0] beat_sop;
  logic [1:0] beat_eop;
  logic [1:0] beat_error;
  logic [5:0] beat_empty [2];
  logic [3:0] beat_words [2];
  logic [1:0] beat_taken;
  logic       end_beat;
  logic [6:0] row_words;
  logic [3:0] row_eop;
  logic       row_sop;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      beat_valid[k] = rb_meta[10*k+9];
      beat_sop[k] = rb_meta[10*k+8];
      beat_eop[k] = rb_meta[10*k+7];
      beat_error[k] = rb_meta[10*k+6];
      beat_empty[k] = rb_meta[10*k+5 -: 6];
      beat_words[k] = beat_eop[k] ? 4'd8 - {1'b0, beat_empty[k][5:3]} : 4'd8;
    end
    beat_taken = rb_half & beat_valid;
    end_beat = beat_taken[1];
    row_words = (beat_taken[0] ? {3'd0, beat_words[0]} : 7'd0) + (beat_taken[1] ? {3'd0, beat_words[1]} : 7'd0);
    row_sop = beat_taken[0] ? beat_sop[0] : beat_sop[1];
    if (!beat_eop[end_beat]) begin
      row_eop = 4'b0000;
    end else if (beat_error[end_beat]) begin
      row_eop = 4'b0001;
    end else begin
      row_eop = {1'b1, 3'd0 - beat_empty[end_beat][2:0]};
    end
  end

  // state
  logic [15:0]      tag_live;
  logic [15:0]      tag_sent;
  logic [15:0]      tag_cancelled;
  logic [5:0]       tag_channel [16];
  logic [3:0]       retire_ptr;

  logic             issued_valid;
  logic [3:0]       issued_tag;
  logic [5:0]       issued_channel;
  logic             issued_first;
  logic             issued_last;
  logic [1:0]       issued_half;
  logic             issued_dead;
  logic             issued_xon;
  logic             landing_dead;

  logic [511:0]     ring [LINES];
  ptr_t             write_ptr;

  logic [2:0]       queue_count;
  logic [3:0]       queue_tag [QUEUE_DEPTH];
  logic [5:0]       queue_channel [QUEUE_DEPTH];
  logic             queue_sop [QUEUE_DEPTH];
  ptr_t             queue_line [QUEUE_DEPTH];
  logic [6:0]       queue_words [QUEUE_DEPTH];
  logic             queue_complete [QUEUE_DEPTH];
  logic [3:0]       queue_eop [QUEUE_DEPTH];
  logic             queue_xon [QUEUE_DEPTH];
  logic             queue_dead [QUEUE_DEPTH];

  logic             current_valid;
  logic [3:0]       current_tag;
  ptr_t             current_line;
  logic [2:0]       current_lane;
  logic [6:0]       current_words;
  logic             current_complete;
  logic [3:0]       current_eop;
  logic             current_dead;
  logic             current_sent;
  logic             current_start;

  logic             held_valid;
  logic [3:0]       held_eop;
  logic [3:0]       held_tag;
  logic             held_sent;
  logic [6:0]       gap_words;

  logic             plan_valid;
  logic [3:0]       plan_current_count;
  ptr_t             plan_current_line;
  logic [2:0]       plan_current_lane;
  logic [LINES-1:0] plan_sel_lane [8];
  logic [LINES-1:0] plan_sel_b;
  logic [3:0]       plan_current_tag;
  logic             plan_tail_eop_valid;
  logic [3:0]       plan_tail_eop_eop;
  logic [3:0]       plan_tail_eop_tag;
  logic             plan_new;
  logic [2:0]       plan_new_slot;
  logic [2:0]       plan_new_count;
  ptr_t             plan_new_line;
  logic             plan_new_eop_valid;
  logic [3:0]       plan_new_eop;
  logic [3:0]       plan_new_tag;
  logic [5:0]       plan_new_channel;
  logic             plan_new_sop;
  logic             plan_new_sop_late;
  logic             plan_current_dead;
  logic             plan_tail_eop_dead;
  logic             plan_new_dead;
  logic             plan_current_sent;
  logic             plan_tail_eop_sent;

  logic [63:0]      out_word [SLOTS];
  logic [SLOTS-1:0] out_ctrl;
  logic             out_valid;
  logic             out_burst_live;
  logic [2:0]       out_burst_slot;
  logic [3:0]       out_burst_tag;
  logic [5:0]       out_burst_channel;

  logic             read_room_q;
  logic             retire_valid_q;
  logic             retire_sent_q;
  logic             cancel_valid_q;
  logic [5:0]       cancel_channel_q;
  logic [3:0]       cancel_tag_q;

  // xon re-check and cancel
  logic        out_free;
  logic        accepted;
  logic        xoff_out;
  logic        xoff_plan;
  logic        xoff_head;
  logic        cancel_low;
  logic [5:0]  channel_low;
  logic [15:0] mask_low;
  logic [15:0] mask_high;
  logic        cancel_now;
  logic [5:0]  cancel_target;
  logic [15:0] cancel_mask;
  logic [3:0]  first_low;
  logic [3:0]  first_high;
  logic        kill_out;

  // Every cancel that changes the output or plan register needs pcs_ready
  // low, so both masks are built ahead and pcs_ready only picks one.
  function automatic logic killed(input logic [3:0] tag, input logic [15:0] low, input logic [15:0] high, input logic ready);
    return ready ? high[tag] : low[tag];
  endfunction

  // Bursts whose control word has left keep their tag in a few places after
  // it retires, where the tag may already name a new burst. Such references
  // carry a sent flag that shields them from cancels.
  logic transfer;

  // oldest tag of a mask, counted from the retire pointer
  function automatic logic [3:0] oldest(input logic [15:0] mask, input logic [3:0] from);
    logic [15:0] upper;
    logic [3:0]  first_any;
    logic [3:0]  first_upper;
    upper = mask & ~((16'd1 << from) - 16'd1);
    first_any = '0;
    first_upper = '0;
    for (int t = 15; t >= 0; t--) begin
      if (mask[t]) begin
        first_any = 4'(t);
      end
      if (upper[t]) begin
        first_upper = 4'(t);
      end
    end
    return (upper != '0) ? first_upper : first_any;
  endfunction

  function automatic logic leaving(input logic [3:0] tag, input logic now, input logic live, input logic [3:0] out_tag);
    return now && live && out_tag == tag;
  endfunction

  always_comb begin
    out_free = !out_valid || pcs_ready;
    transfer = out_valid && pcs_ready;
    accepted = !plan_valid || out_free;
    xoff_out = out_burst_live && !xon[out_burst_channel];
    xoff_plan = plan_valid && plan_new && !plan_new_dead && out_valid && !xon[plan_new_channel];
    xoff_head = (queue_count != 3'd0) && !queue_dead[0] && !queue_xon[0];
    if (out_burst_live && out_burst_channel == queue_channel[0]) begin
      xoff_head = 1'b0;
    end
    if (plan_valid && plan_new && !plan_new_dead && plan_new_channel == queue_channel[0]) begin
      xoff_head = 1'b0;
    end
    cancel_low = xoff_out || xoff_plan || xoff_head;
    if (xoff_out) begin
      channel_low = out_burst_channel;
    end else if (xoff_plan) begin
      channel_low = plan_new_channel;
    end else begin
      channel_low = queue_channel[0];
    end
    for (int t = 0; t < 16; t++) begin
      mask_low[t] = cancel_low && tag_live[t] && !tag_sent[t] && !tag_cancelled[t] && tag_channel[t] == channel_low;
      mask_high[t] = xoff_head && tag_live[t] && !tag_sent[t] && !tag_cancelled[t] && tag_channel[t] == queue_channel[0];
    end
    first_low = oldest(mask_low, retire_ptr);
    first_high = oldest(mask_high, retire_ptr);
    cancel_now = pcs_ready ? xoff_head : cancel_low;
    cancel_target = pcs_ready ? queue_channel[0] : channel_low;
    cancel_mask = pcs_ready ? mask_high : mask_low;
    kill_out = xoff_out && !pcs_ready;
  end

  // planner
  logic       queue_any;
  logic       head_inflight;
  logic       head_ready;
  logic       start_ready;
  logic       skip_head;
  logic       current_live;
  logic       current_full;
  logic       stall;
  logic [3:0] current_count;
  logic       current_ends;
  logic       slot_free;
  logic       tail_eop_valid;
  logic [3:0] tail_eop;
  logic [3:0] tail_eop_tag;
  logic [6:0] gap_need;
  logic       gap_owed;
  logic       gap_ok;
  logic [2:0] head_slot;
  logic       place_head;
  logic       place_start;
  logic [2:0] new_slot;
  logic [2:0] new_room;
  logic [2:0] new_count;
  logic       new_ends;
  logic       new_eop_here;
  logic       form_valid;
  logic       load;
  ptr_t       start_line;

  always_comb begin
    queue_any = queue_count != 3'd0;
    head_inflight = (issued_valid && !issued_first && issued_tag == queue_tag[0]) || (rb_valid && !rb_first && rb_tag == queue_tag[0]);
    head_ready = queue_any && !queue_dead[0] && queue_xon[0] && (queue_complete[0] || (queue_words[0] >= 7'd16 && head_inflight));
    start_ready = !queue_any && issued_valid && issued_first && !issued_dead && issued_xon;
    skip_head = queue_any && queue_dead[0];

    current_live = current_valid && !current_dead;
    current_full = current_words >= 7'd8;
    stall = current_live && !current_complete && !current_full;
    if (!current_live) begin
      current_count = 4'd0;
    end else if (current_full) begin
      current_count = 4'd8;
    end else begin
      current_count = current_words[3:0];
    end
    current_ends = current_live && current_complete && current_words <= 7'd8;
    slot_free = !(current_live && current_full);
    tail_eop_valid = current_ends || (!current_live && held_valid);
    tail_eop = current_ends ? current_eop : held_eop;
    tail_eop_tag = current_ends ? current_tag : held_tag;

    // burst spacing
    gap_owed = burst_short_words > gap_words;
    gap_need = gap_owed ? burst_short_words - gap_words : 7'd0;
    gap_ok = gap_need <= 7'd7;
    head_slot = (gap_need[2:0] > current_count[2:0]) ? gap_need[2:0] : current_count[2:0];

    // burst start
    place_head = !stall && head_ready && slot_free && gap_ok;
    place_start = !stall && start_ready && slot_free && gap_ok;
    new_slot = place_head ? head_slot : 3'd7;
    new_room = 3'd7 - new_slot;
    if (!place_head) begin
      new_count = 3'd0;
    end else if (queue_words[0] < {4'd0, new_room}) begin
      new_count = queue_words[0][2:0];
    end else begin
      new_count = new_room;
    end
    new_ends = place_head && queue_complete[0] && queue_words[0] <= {4'd0, new_room};
    new_eop_here = new_ends && queue_words[0] < {4'd0, new_room};

    // idle cycles are formed until the spacing is met, also with nothing
    // queued, as the spacing counts only formed cycles and a later burst
    // would otherwise wait for it
    form_valid = !stall && (current_count != 4'd0 || place_head || place_start || tail_eop_valid || gap_owed);
    load = accepted && form_valid;
  end

  // arrivals
  logic       rb_live;
  logic       rb_to_current;
  logic       rb_push;
  logic       rb_tail;
  logic       early_live;
  logic [6:0] youngest_add;
  logic       youngest_end;
  logic       current_youngest;
  logic [6:0] current_add;
  logic       current_end;
  ptr_t       write_ptr_n;

  always_comb begin
    rb_live = rb_valid && !landing_dead;
    rb_to_current = rb_live && rb_first && current_valid && current_start && rb_tag == current_tag;
    rb_push = rb_live && rb_first && !rb_to_current;
    rb_tail = rb_live && !rb_first;
    early_live = issued_valid && !issued_first && !issued_last && !issued_dead;

    // Non-final rows are counted a cycle before they land, from rd_half, and
    // final rows when they land, from their metadata.
    youngest_end = rb_tail && rb_last;
    if (youngest_end) begin
      youngest_add = row_words;
    end else if (early_live) begin
      youngest_add = 7'd16;
    end else begin
      youngest_add = 7'd0;
    end
    current_youngest = current_valid && !queue_any;
    current_end = (rb_to_current && rb_last) || (current_youngest && youngest_end);
    if (rb_to_current) begin
      current_add = rb_last ? row_words : 7'd0;
    end else if (current_youngest) begin
      current_add = youngest_add;
    end else begin
      current_add = 7'd0;
    end

    write_ptr_n = rb_live ? ptr_add(write_ptr, 2'd2) : write_ptr;
    start_line = ptr_add(write_ptr_n, {1'b0, issued_half == 2'b10});
  end

  // burst queue
  logic [6:0] queue_words_up [QUEUE_DEPTH];
  logic       queue_complete_up [QUEUE_DEPTH];
  logic [3:0] queue_eop_up [QUEUE_DEPTH];
  logic       queue_dead_up [QUEUE_DEPTH];
  logic       queue_xon_up [QUEUE_DEPTH];
  logic       pop;
  logic [2:0] queue_count_n;
  logic [3:0] queue_tag_n [QUEUE_DEPTH];
  logic [5:0] queue_channel_n [QUEUE_DEPTH];
  logic       queue_sop_n [QUEUE_DEPTH];
  ptr_t       queue_line_n [QUEUE_DEPTH];
  logic [6:0] queue_words_n [QUEUE_DEPTH];
  logic       queue_complete_n [QUEUE_DEPTH];
  logic [3:0] queue_eop_n [QUEUE_DEPTH];
  logic       queue_xon_n [QUEUE_DEPTH];
  logic       queue_dead_n [QUEUE_DEPTH];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_words_up[i] = queue_words[i];
      queue_complete_up[i] = queue_complete[i];
      queue_eop_up[i] = queue_eop[i];
      queue_dead_up[i] = queue_dead[i] || killed(queue_tag[i], mask_low, mask_high, pcs_ready);
      queue_xon_up[i] = xon[queue_channel[i]];
      if (queue_any && 3'(i) == queue_count - 3'd1) begin
        queue_words_up[i] = queue_words[i] + youngest_add;
        if (youngest_end) begin
          queue_complete_up[i] = 1'b1;
          queue_eop_up[i] = row_eop;
        end
      end
    end

    pop = (load && place_head) || skip_head;
    queue_count_n = queue_count - {2'd0, pop};
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop && i < QUEUE_DEPTH - 1) begin
        queue_tag_n[i] = queue_tag[i+1];
        queue_channel_n[i] = queue_channel[i+1];
        queue_sop_n[i] = queue_sop[i+1];
        queue_line_n[i] = queue_line[i+1];
        queue_words_n[i] = queue_words_up[i+1];
        queue_complete_n[i] = queue_complete_up[i+1];
        queue_eop_n[i] = queue_eop_up[i+1];
        queue_dead_n[i] = queue_dead_up[i+1];
        queue_xon_n[i] = queue_xon_up[i+1];
      end else begin
        queue_tag_n[i] = queue_tag[i];
        queue_channel_n[i] = queue_channel[i];
        queue_sop_n[i] = queue_sop[i];
        queue_line_n[i] = queue_line[i];
        queue_words_n[i] = queue_words_up[i];
        queue_complete_n[i] = queue_complete_up[i];
        queue_eop_n[i] = queue_eop_up[i];
        queue_dead_n[i] = queue_dead_up[i];
        queue_xon_n[i] = queue_xon_up[i];
      end
      if (rb_push && 3'(i) == queue_count_n) begin
        queue_tag_n[i] = rb_tag;
        queue_channel_n[i] = rb_channel;
        queue_sop_n[i] = row_sop;
        queue_line_n[i] = ptr_add(write_ptr, {1'b0, rb_half == 2'b10});
        queue_words_n[i] = row_words;
        queue_complete_n[i] = rb_last;
        queue_eop_n[i] = rb_last ? row_eop : 4'b0000;
        queue_dead_n[i] = killed(rb_tag, mask_low, mask_high, pcs_ready);
        queue_xon_n[i] = xon[rb_channel];
      end
    end
    queue_count_n = queue_count_n + {2'd0, rb_push};
  end

  // next plan and planner state
  logic             plan_valid_n;
  logic [LINES-1:0] plan_sel_lane_n [8];
  logic [LINES-1:0] plan_sel_b_n;
  logic             current_valid_n;
  logic [3:0]       current_tag_n;
  ptr_t             current_line_n;
  logic [2:0]       current_lane_n;
  logic [6:0]       current_words_n;
  logic             current_complete_n;
  logic [3:0]       current_eop_n;
  logic             current_dead_n;
  logic             current_sent_n;
  logic             current_start_n;
  logic             held_sent_n;
  logic             current_sent_now;
  logic             current_dead_now;
  logic             held_sent_now;
  logic             tail_eop_sent;
  logic             held_valid_n;
  logic [3:0]       held_eop_n;
  logic [3:0]       held_tag_n;
  logic [6:0]       gap_words_n;
  logic [3:0]       plan_new_tag_n;
  logic [6:0]       current_words_up;
  logic             current_complete_up;
  logic [3:0]       current_eop_up;

  always_comb begin
    plan_valid_n = form_valid;
    // lanes below the start lane come from the next line
    for (int l = 0; l < 8; l++) begin
      plan_sel_lane_n[l] = (3'(l) >= current_lane) ? ptr_line(current_line) : ptr_line(ptr_add(current_line, 2'd1));
    end
    plan_sel_b_n = ptr_line(queue_line[0]);
    plan_new_tag_n = place_head ? queue_tag[0] : issued_tag;

    current_words_up = current_words + current_add;
    current_complete_up = current_complete || current_end;
    current_eop_up = current_end ? row_eop : current_eop;

    current_valid_n = current_valid && !current_dead;
    current_tag_n = current_tag;
    current_line_n = current_line;
    current_lane_n = current_lane;
    current_words_n = current_words_up;
    current_complete_n = current_complete_up;
    current_eop_n = current_eop_up;
    current_sent_now = current_sent || leaving(current_tag, transfer, out_burst_live, out_burst_tag);
    current_dead_now = current_dead || (!current_sent && killed(current_tag, mask_low, mask_high, pcs_ready));
    held_sent_now = held_sent || leaving(held_tag, transfer, out_burst_live, out_burst_tag);
    tail_eop_sent = current_ends ? current_sent_now : held_sent_now;
    current_sent_n = current_sent_now;
    current_start_n = current_start && !rb_to_current;
    current_dead_n = current_dead_now;
    held_sent_n = held_sent_now;
    held_valid_n = held_valid && (held_sent || !killed(held_tag, mask_low, mask_high, pcs_ready));
    held_eop_n = held_eop;
    held_tag_n = held_tag;
    gap_words_n = gap_words;

    if (load) begin
      if (place_head || place_start) begin
        gap_words_n = {4'd0, 3'd7 - new_slot};
      end else if (gap_words >= 7'd120) begin
        gap_words_n = 7'd127;
      end else begin
        gap_words_n = gap_words + 7'd8;
      end

      if (current_ends && !slot_free) begin
        held_valid_n = !current_dead_now;
        held_eop_n = current_eop;
        held_tag_n = current_tag;
        held_sent_n = current_sent_now;
      end else if (new_ends && !new_eop_here) begin
        held_valid_n = !queue_dead_up[0];
        held_eop_n = queue_eop[0];
        held_tag_n = queue_tag[0];
        held_sent_n = 1'b0;
      end else begin
        held_valid_n = 1'b0;
      end

      if (place_start) begin
        current_valid_n = 1'b1;
        current_tag_n = issued_tag;
        current_line_n = start_line;
        current_lane_n = 3'd0;
        current_words_n = issued_last ? 7'd0 : (issued_half == 2'b11 ? 7'd16 : 7'd8);
        current_complete_n = 1'b0;
        current_eop_n = 4'b0000;
        current_dead_n = issued_dead || killed(issued_tag, mask_low, mask_high, pcs_ready);
        current_sent_n = 1'b0;
        current_start_n = 1'b1;
      end else if (place_head && !new_ends) begin
        current_valid_n = 1'b1;
        current_tag_n = queue_tag[0];
        current_line_n = queue_line[0];
        current_lane_n = new_count;
        current_words_n = queue_words_up[0] - {4'd0, new_count};
        current_complete_n = queue_complete_up[0];
        current_eop_n = queue_eop_up[0];
        current_dead_n = queue_dead_up[0];
        current_sent_n = 1'b0;
        current_start_n = 1'b0;
      end else if (current_live && !current_ends) begin
        current_line_n = ptr_add(current_line, 2'd1);
        current_words_n = current_words_up - 7'd8;
      end else begin
        current_valid_n = 1'b0;
      end
    end
  end

  // formation
  logic [63:0]      lane_word [8];
  logic [511:0]     new_line;
  logic [63:0]      new_line_word [8];
  logic             new_sop;
  logic [63:0]      form_word [SLOTS];
  logic [SLOTS-1:0] form_ctrl;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_word[l] = '0;
      for (int i = 0; i < LINES; i++) begin
        lane_word[l] = lane_word[l] | (plan_sel_lane[l][i] ? ring[i][64*l +: 64] : 64'd0);
      end
    end
    new_line = '0;
    for (int i = 0; i < LINES; i++) begin
      new_line = new_line | (plan_sel_b[i] ? ring[i] : 512'd0);
    end
    for (int k = 0; k < 8; k++) begin
      new_line_word[k] = new_line[64*k +: 64];
    end
    new_sop = plan_new_sop_late ? row_sop : plan_new_sop;

    for (int s = 0; s < SLOTS; s++) begin
      logic       is_current;
      logic       is_new_header;
      logic       is_new_data;
      logic       at_tail_eop;
      logic       at_new_eop;
      logic [3:0] eop_bits;
      logic       take_current;
      logic       take_new;
      logic       new_header;
      logic [63:0] control;
      logic [3:0] new_last;

      new_last = {1'b0, plan_new_slot} + {1'b0, plan_new_count};
      is_current = 4'(s) < plan_current_count;
      is_new_header = plan_new && 3'(s) == plan_new_slot;
      is_new_data = plan_new && 3'(s) > plan_new_slot && 4'(s) <= new_last;
      at_tail_eop = plan_tail_eop_valid && !plan_tail_eop_dead && 4'(s) == plan_current_count;
      at_new_eop = plan_new_eop_valid && !plan_new_dead && 4'(s) == new_last + 4'd1;
      if (at_tail_eop) begin
        eop_bits = plan_tail_eop_eop;
      end else if (at_new_eop) begin
        eop_bits = plan_new_eop;
      end else begin
        eop_bits = 4'b0000;
      end
      take_current = is_current && !plan_current_dead;
      take_new = is_new_data && !plan_new_dead;
      new_header = is_new_header && !plan_new_dead;
      control = {1'b1, new_header, new_header && new_sop, eop_bits, 1'b0, 16'd0, new_header ? {2'b00, plan_new_channel} : 8'd0, 8'd0, 24'd0};

      if (!plan_valid) begin
        form_word[s] = 64'd0;
      end else if (take_current) begin
        form_word[s] = lane_word[3'(s) + plan_current_lane];
      end else if (take_new) begin
        form_word[s] = new_line_word[3'(s) - 3'd1 - plan_new_slot];
      end else begin
        form_word[s] = control;
      end
      form_ctrl[s] = plan_valid && !take_current && !take_new;
    end
  end

  // retire
  logic retire_now;
  logic tag_in_use;

  always_comb begin
    tag_in_use = (current_valid && !current_sent && current_tag == retire_ptr) || (issued_valid && issued_tag == retire_ptr);
    tag_in_use = tag_in_use || (rd_valid && rd_tag == retire_ptr) || (rb_valid && rb_tag == retire_ptr);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (3'(i) < queue_count && queue_tag[i] == retire_ptr) begin
        tag_in_use = 1'b1;
      end
    end
    retire_now = tag_live[retire_ptr] && (tag_sent[retire_ptr] || (tag_cancelled[retire_ptr] && !tag_in_use));
  end

  // read room
  ptr_t       state_line;
  ptr_t       plan_line;
  ptr_t       tail_line;
  ptr_t       used_lines;
  logic [3:0] rows_in_flight;
  logic [3:0] firsts_in_flight;
  logic       room_n;

  always_comb begin
    if (current_valid && !current_dead) begin
      state_line = current_line;
    end else if (queue_any) begin
      state_line = queue_line[0];
    end else begin
      state_line = write_ptr;
    end
    if (plan_current_count != 4'd0) begin
      plan_line = plan_current_line;
    end else if (plan_new && plan_new_count != 3'd0) begin
      plan_line = plan_new_line;
    end else begin
      plan_line = state_line;
    end
    if (accepted) begin
      tail_line = state_line;
    end else begin
      tail_line = plan_line;
    end
    used_lines = ptr_distance(tail_line, write_ptr_n);
    rows_in_flight = {3'd0, rd_valid} + {3'd0, issued_valid};
    firsts_in_flight = {3'd0, rd_valid && rd_first} + {3'd0, issued_valid && issued_first};
    room_n = ({{(5-PTR_W){1'b0}}, used_lines} + {rows_in_flight, 1'b0} + 5'd2 <= 5'(LINES));
    room_n = room_n && ({1'b0, queue_count_n} + firsts_in_flight + 4'd1 <= 4'(QUEUE_DEPTH));
    room_n = room_n && !core_busy;
  end

  // tag table and read pipe
  logic allocate;
  logic allocate_dead;

  always_comb begin
    allocate = rd_valid && rd_first;
    allocate_dead = (cancel_now && rd_channel == cancel_target) || (cancel_valid_q && rd_channel == cancel_channel_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_live <= '0;
      tag_sent <= '0;
      tag_cancelled <= '0;
      retire_ptr <= '0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        if (allocate && rd_tag == 4'(t)) begin
          tag_live[t] <= 1'b1;
          tag_sent[t] <= 1'b0;
          tag_cancelled[t] <= allocate_dead;
        end else begin
          if (retire_now && retire_ptr == 4'(t)) begin
            tag_live[t] <= 1'b0;
          end
          if (out_valid && pcs_ready && out_burst_live && out_burst_tag == 4'(t)) begin
            tag_sent[t] <= 1'b1;
          end
          if (cancel_mask[t]) begin
            tag_cancelled[t] <= 1'b1;
          end
        end
      end
      if (retire_now) begin
        retire_ptr <= retire_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      if (allocate && rd_tag == 4'(t)) begin
        tag_channel[t] <= rd_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
      issued_dead <= 1'b0;
      landing_dead <= 1'b0;
    end else begin
      issued_valid <= rd_valid;
      issued_dead <= rd_first ? allocate_dead : (tag_cancelled[rd_tag] || cancel_mask[rd_tag]);
      landing_dead <= issued_dead || cancel_mask[issued_tag];
    end
  end

  always_ff @(posedge clk) begin
    issued_tag <= rd_tag;
    issued_channel <= rd_channel;
    issued_first <= rd_first;
    issued_last <= rd_last;
    issued_half <= rd_half;
    issued_xon <= xon[rd_channel];
  end

  // word ring
  logic [LINES/2-1:0] write_pair;

  always_comb begin
    for (int k = 0; k < LINES / 2; k++) begin
      write_pair[k] = (write_ptr == ptr_t'(2 * k)) || (write_ptr == ptr_t'(2 * k + LINES));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr_n;
    end
  end

  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic         line_en;
    logic         line_clk;
    logic [511:0] line_data;

    assign line_en = rb_live && rb_half[i%2] && write_pair[i/2];
    assign ring[i] = line_data;

    era_clock_gate u_gate (
      .clk     (clk),
      .en      (line_en),
      .test_en (test_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_data <= rb_data[512*(i%2) +: 512];
    end
  end

  // burst queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_n;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_desc
    always_ff @(posedge clk) begin
      if (rst) begin
        queue_dead[i] <= 1'b0;
        queue_xon[i] <= 1'b0;
      end else begin
        queue_dead[i] <= queue_dead_n[i];
        queue_xon[i] <= queue_xon_n[i];
      end
    end

    always_ff @(posedge clk) begin
      queue_tag[i] <= queue_tag_n[i];
      queue_channel[i] <= queue_channel_n[i];
      queue_sop[i] <= queue_sop_n[i];
      queue_line[i] <= queue_line_n[i];
      queue_words[i] <= queue_words_n[i];
      queue_complete[i] <= queue_complete_n[i];
      queue_eop[i] <= queue_eop_n[i];
    end
  end

  // planner state
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_dead <= 1'b0;
      current_sent <= 1'b0;
      current_start <= 1'b0;
      held_valid <= 1'b0;
      held_sent <= 1'b0;
      gap_words <= 7'd127;
    end else begin
      current_valid <= current_valid_n;
      current_dead <= current_dead_n;
      current_sent <= current_sent_n;
      current_start <= current_start_n;
      held_valid <= held_valid_n;
      held_sent <= held_sent_n;
      gap_words <= gap_words_n;
    end
  end

  always_ff @(posedge clk) begin
    current_tag <= current_tag_n;
    current_line <= current_line_n;
    current_lane <= current_lane_n;
    current_words <= current_words_n;
    current_complete <= current_complete_n;
    current_eop <= current_eop_n;
    held_eop <= held_eop_n;
    held_tag <= held_tag_n;
  end

  // plan register
  logic plan_en;
  logic plan_clk;

  assign plan_en = rst || accepted;

  era_clock_gate u_plan_gate (
    .clk     (clk),
    .en      (plan_en),
    .test_en (test_en),
    .gclk    (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= plan_valid_n;
    end
  end

  always_ff @(posedge plan_clk) begin
    plan_current_count <= current_count;
    plan_current_line <= current_line;
    plan_current_lane <= current_lane;
    plan_sel_lane <= plan_sel_lane_n;
    plan_sel_b <= plan_sel_b_n;
    plan_current_tag <= current_tag;
    plan_tail_eop_valid <= tail_eop_valid && slot_free;
    plan_tail_eop_eop <= tail_eop;
    plan_tail_eop_tag <= tail_eop_tag;
    plan_new <= place_head || place_start;
    plan_new_slot <= new_slot;
    plan_new_count <= new_count;
    plan_new_line <= queue_line[0];
    plan_new_eop_valid <= new_eop_here;
    plan_new_eop <= queue_eop[0];
    plan_new_tag <= plan_new_tag_n;
    plan_new_channel <= place_head ? queue_channel[0] : issued_channel;
  end

  // A burst placed ahead of its first row takes SOP from the row as it lands,
  // which is the cycle the plan is formed unless the output is held.
  always_ff @(posedge clk) begin
    if (accepted) begin
      plan_new_sop <= queue_sop[0];
      plan_new_sop_late <= !place_head;
    end else if (plan_new_sop_late && rb_valid && rb_first && rb_tag == plan_new_tag) begin
      plan_new_sop <= row_sop;
      plan_new_sop_late <= 1'b0;
    end
  end

  // An empty plan is replaced even while the output is held, so a new plan
  // can meet a cancel in the cycle it is loaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_current_dead <= 1'b0;
      plan_tail_eop_dead <= 1'b0;
      plan_new_dead <= 1'b0;
      plan_current_sent <= 1'b0;
      plan_tail_eop_sent <= 1'b0;
    end else if (accepted) begin
      plan_current_dead <= current_dead_now;
      plan_tail_eop_dead <= !tail_eop_sent && killed(tail_eop_tag, mask_low, mask_high, pcs_ready);
      plan_new_dead <= killed(plan_new_tag_n, mask_low, mask_high, pcs_ready);
      plan_current_sent <= current_sent_now;
      plan_tail_eop_sent <= tail_eop_sent;
    end else begin
      plan_current_dead <= plan_current_dead || (!plan_current_sent && killed(plan_current_tag, mask_low, mask_high, pcs_ready));
      plan_tail_eop_dead <= plan_tail_eop_dead || (!plan_tail_eop_sent && killed(plan_tail_eop_tag, mask_low, mask_high, pcs_ready));
      plan_new_dead <= plan_new_dead || killed(plan_new_tag, mask_low, mask_high, pcs_ready);
      plan_current_sent <= plan_current_sent || leaving(plan_current_tag, transfer, out_burst_live, out_burst_tag);
      plan_tail_eop_sent <= plan_tail_eop_sent || leaving(plan_tail_eop_tag, transfer, out_burst_live, out_burst_tag);
    end
  end

  // output register
  logic out_load;

  assign out_load = out_free && (plan_valid || out_valid);

  // A cancel may idle the held words only on an edge without a transfer,
  // so the choice between the next cycle and the idled words has to follow
  // pcs_ready itself. It reaches each slot through one gate.
  logic [SLOTS-1:0] kill_slot;

  assign kill_slot = kill_out ? (8'hff << out_burst_slot) : 8'h00;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic        kill;
    logic        slot_en;
    logic        slot_clk;
    logic [63:0] idle_word;
    logic [63:0] word_q;
    logic        ctrl_q;

    assign kill = kill_slot[j];
    assign slot_en = rst || out_load || kill;
    assign idle_word = (3'(j) == out_burst_slot) ? {1'b1, 2'b00, word_q[60:57], 57'd0} : {1'b1, 63'd0};
    assign out_word[j] = word_q;
    assign out_ctrl[j] = ctrl_q;

    era_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_en),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        word_q <= '0;
        ctrl_q <= 1'b0;
      end else if (kill) begin
        word_q <= idle_word;
        ctrl_q <= 1'b1;
      end else begin
        word_q <= form_word[j];
        ctrl_q <= form_ctrl[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_burst_live <= 1'b0;
    end else if (out_load) begin
      out_valid <= plan_valid;
      out_burst_live <= plan_valid && plan_new && !plan_new_dead;
    end else if (kill_out) begin
      out_burst_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_burst_slot <= plan_new_slot;
      out_burst_tag <= plan_new_tag;
      out_burst_channel <= plan_new_channel;
    end
  end

  // control outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      read_room_q <= 1'b0;
      retire_valid_q <= 1'b0;
      retire_sent_q <= 1'b0;
      cancel_valid_q <= 1'b0;
      cancel_channel_q <= '0;
    end else begin
      read_room_q <= room_n;
      retire_valid_q <= retire_now;
      retire_sent_q <= retire_now && tag_sent[retire_ptr];
      cancel_valid_q <= cancel_now;
      cancel_channel_q <= cancel_now ? cancel_target : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    cancel_tag_q <= pcs_ready ? first_high : first_low;
  end

  assign pcs_valid = out_valid;
  assign pcs_ctrl = out_ctrl;
  for (genvar j = 0; j < SLOTS; j++) begin : g_pcs
    assign pcs_data[64*j +: 64] = out_word[j];
  end
  assign read_room = read_room_q;
  assign retire_valid = retire_valid_q;
  assign retire_sent = retire_sent_q;
  assign cancel_valid = cancel_valid_q;
  assign cancel_channel = cancel_channel_q;
  assign cancel_tag = cancel_tag_q;
  assign ev_cancel = retire_valid_q && !retire_sent_q;

endmodule

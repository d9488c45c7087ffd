package era_model_pkg;

  localparam int MAX_CHANNELS = 64;
  localparam int ROWS = 256;
  localparam int ENTRIES = 128;

  // register map
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0001;
  localparam logic [15:0] ADDR_BURST        = 16'h0002;
  localparam logic [15:0] ADDR_WHEEL_TICK   = 16'h0003;
  localparam logic [15:0] ADDR_CAL_PAGES    = 16'h0004;
  localparam logic [15:0] ADDR_POOL         = 16'h0005;
  localparam logic [15:0] ADDR_POOL_CFG     = 16'h0006;
  localparam logic [15:0] ADDR_DROP_CHANNEL = 16'h0008;
  localparam logic [15:0] ADDR_DROP_BREACH  = 16'h0009;
  localparam logic [15:0] ADDR_FORCED_END   = 16'h000A;
  localparam logic [15:0] ADDR_DROP_ORPHAN  = 16'h000B;
  localparam logic [15:0] ADDR_CANCELS      = 16'h000C;
  localparam logic [15:0] ADDR_CH_CFG       = 16'h0100;
  localparam logic [15:0] ADDR_CH_RATE      = 16'h0200;
  localparam logic [15:0] ADDR_CH_BURST     = 16'h0300;
  localparam logic [15:0] ADDR_CH_STATUS    = 16'h0400;
  localparam logic [15:0] ADDR_CAL_ENTRY    = 16'h0500;

  // counter indices, in address order from DROP_CHANNEL
  localparam int COUNT_DROP_CHANNEL = 0;
  localparam int COUNT_DROP_BREACH  = 1;
  localparam int COUNT_FORCED_END   = 2;
  localparam int COUNT_DROP_ORPHAN  = 3;
  localparam int COUNT_CANCELS      = 4;

  localparam logic [3:0] FORMAT_NONE  = 4'b0000;
  localparam logic [3:0] FORMAT_ERROR = 4'b0001;

  typedef enum int {REG_UNMAPPED, REG_READ_ONLY, REG_READ_WRITE, REG_COUNTER} reg_kind_t;

  typedef struct packed {
    logic [63:0] data;
    logic        sop;
    logic        eop;
    logic [3:0]  format;
    logic        filler;
    logic [7:0]  charge;
  } word_t;

  longint cycle;
  int errors;

  // read from ID once the ring serves requests
  int channel_count = 0;

  // loop bound kept in a variable so that the simulator does not unroll it
  int all_channels = MAX_CHANNELS;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [3:0] end_format(int valid_bytes, bit error);
    if (error) begin
      return FORMAT_ERROR;
    end
    return {1'b1, 3'(valid_bytes % 8)};
  endfunction

  // register file

  class era_registers;

    logic [31:0] control;
    logic [31:0] burst;
    logic [31:0] wheel_tick;
    logic [31:0] cal_pages;
    logic [31:0] pool_cfg;
    logic [31:0] counter [5];
    logic [31:0] ch_cfg [MAX_CHANNELS];
    logic [31:0] ch_rate [MAX_CHANNELS];
    logic [31:0] ch_burst [MAX_CHANNELS];
    logic [31:0] cal_entry [ENTRIES];

    function new();
      reset();
    endfunction

    function void reset();
      control = 32'h1;
      burst = 32'h0000_0802;
      wheel_tick = 32'd16;
      cal_pages = (channel_count + 15) / 16;
      pool_cfg = (channel_count > 48) ? 32'h0000_0801 : 32'h0000_0802;
      foreach (counter[i]) begin
        counter[i] = '0;
      end
      for (int c = 0; c < all_channels; c++) begin
        ch_cfg[c] = {7'd0, 9'(share_reset()), 16'h0001};
        ch_rate[c] = 32'hFFFF_0100;
        ch_burst[c] = 32'd2048;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        cal_entry[e] = (e < channel_count) ? 32'(e) : 32'h40;
      end
    endfunction

    function int share_reset();
      return (channel_count > 48) ? 9 : 10;
    endfunction

    function reg_kind_t kind(logic [15:0] address);
      int unsigned index;
      index = address[7:0];
      if (address == ADDR_ID || address == ADDR_POOL) begin
        return REG_READ_ONLY;
      end
      if (address inside {ADDR_CONTROL, ADDR_BURST, ADDR_WHEEL_TICK, ADDR_CAL_PAGES, ADDR_POOL_CFG}) begin
        return REG_READ_WRITE;
      end
      if (address >= ADDR_DROP_CHANNEL && address <= ADDR_CANCELS) begin
        return REG_COUNTER;
      end
      case (address[15:8])
        8'h01, 8'h02, 8'h03: return (index < channel_count) ? REG_READ_WRITE : REG_UNMAPPED;
        8'h04: return (index < channel_count) ? REG_READ_ONLY : REG_UNMAPPED;
        8'h05: return (index < ENTRIES) ? REG_READ_WRITE : REG_UNMAPPED;
        default: return REG_UNMAPPED;
      endcase
    endfunction

    function logic [31:0] write_mask(logic [15:0] address);
      if (kind(address) == REG_COUNTER) begin
        return 32'hFFFF_FFFF;
      end
      if (kind(address) != REG_READ_WRITE) begin
        return 32'h0;
      end
      case (address)
        ADDR_CONTROL: return 32'h0000_0001;
        ADDR_BURST: return 32'h0000_7F07;
        ADDR_WHEEL_TICK: return 32'h0000_FFFF;
        ADDR_CAL_PAGES: return 32'h0000_000F;
        ADDR_POOL_CFG: return 32'h0000_1F0F;
        default: ;
      endcase
      case (address[15:8])
        8'h01: return 32'h01FF_0003;
        8'h02: return 32'hFFFF_FFFF;
        8'h03: return 32'h0000_FFFF;
        8'h05: return 32'h0000_007F;
        default: return 32'h0;
      endcase
    endfunction

    function void write(logic [15:0] address, logic [31:0] data);
      logic [31:0] value;
      int index;
      value = data & write_mask(address);
      index = address[7:0];
      if (kind(address) == REG_COUNTER) begin
        counter[address - ADDR_DROP_CHANNEL] = value;
        return;
      end
      if (kind(address) != REG_READ_WRITE) begin
        return;
      end
      case (address)
        ADDR_CONTROL: control = value;
        ADDR_BURST: burst = value;
        ADDR_WHEEL_TICK: wheel_tick = value;
        ADDR_CAL_PAGES: cal_pages = value;
        ADDR_POOL_CFG: pool_cfg = value;
        default: begin
          case (address[15:8])
            8'h01: ch_cfg[index] = value;
            8'h02: ch_rate[index] = value;
            8'h03: ch_burst[index] = value;
            8'h05: cal_entry[index] = value;
            default: ;
          endcase
        end
      endcase
    endfunction

    // value of a register that only the ring changes; counters included
    function logic [31:0] read(logic [15:0] address);
      int index;
      index = address[7:0];
      if (address == ADDR_ID) begin
        return {24'h455241, 8'(channel_count)};
      end
      if (kind(address) == REG_UNMAPPED) begin
        return 32'h0;
      end
      if (kind(address) == REG_COUNTER) begin
        return counter[address - ADDR_DROP_CHANNEL];
      end
      case (address)
        ADDR_CONTROL: return control;
        ADDR_BURST: return burst;
        ADDR_WHEEL_TICK: return wheel_tick;
        ADDR_CAL_PAGES: return cal_pages;
        ADDR_POOL_CFG: return pool_cfg;
        default: ;
      endcase
      case (address[15:8])
        8'h01: return ch_cfg[index];
        8'h02: return ch_rate[index];
        8'h03: return ch_burst[index];
        8'h05: return cal_entry[index];
        default: return 32'h0;
      endcase
    endfunction

    function void count(int index, int events = 1);
      for (int i = 0; i < events; i++) begin
        if (counter[index] != 32'hFFFF_FFFF) begin
          counter[index]++;
        end
      end
    endfunction

    // effective values
    function bit run();
      return control[0];
    endfunction

    function int max_rows();
      int rows;
      rows = burst[2:0];
      return (rows >= 1 && rows <= 4) ? rows : 4;
    endfunction

    function int max_words();
      return max_rows() * 16;
    endfunction

    function int short_words();
      int value;
      value = burst[14:8];
      return (value < 4) ? 4 : (value > 64) ? 64 : value;
    endfunction

    function int tick();
      return (wheel_tick[15:0] < 4) ? 4 : int'(wheel_tick[15:0]);
    endfunction

    function int pages();
      int value;
      value = cal_pages[3:0];
      if (value == 0) begin
        return 1;
      end
      return (value > 8) ? 8 : value;
    endfunction

    function int guarantee();
      return pool_cfg[3:0];
    endfunction

    // rows a channel may still receive after ing_afull rises
    function int afull_allowance();
      return (channel_count > 48) ? 2 : 3;
    endfunction

    // cycles of ing_afull high before a row start that make it a breach
    function int breach_cycles();
      return (channel_count > 48) ? 1 : 4;
    endfunction

    // below 3 rows the pool rule acts on 3, though the field reads back as written
    function int reserve();
      return (pool_cfg[12:8] < 3) ? 3 : int'(pool_cfg[12:8]);
    endfunction

    function int share(int c);
      int value;
      value = ch_cfg[c][24:16];
      return (value < 4) ? 4 : value;
    endfunction

    function bit enabled(int c);
      return ch_cfg[c][0];
    endfunction

    function bit paced(int c);
      return ch_cfg[c][1];
    endfunction

    function int rate(int c);
      return ch_rate[c][15:0];
    endfunction

    function int allowance(int c);
      return ch_burst[c][15:0];
    endfunction

  endclass

  // calendar and XON vector

  class era_calendar;

    bit [ENTRIES-1:0] status;
    int next_page;

    function new();
      reset();
    endfunction

    function void reset();
      status = '1;
      next_page = 0;
    endfunction

    // page that a valid lane with this Reset Calendar bit will carry
    function int page_of(bit cal_reset);
      return cal_reset ? 0 : next_page;
    endfunction

    function void lane(bit cal_reset, logic [15:0] bits, int pages);
      int page;
      page = page_of(cal_reset);
      status[16 * page +: 16] = bits;
      next_page = (page + 1 >= pages) ? 0 : page + 1;
    endfunction

    function bit [MAX_CHANNELS-1:0] xon(era_registers registers);
      bit [MAX_CHANNELS-1:0] vector;
      vector = '1;
      for (int e = 0; e < 16 * registers.pages(); e++) begin
        if (!registers.cal_entry[e][6] && !status[e]) begin
          vector[registers.cal_entry[e][5:0]] = 1'b0;
        end
      end
      return vector;
    endfunction

  endclass

  // per-channel queues, as the far end must see them, and row accounting

  class era_queues;

    era_registers registers;

    word_t expected [MAX_CHANNELS][$];
    longint pushed [MAX_CHANNELS];
    longint popped [MAX_CHANNELS];
    bit packet_open [MAX_CHANNELS];
    int packet_beats [MAX_CHANNELS];
    bit dropping [MAX_CHANNELS];
    longint row_end [MAX_CHANNELS][$];
    bit row_open [MAX_CHANNELS];
    longint freed [MAX_CHANNELS][$];
    int zero_pending [MAX_CHANNELS];
    int events [5];

    function new(era_registers registers);
      this.registers = registers;
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < all_channels; c++) begin
        expected[c].delete();
        row_end[c].delete();
        freed[c].delete();
        pushed[c] = 0;
        popped[c] = 0;
        packet_open[c] = 0;
        packet_beats[c] = 0;
        dropping[c] = 0;
        row_open[c] = 0;
        zero_pending[c] = 0;
      end
      foreach (events[i]) begin
        events[i] = 0;
      end
    endfunction

    function void push(int c, logic [63:0] data, bit sop, bit eop, logic [3:0] format, bit filler, int charge);
      word_t word;
      word.data = data;
      word.sop = sop;
      word.eop = eop;
      word.format = format;
      word.filler = filler;
      word.charge = 8'(charge);
      expected[c].push_back(word);
      pushed[c]++;
    endfunction

    function void close_row(int c);
      if (row_open[c]) begin
        row_open[c] = 0;
        row_end[c].push_back(pushed[c]);
      end
    endfunction

    // the queued part of an open packet ends with a zero word and the error format
    function void end_with_error(int c);
      close_row(c);
      push(c, 64'h0, 1'b0, 1'b1, FORMAT_ERROR, 1'b1, 128);
      zero_pending[c]++;
      packet_open[c] = 0;
    endfunction

    function void count(int index);
      events[index]++;
      registers.count(index);
    endfunction

    // a beat taken at the pins; afull_held tells whether ing_afull of the
    // channel was high in each cycle of the breach window; returns 1 when queued
    function bit beat(int c, logic [511:0] data, bit sop, bit eop, int empty, bit error, bit afull_held);
      int words;
      int last_bytes;
      int charge;
      if (c >= channel_count) begin
        if (sop) begin
          count(COUNT_DROP_CHANNEL);
        end
        return 0;
      end
      if (sop) begin
        if (dropping[c]) begin
          fail($sformatf("bench: start of packet on channel %0d while its beats are dropped", c));
        end
        if (packet_open[c]) begin
          count(COUNT_FORCED_END);
          end_with_error(c);
        end
        if (afull_held) begin
          fail($sformatf("bench: first beat of a packet on channel %0d breaches ing_afull", c));
        end
        packet_open[c] = 1;
        packet_beats[c] = 0;
      end else begin
        if (dropping[c]) begin
          dropping[c] = !eop;
          return 0;
        end
        if (!packet_open[c]) begin
          count(COUNT_DROP_ORPHAN);
          dropping[c] = !eop;
          return 0;
        end
        if (packet_beats[c] % 2 == 0 && afull_held) begin
          count(COUNT_DROP_BREACH);
          end_with_error(c);
          dropping[c] = !eop;
          return 0;
        end
      end

      words = eop ? (64 - empty + 7) / 8 : 8;
      last_bytes = 64 - empty - 8 * (words - 1);
      if (packet_beats[c] % 2 == 0) begin
        row_open[c] = 1;
      end
      // credit is taken per half row, and a packet's last row counts in full
      for (int w = 0; w < words; w++) begin
        charge = 0;
        if (eop && w == words - 1) begin
          charge = (packet_beats[c] % 2 == 0) ? 128 : 64;
        end else if (w == 7) begin
          charge = 64;
        end
        push(c, data[64 * w +: 64], sop && w == 0, eop && w == words - 1,
             (eop && w == words - 1) ? end_format(last_bytes, error) : FORMAT_NONE, 1'b0, charge);
      end
      packet_beats[c]++;
      if (packet_beats[c] % 2 == 0 || eop) begin
        close_row(c);
      end
      if (eop) begin
        packet_open[c] = 0;
      end
      return 1;
    endfunction

    function bit empty(int c);
      return expected[c].size() == 0;
    endfunction

    function bit all_empty();
      for (int c = 0; c < channel_count; c++) begin
        if (expected[c].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function word_t head(int c);
      return expected[c][0];
    endfunction

    function word_t pop(int c);
      word_t word;
      word = expected[c].pop_front();
      popped[c]++;
      // a zero word may sit in a row of its own, which also takes time to return
      if (word.filler) begin
        zero_pending[c]--;
        freed[c].push_back(cycle);
      end
      while (row_end[c].size() != 0 && row_end[c][0] <= popped[c]) begin
        void'(row_end[c].pop_front());
        freed[c].push_back(cycle);
      end
      return word;
    endfunction

    // rows that the block must hold for the channel; a burst whose control
    // word has transferred may already have given its rows back
    function int rows_lower(int c, bit burst_open, int burst_rows);
      int rows;
      rows = row_end[c].size() + row_open[c];
      if (burst_open) begin
        rows -= burst_rows + 1;
      end
      return (rows < 0) ? 0 : rows;
    endfunction

    // rows that the block may hold; rows whose data has left are allowed
    // 16 cycles to return to the pool
    function int rows_upper(int c);
      while (freed[c].size() != 0 && freed[c][0] + 16 < cycle) begin
        void'(freed[c].pop_front());
      end
      return row_end[c].size() + row_open[c] + freed[c].size() + zero_pending[c];
    endfunction

    // a channel below its guarantee and allowance also reserves the difference
    function int rows_reserved(int rows);
      int least;
      least = registers.guarantee() + registers.afull_allowance();
      return (rows < least) ? least : rows;
    endfunction

  endclass

  // burst legality of the words that transfer on pcs_data

  class era_stream;

    era_queues queues;

    bit burst_open;
    int burst_channel;
    int burst_words;
    bit burst_ended;
    logic [3:0] burst_format;
    int burst_idle_cycles;
    bit seen_burst;
    int words_since;

    int max_words;
    int short_words;

    int started [$];
    longint started_charged [$];
    longint payload_bytes;
    longint channel_bytes [MAX_CHANNELS];
    longint channel_charged [MAX_CHANNELS];
    longint bursts;
    int longest;

    // channels whose packets were queued whole before they could start
    bit whole [MAX_CHANNELS];
    int whole_bursts;

    function new(era_queues queues);
      this.queues = queues;
      payload_bytes = 0;
      bursts = 0;
      whole_bursts = 0;
      for (int c = 0; c < all_channels; c++) begin
        channel_bytes[c] = 0;
        channel_charged[c] = 0;
      end
      reset();
    endfunction

    function void reset();
      burst_open = 0;
      burst_channel = 0;
      burst_words = 0;
      burst_ended = 0;
      burst_format = FORMAT_NONE;
      burst_idle_cycles = 0;
      seen_burst = 0;
      words_since = 0;
      for (int c = 0; c < all_channels; c++) begin
        whole[c] = 0;
      end
    endfunction

    function void close_burst(logic [3:0] format);
      logic [3:0] expected_format;
      expected_format = burst_ended ? burst_format : FORMAT_NONE;
      if (format != expected_format) begin
        fail($sformatf("EOP_Format %b after the burst of channel %0d, expected %b", format, burst_channel,
                       expected_format));
      end
      if (burst_words == 0) begin
        fail($sformatf("burst of channel %0d without data", burst_channel));
      end
      if (burst_words > longest) begin
        longest = burst_words;
      end
      if (!burst_ended && burst_words % 8 != 0) begin
        fail($sformatf("burst of channel %0d ends inside a packet after %0d words", burst_channel, burst_words));
      end

      // with the rest of the packet queued, only BurstMax or the end of the packet ends a burst
      if (whole[burst_channel]) begin
        whole_bursts++;
        if (!burst_ended && burst_words != max_words) begin
          fail($sformatf("burst of channel %0d ends after %0d words with the rest of its packet queued",
                         burst_channel, burst_words));
        end
      end
      burst_open = 0;
    endfunction

    function void control_word(logic [63:0] word);
      bit burst_type;
      bit sop;
      logic [3:0] format;
      int c;
      burst_type = word[62];
      sop = word[61];
      format = word[60:57];
      c = word[39:32];
      if (!word[63] || word[56:40] != 0 || word[31:0] != 0) begin
        fail($sformatf("control word %h has fields that must be zero", word));
      end
      if (!(format inside {4'b0000, 4'b0001}) && !format[3]) begin
        fail($sformatf("control word %h has an undefined EOP_Format", word));
      end
      if (burst_open) begin
        close_burst(format);
      end else if (format != FORMAT_NONE) begin
        fail($sformatf("control word %h carries an EOP_Format with no burst before it", word));
      end
      if (!burst_type) begin
        if (sop || word[39:32] != 0) begin
          fail($sformatf("idle control word %h has SOP or channel set", word));
        end
        words_since++;
        return;
      end
      if (c >= channel_count) begin
        fail($sformatf("burst control word for channel %0d", c));
        return;
      end
      if (seen_burst && words_since < short_words) begin
        fail($sformatf("burst control word of channel %0d only %0d words after the previous one", c, words_since));
      end
      if (queues.empty(c)) begin
        fail($sformatf("burst control word of channel %0d with no data queued", c));
      end else if (queues.head(c).sop != sop) begin
        fail($sformatf("burst of channel %0d has SOP %0d, expected %0d", c, sop, queues.head(c).sop));
      end
      seen_burst = 1;
      words_since = 0;
      burst_open = 1;
      burst_channel = c;
      burst_words = 0;
      burst_ended = 0;
      burst_format = FORMAT_NONE;
      bursts++;
      started.push_back(c);
      started_charged.push_back(channel_charged[c]);
    endfunction

    function void data_word(logic [63:0] data);
      word_t word;
      int c;
      words_since++;
      if (!burst_open) begin
        fail($sformatf("data word %h outside a burst", data));
        return;
      end
      c = burst_channel;
      if (burst_ended) begin
        fail($sformatf("data word %h after the end of the packet in the burst of channel %0d", data, c));
        return;
      end
      if (queues.empty(c)) begin
        fail($sformatf("data word %h on channel %0d with nothing queued", data, c));
        return;
      end
      word = queues.pop(c);
      channel_charged[c] += word.charge;
      if (word.data != data) begin
        fail($sformatf("channel %0d word %0d is %h, expected %h", c, queues.popped[c] - 1, data, word.data));
      end
      burst_words++;
      if (burst_words > max_words) begin
        fail($sformatf("burst of channel %0d is longer than %0d words", c, max_words));
      end
      if (word.eop) begin
        burst_ended = 1;
        burst_format = word.format;
        if (!word.filler) begin
          payload_bytes += word.format[3] ? ((word.format[2:0] == 0) ? 8 : word.format[2:0]) : 8;
          channel_bytes[c] += word.format[3] ? ((word.format[2:0] == 0) ? 8 : word.format[2:0]) : 8;
        end
      end else begin
        payload_bytes += 8;
        channel_bytes[c] += 8;
      end
    endfunction

    // one transfer of eight words
    function void transfer(logic [511:0] data, logic [7:0] control);
      for (int i = 0; i < 8; i++) begin
        if (control[i]) begin
          control_word(data[64 * i +: 64]);
        end else begin
          data_word(data[64 * i +: 64]);
        end
      end
    endfunction

    // a cycle in which the words could have transferred
    function void ready_cycle(bit moved);
      if (!burst_open || moved) begin
        burst_idle_cycles = 0;
        return;
      end
      burst_idle_cycles++;
      if (burst_ended && burst_idle_cycles > 3) begin
        fail($sformatf("EOP_Format of channel %0d held back for %0d cycles", burst_channel, burst_idle_cycles));
        burst_idle_cycles = -1000000;
      end
      if (burst_idle_cycles > 16) begin
        fail($sformatf("burst of channel %0d stalls for %0d cycles", burst_channel, burst_idle_cycles));
        burst_idle_cycles = -1000000;
      end
    endfunction

  endclass

endpackage

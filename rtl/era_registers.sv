module era_registers #(
  parameter int CHANNELS = 64
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              sweeping,
  output logic              core_busy,

  // handshake with the ring node
  input  logic              req_level,
  input  logic              req_write,
  input  logic [15:0]       req_addr,
  input  logic [31:0]       req_wdata,
  output logic              ack_level,
  output logic [31:0]       resp_rdata,
  output logic              resp_error,

  // register bus
  output logic              cfg_wr,
  output logic              cfg_rd,
  output logic [15:0]       cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [31:0]       ingress_cfg_rdata,
  input  logic [31:0]       queues_cfg_rdata,
  input  logic [31:0]       pacer_cfg_rdata,
  input  logic [31:0]       calendar_cfg_rdata,

  // counter events
  input  logic              ev_drop_channel,
  input  logic              ev_drop_breach,
  input  logic              ev_forced_end,
  input  logic              ev_drop_orphan,
  input  logic              ev_cancel,

  // settings
  output logic              run,
  output logic [2:0]        burst_max_rows,
  output logic [6:0]        burst_short_words,
  output logic [15:0]       wheel_tick,
  output logic [3:0]        cal_pages,
  output logic [3:0]        pool_guarantee,
  output logic [4:0]        pool_reserve,
  output logic [63:0]       ch_enable,
  output logic [63:0]       ch_paced,
  output logic [63:0][8:0]  ch_share
);

  localparam logic [7:0] CAL_PAGES_RESET = 8'((CHANNELS + 15) / 16);
  // A channel alone at the output's rate needs 7 rows held when its ing_afull may rise, and the loop
  // is as long at 64 channels as at 48, so the reset share is 7 rows plus the allowance.
  localparam int LONE_ROWS = 7;
  localparam int ALLOWANCE = (CHANNELS > 48) ? 2 : 3;
  localparam logic [8:0] SHARE_RESET = 9'(LONE_ROWS + ALLOWANCE);
  localparam logic [3:0] GUARANTEE_RESET = (CHANNELS > 48) ? 4'd1 : 4'd2;
  // The pool rule reaches the pins three cycles after the allocation that brings the unreserved
  // rows down to the reserve, and the ingress can allocate three more rows in that time.
  localparam logic [4:0] RESERVE_MIN = 5'd3;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_BURST = 16'h0002;
  localparam logic [15:0] ADDR_WHEEL_TICK = 16'h0003;
  localparam logic [15:0] ADDR_CAL_PAGES = 16'h0004;
  localparam logic [15:0] ADDR_POOL = 16'h0005;
  localparam logic [15:0] ADDR_POOL_CFG = 16'h0006;
  localparam logic [15:0] ADDR_DROP_CHANNEL = 16'h0008;
  localparam logic [15:0] ADDR_DROP_BREACH = 16'h0009;
  localparam logic [15:0] ADDR_FORCED_END = 16'h000A;
  localparam logic [15:0] ADDR_DROP_ORPHAN = 16'h000B;
  localparam logic [15:0] ADDR_CANCELS = 16'h000C;

  // core busy from reset until the sweep ends
  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= sweeping;
    end
  end

  // request level from the ring domain
  logic req_sync;

  era_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // handshake sequence
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    COLLECT,
    DONE
  } state_t;

  state_t state;
  logic seen_idle;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_mapped;
  logic access_readonly;
  logic [31:0] local_rdata;
  logic [31:0] bus_rdata;

  // a request left high across a core reset must not be served again
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_idle <= 1'b0;
    end else if (!req_sync) begin
      seen_idle <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack_level <= 1'b0;
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
    end else begin
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync && seen_idle && !core_busy) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          cfg_wr <= access_write && access_mapped && !access_readonly;
          cfg_rd <= !access_write && access_mapped;
          state <= COLLECT;
        end
        COLLECT: begin
          state <= DONE;
        end
        default: begin
          if (!ack_level) begin
            ack_level <= 1'b1;
          end else if (!req_sync) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // A core reset leaves the held response as it is. The ring node may still capture it on an
  // acknowledge that it saw before the reset, and its flops take these bits unsynchronized.
  always_ff @(posedge clk) begin
    if (!rst && (state == DONE) && !ack_level) begin
      resp_rdata <= (access_write || !access_mapped) ? (access_mapped ? access_wdata : 32'h0) : bus_rdata;
      resp_error <= !access_mapped;
    end
  end

  // request data is held by the ring node until acknowledged
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  assign cfg_addr = access_addr;
  assign cfg_wdata = access_wdata;

  // address map
  logic [7:0] addr_page;
  logic [7:0] addr_index;
  logic global_mapped;
  logic channel_page;

  assign addr_page = access_addr[15:8];
  assign addr_index = access_addr[7:0];
  assign channel_page = (addr_page >= 8'h01) && (addr_page <= 8'h04) && (addr_index < 8'(CHANNELS));
  assign global_mapped = (addr_page == 8'h00) && ((addr_index <= 8'h06) || ((addr_index >= 8'h08) && (addr_index <= 8'h0C)));

  always_comb begin
    access_mapped = global_mapped || channel_page || ((addr_page == 8'h05) && (addr_index < 8'd128));
    access_readonly = (access_addr == ADDR_ID) || (access_addr == ADDR_POOL) || (addr_page == 8'h04);
  end

  // global settings
  logic write_strobe;
  logic [2:0] max_rows_q;
  logic [6:0] short_words_q;
  logic [15:0] wheel_tick_q;
  logic [3:0] cal_pages_q;
  logic [4:0] reserve_q;

  assign write_strobe = cfg_wr;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b1;
      max_rows_q <= 3'd2;
      short_words_q <= 7'd8;
      wheel_tick_q <= 16'd16;
      cal_pages_q <= CAL_PAGES_RESET[3:0];
      pool_guarantee <= GUARANTEE_RESET;
      reserve_q <= 5'd8;
      pool_reserve <= 5'd8;
    end else if (write_strobe) begin
      if (cfg_addr == ADDR_CONTROL) begin
        run <= cfg_wdata[0];
      end
      if (cfg_addr == ADDR_BURST) begin
        max_rows_q <= cfg_wdata[2:0];
        short_words_q <= cfg_wdata[14:8];
      end
      if (cfg_addr == ADDR_WHEEL_TICK) begin
        wheel_tick_q <= cfg_wdata[15:0];
      end
      if (cfg_addr == ADDR_CAL_PAGES) begin
        cal_pages_q <= cfg_wdata[3:0];
      end
      if (cfg_addr == ADDR_POOL_CFG) begin
        pool_guarantee <= cfg_wdata[3:0];
        reserve_q <= cfg_wdata[12:8];
        // the acting value has flops of its own, so that the pool rule compares against a flop
        pool_reserve <= (cfg_wdata[12:8] < RESERVE_MIN) ? RESERVE_MIN : cfg_wdata[12:8];
      end
    end
  end

  // values as they act
  always_comb begin
    burst_max_rows = ((max_rows_q == 3'd0) || (max_rows_q > 3'd4)) ? 3'd4 : max_rows_q;
    if (short_words_q < 7'd4) begin
      burst_short_words = 7'd4;
    end else if (short_words_q > 7'd64) begin
      burst_short_words = 7'd64;
    end else begin
      burst_short_words = short_words_q;
    end
    wheel_tick = (wheel_tick_q < 16'd4) ? 16'd4 : wheel_tick_q;
    if (cal_pages_q == 4'd0) begin
      cal_pages = 4'd1;
    end else if (cal_pages_q > 4'd8) begin
      cal_pages = 4'd8;
    end else begin
      cal_pages = cal_pages_q;
    end
  end

  // counters
  logic [4:0][31:0] counter;
  logic [4:0] counter_event;

  assign counter_event = {ev_cancel, ev_drop_orphan, ev_forced_end, ev_drop_breach, ev_drop_channel};

  for (genvar i = 0; i < 5; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= '0;
      end else if (write_strobe && (cfg_addr == ADDR_DROP_CHANNEL + 16'(i))) begin
        counter[i] <= cfg_wdata;
      end else if (counter_event[i] && (counter[i] != 32'hFFFF_FFFF)) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // channel settings, one gated bank per channel
  logic [63:0][10:0] ch_cfg;

  for (genvar c = 0; c < 64; c++) begin : g_channel
    if (c < CHANNELS) begin : g_used
      logic entry_write;
      logic entry_clk;
      logic [10:0] entry_q;

      assign entry_write = write_strobe && (cfg_addr == 16'h0100 + 16'(c));

      era_clock_gate u_gate (
        .clk     (clk),
        .en      (rst | entry_write),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (rst) begin
          entry_q <= {SHARE_RESET, 1'b0, 1'b1};
        end else begin
          entry_q <= {cfg_wdata[24:16], cfg_wdata[1:0]};
        end
      end

      assign ch_cfg[c] = entry_q;
    end else begin : g_unused
      assign ch_cfg[c] = '0;
    end

    assign ch_enable[c] = ch_cfg[c][0];
    assign ch_paced[c] = ch_cfg[c][1];
    assign ch_share[c] = (ch_cfg[c][10:2] < 9'd4) ? 9'd4 : ch_cfg[c][10:2];
  end

  // read data
  always_comb begin
    local_rdata = '0;
    case (access_addr)
      ADDR_ID: local_rdata = {24'h455241, 8'(CHANNELS)};
      ADDR_CONTROL: local_rdata = {31'd0, run};
      ADDR_BURST: local_rdata = {17'd0, short_words_q, 5'd0, max_rows_q};
      ADDR_WHEEL_TICK: local_rdata = {16'd0, wheel_tick_q};
      ADDR_CAL_PAGES: local_rdata = {28'd0, cal_pages_q};
      ADDR_POOL_CFG: local_rdata = {19'd0, reserve_q, 4'd0, pool_guarantee};
      ADDR_DROP_CHANNEL: local_rdata = counter[0];
      ADDR_DROP_BREACH: local_rdata = counter[1];
      ADDR_FORCED_END: local_rdata = counter[2];
      ADDR_DROP_ORPHAN: local_rdata = counter[3];
      ADDR_CANCELS: local_rdata = counter[4];
      default: local_rdata = '0;
    endcase
    if ((addr_page == 8'h01) && (addr_index < 8'(CHANNELS))) begin
      local_rdata = {7'd0, ch_cfg[addr_index[5:0]][10:2], 14'd0, ch_cfg[addr_index[5:0]][1:0]};
    end
  end

  // unit read data arrives the cycle after cfg_rd
  logic [31:0] local_rdata_q;

  always_ff @(posedge clk) begin
    if (cfg_rd) begin
      local_rdata_q <= local_rdata;
    end
  end

  assign bus_rdata = local_rdata_q | ingress_cfg_rdata | queues_cfg_rdata | pacer_cfg_rdata | calendar_cfg_rdata;

endmodule

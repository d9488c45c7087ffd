module four_state_tb;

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
`ifdef BRENTA_ERA_C64
  logic [69:0]  scan_in;
  logic [69:0]  scan_out;
`else
  logic [63:0]  scan_in;
  logic [63:0]  scan_out;
`endif

`ifdef BRENTA_ERA_C64
  brenta_era_c64 dut (.*);
`else
  brenta_era dut (.*);
`endif

  localparam realtime CORE_PERIOD = 1.176ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int DRAIN_CYCLES = 200;
  localparam logic [5:0] NODE = 6'h2A;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.37ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // checks after the release of each domain's reset, sampled at mid-cycle
  bit core_checks;
  bit ring_checks;
  bit netlist;
  int core_samples;
  int ring_samples;
  int unknown_samples;
  int unknown_in_reset;
  int pcs_words;
  int ring_words;

  function automatic void check(string name, logic [63:0] value, int width);
    logic [63:0] mask = (width == 64) ? '1 : (64'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $display("four state: %s is %0h at %0t", name, value & mask, $realtime);
      end
    end
  endfunction

  // A run that starts from X shows unknown outputs before the reset takes effect. Without them the
  // simulation would not be four-state, and the check would prove nothing.
  always @(negedge core_clk) begin
    if (!core_checks && $isunknown({ing_ready, pcs_valid, ring_out_valid})) begin
      unknown_in_reset++;
    end
  end

  always @(negedge core_clk) begin
    if (core_checks) begin
      core_samples++;
      check("ing_ready", 64'(ing_ready), 1);
      check("ing_afull", ing_afull, 64);
      check("pcs_valid", 64'(pcs_valid), 1);
      check("pcs_ctrl", 64'(pcs_ctrl), 8);
      // In the netlist scan_out shows the last flop of each chain, which in functional operation is
      // a register like any other and may have no reset.
      if (!netlist) begin
        check("scan_out", scan_out, 64);
      end
      pcs_words += pcs_valid === 1'b1 && pcs_ready === 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checks) begin
      ring_samples++;
      check("ring_out_valid", 64'(ring_out_valid), 1);
      ring_words += ring_out_valid === 1'b1;
    end
  end

  // traffic: packets of two and four beats on a few channels, taken when ing_ready is high
  task automatic send_packet(logic [5:0] channel, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      ing_valid <= 1'b1;
      ing_channel <= channel;
      ing_sop <= beat == 0;
      ing_eop <= beat == beats - 1;
      ing_empty <= (beat == beats - 1) ? 6'd8 : 6'd0;
      for (int word = 0; word < 16; word++) begin
        ing_data[32 * word +: 32] <= $urandom;
      end
      do @(posedge core_clk); while (ing_ready !== 1'b1);
    end
    ing_valid <= 1'b0;
    ing_sop <= 1'b0;
    ing_eop <= 1'b0;
  endtask

  // one register read over the ring: the ID register, answered by this node
  task automatic ring_read(logic [5:0] tag);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, 1'b0, 2'b00, NODE, tag, 16'h0000, 32'h0};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    netlist = $test$plusargs("netlist");
    core_checks = 0;
    ring_checks = 0;
    core_samples = 0;
    ring_samples = 0;
    unknown_samples = 0;
    unknown_in_reset = 0;
    pcs_words = 0;
    ring_words = 0;

    // inputs known from time zero, both resets asserted
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_channel = '0;
    ing_sop = 1'b0;
    ing_eop = 1'b0;
    ing_empty = '0;
    ing_error = 1'b0;
    pcs_ready = 1'b1;
    fc_valid = '0;
    fc_status = '1;
    fc_cal_reset = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_node_id = NODE;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
        @(posedge core_clk);
        core_checks = 1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        @(posedge ring_clk);
        ring_checks = 1;
      end
    join

    // idle through the wheel sweep
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // a little traffic, a flow-control page and two register reads
    fork
      begin
        send_packet(6'd0, 2);
        send_packet(6'd1, 4);
        send_packet(6'd47, 2);
        send_packet(6'd5, 2);
        repeat (TRAFFIC_CYCLES) @(posedge core_clk);
      end
      begin
        @(posedge core_clk);
        fc_valid <= 8'h01;
        @(posedge core_clk);
        fc_valid <= '0;
        repeat (20) @(posedge core_clk);
        pcs_ready <= 1'b0;
        repeat (5) @(posedge core_clk);
        pcs_ready <= 1'b1;
      end
      begin
        ring_read(6'd1);
        repeat (20) @(posedge ring_clk);
        ring_read(6'd2);
      end
    join
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    if (unknown_in_reset == 0) begin
      $error("FOUR STATE FAIL: no output was unknown before the reset took effect, so the run did not start from X");
    end else if (unknown_samples > 0) begin
      $error("FOUR STATE FAIL: %0d samples of control outputs unknown after reset", unknown_samples);
    end else if (pcs_words == 0 || ring_words == 0) begin
      $error("FOUR STATE FAIL: the traffic did not come out (%0d words on pcs, %0d on the ring)",
             pcs_words, ring_words);
    end else begin
      $display("FOUR STATE PASS: %0d core and %0d ring samples with every control output known, %0d words on pcs, %0d on the ring, unknown outputs in %0d samples before the reset took effect",
               core_samples, ring_samples, pcs_words, ring_words, unknown_in_reset);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $error("FOUR STATE FAIL: watchdog");
    $finish;
  end

endmodule

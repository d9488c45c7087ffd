module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_shift_chains.svh"

  logic                   core_clk;
  logic                   core_rst_n;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic                   ing_valid;
  logic                   ing_ready;
  logic [511:0]           ing_data;
  logic [5:0]             ing_channel;
  logic                   ing_sop;
  logic                   ing_eop;
  logic [5:0]             ing_empty;
  logic                   ing_error;
  logic [63:0]            ing_afull;
  logic                   pcs_valid;
  logic                   pcs_ready;
  logic [511:0]           pcs_data;
  logic [7:0]             pcs_ctrl;
  logic [7:0]             fc_valid;
  logic [127:0]           fc_status;
  logic [7:0]             fc_cal_reset;
  logic                   ring_in_valid;
  logic [63:0]            ring_in_data;
  logic                   ring_out_valid;
  logic [63:0]            ring_out_data;
  logic [5:0]             ring_node_id;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

`ifdef BRENTA_ERA_C64
  brenta_era_c64 dut (.*);
`else
  brenta_era dut (.*);
`endif

  // both clocks at the shift period, ring_clk 2 ns behind
  localparam realtime PERIOD = 10ns;

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #2ns;
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // stimulus of each chain: alternating bits, a walking one, a walking zero, then pseudo-random bits
  // from a seed of its own, so that no two chains carry the same stream
  bit pattern [SCAN_CHAINS][SCAN_CYCLES];

  function automatic void make_patterns();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int unsigned state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      int stride = 3 + chain % 7;
      for (int n = 0; n < SCAN_CYCLES; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (n < 64) begin
          pattern[chain][n] = 1'((n + chain) % 2);
        end else if (n < 128) begin
          pattern[chain][n] = (n - 64) % stride == 0;
        end else if (n < 192) begin
          pattern[chain][n] = (n - 128) % stride != 0;
        end else begin
          pattern[chain][n] = state[16];
        end
      end
    end
  endfunction

  // The chain list predicts scan_out from the stimulus of length - 1 cycles before, inverted once
  // for each stage. Before that the chain still holds its start state, and nothing is checked.
  function automatic logic expected(int chain, int stages, bit inverts, int n);
    if (stages == 0) begin
      return 1'b0;
    end
    if (n < stages - 1) begin
      return 1'bx;
    end
    return pattern[chain][n - stages + 1] ^ inverts;
  endfunction

  // After the last cycles of the shift every flop of the list must hold the bit that its position
  // predicts. This catches flops that the list has in another order than the netlist, which
  // scan_out alone cannot tell.
  localparam int PROBE_CYCLES = 16;
  int stage_errors;

  function automatic void probe(int chain, int position, string name, logic qn, int n);
    logic want = ~(pattern[chain][n - position] ^ position[0]);
    if (qn !== want) begin
      stage_errors++;
      if (stage_errors <= 10) begin
        $display("scan shift: %s, stage %0d of chain %0d, has QN %b after cycle %0d, expected %b",
                 name, position, chain, qn, n, want);
      end
    end
  endfunction

  `include "scan_shift_probes.svh"

  logic observed [SCAN_CHAINS][SCAN_CYCLES];
  int   mismatches [SCAN_CHAINS];
  int   unknowns [SCAN_CHAINS];
  int   first_bad [SCAN_CHAINS];

  // the length of an inverting chain that explains what was seen, or -1
  function automatic int fitting_length(int chain);
    for (int stages = 1; stages < SCAN_CYCLES - 64; stages++) begin
      bit fits = 1;
      for (int n = stages - 1; n < SCAN_CYCLES && fits; n++) begin
        fits = observed[chain][n] === expected(chain, stages, 1'(stages % 2), n);
      end
      if (fits) begin
        return stages;
      end
    end
    return -1;
  endfunction

  initial begin
    int failed;
    int checked;

    make_patterns();

    // shift mode: scan_en high, both resets released (the shift constraints hold neither), functional
    // inputs quiet
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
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
    ring_node_id = 6'h2A;
    scan_in = '0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end

    // scan_in changes 1 ns after core_clk falls, and scan_out is sampled after both rising edges,
    // 1 ns before core_clk falls again
    checked = 0;
    stage_errors = 0;
    for (int n = 0; n < SCAN_CYCLES; n++) begin
      #1ns;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][n];
      end
      #(PERIOD - 2ns);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        logic want;
        observed[chain][n] = scan_out[chain];
        want = expected(chain, chain_length[chain], chain_inverts[chain], n);
        if (want === 1'bx) continue;
        checked++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end else if (scan_out[chain] !== want) begin
          mismatches[chain]++;
        end else begin
          continue;
        end
        if (first_bad[chain] < 0) begin
          first_bad[chain] = n;
        end
      end
      if (n >= SCAN_CYCLES - PROBE_CYCLES) begin
        probe_chains(n);
      end
      #1ns;
    end

    // report
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int n;
      int fit;
      if (first_bad[chain] < 0) continue;
      failed++;
      n = first_bad[chain];
      fit = fitting_length(chain);
      $display("scan shift: chain %0d (%0d flops) has %0d mismatches and %0d unknown bits, the first at cycle %0d (scan_out %b, expected %b); %s",
               chain, chain_length[chain], mismatches[chain], unknowns[chain], n, observed[chain][n],
               expected(chain, chain_length[chain], chain_inverts[chain], n),
               fit < 0 ? "no chain length explains its output" :
                         $sformatf("it shifts like a chain of %0d flops", fit));
    end
    if (failed > 0 || stage_errors > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains differ from the chain list at scan_out, %0d stage probes differ",
             failed, SCAN_CHAINS, stage_errors);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles, %0d scan_out bits and the last %0d cycles of every stage compared",
               SCAN_CHAINS, SCAN_FLOPS, SCAN_CYCLES, checked, PROBE_CYCLES);
    end
    $finish;
  end

endmodule

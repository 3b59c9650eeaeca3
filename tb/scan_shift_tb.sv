// ----------------------------------------------------------------------------
// scan_shift_tb.sv: gate-level scan chain shift test
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHAINS         = 8;
  localparam int  MAX_CYCLES     = 16384;
  localparam int  WINDOW         = 64;
  localparam int  SEARCH_WINDOWS = 256;
  localparam real SHIFT_HALF     = 20.0;
  localparam real TIME_LIMIT     = 2.0e6;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        hclk     = 1'b0;
  logic [7:0]  scan_in  = '0;
  wire  [7:0]  scan_out;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_sol;
  wire  [19:0] pix_out_data;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [63:0] bist_dout;

  always #(SHIFT_HALF) clk_core = ~clk_core;

  // resets held high, so no flop is ever initialized
  chowan_dnr dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_sol    (1'b0),
    .pix_in_data   (8'd0),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_data  (pix_out_data),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .bist_en       (1'b0),
    .bist_sel      (4'd0),
    .bist_port     (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (9'd0),
    .bist_din      (2'd0),
    .bist_bm       (2'd0),
    .bist_dout     (bist_dout),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Macro enables
  // ==========================================================================

  // The include is written from the netlist by scripts/gate_sim.sh. It
  // defines MACRO_ENABLES, the vector macro_enable and macro_enable_name().
  `include "macro_enables.svh"

  int  enable_rises = 0;
  bit  enable_watch = 1'b0;

  task automatic check_enables();
    for (int index = 0; index < MACRO_ENABLES; index++) begin
      if (macro_enable[index] !== 1'b0) begin
        enable_rises++;
        if (enable_rises <= 10)
          $display("scan macro enable %s is %b at %0t ps", macro_enable_name(index),
                   macro_enable[index], $time);
      end
    end
  endtask

  always @(macro_enable)
    if (enable_watch)
      check_enables();

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Every chain starts with 0011 0011 and continues with its own 32-bit LFSR.
  logic pattern  [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  task automatic build_patterns(int cycles);
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < 8) begin
          pattern[chain][cycle] = cycle[1];
        end else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Length by flushing
  // ==========================================================================

  // Windows of scan_out are looked up in the input pattern, starting with the
  // first fully known one. The offset of the first match is the measured
  // length, or 0 when none of SEARCH_WINDOWS windows is found.
  logic [WINDOW-1:0] sent_window [MAX_CYCLES];
  logic [WINDOW-1:0] seen_window [MAX_CYCLES];
  bit                seen_known  [MAX_CYCLES];

  // vvp crashed on an earlier form of this search that returned from inside
  // its loops, so the loops now end on their conditions.
  function int measure_length(int chain, int cycles);
    int first;
    int start;
    int length;
    int found;
    int cycle;
    int bit_index;
    first = -1;
    for (cycle = 0; cycle + WINDOW <= cycles; cycle++) begin
      seen_known[cycle] = 1'b1;
      for (bit_index = 0; bit_index < WINDOW; bit_index++) begin
        sent_window[cycle][bit_index] = pattern[chain][cycle + bit_index];
        seen_window[cycle][bit_index] = observed[chain][cycle + bit_index];
        if (observed[chain][cycle + bit_index] !== 1'b0 && observed[chain][cycle + bit_index] !== 1'b1)
          seen_known[cycle] = 1'b0;
      end
      if (first < 0 && seen_known[cycle])
        first = cycle;
    end
    found = 0;
    if (first >= 0)
      for (start = first; found == 0 && start < first + SEARCH_WINDOWS && start + WINDOW <= cycles; start++)
        if (seen_known[start])
          for (length = 1; found == 0 && length <= start; length++)
            if (sent_window[start - length] === seen_window[start])
              found = length;
    measure_length = found;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int expected [CHAINS];
  bit given    [CHAINS];

  initial begin
    int  cycles;
    int  longest;
    int  flops;
    int  total;
    int  failures;
    bit  flops_given;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int    length;
      name = $sformatf("length%0d=%%d", chain);
      given[chain] = $value$plusargs(name, length);
      expected[chain] = given[chain] ? length : 0;
      if (expected[chain] > longest)
        longest = expected[chain];
    end
    if (!$value$plusargs("max_length=%d", cycles))
      cycles = 1024;
    if (longest > 0)
      cycles = longest;
    flops_given = $value$plusargs("flops=%d", flops);

    // each chain sees at least two of its lengths of pattern after a flush
    cycles = 3 * cycles + 2 * WINDOW;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan shift of %0d cycles exceeds MAX_CYCLES %0d", cycles, MAX_CYCLES);
    build_patterns(cycles);

    #1;
    enable_watch = 1'b1;
    check_enables();

    // scan_out is taken on the falling edge before the next bit is driven
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain]         = pattern[chain][cycle];
      end
    end
    @(negedge clk_core);
    enable_watch = 1'b0;

    failures = 0;
    total    = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    measured;
      int    length;
      int    compared;
      int    mismatches;
      int    pairs;
      string verdict;
      string target;
      measured   = measure_length(chain, cycles);
      length     = given[chain] ? expected[chain] : measured;
      compared   = 0;
      mismatches = 0;
      pairs      = 0;
      if (length > 0) begin
        for (int cycle = length; cycle < cycles; cycle++) begin
          compared++;
          if (observed[chain][cycle] !== pattern[chain][cycle - length]) begin
            mismatches++;
            if (mismatches <= 3)
              $display("scan chain %0d bit %0d out %b expected %b", chain, cycle - length,
                       observed[chain][cycle], pattern[chain][cycle - length]);
          end
        end
        for (int cycle = length + 3; cycle < cycles; cycle++)
          if ({pattern[chain][cycle - length - 3], pattern[chain][cycle - length - 2],
               pattern[chain][cycle - length - 1], pattern[chain][cycle - length]} === 4'b0011)
            pairs++;
      end
      verdict = (length > 0 && measured == length && mismatches == 0 && compared >= 2 * length &&
                 pairs > 0) ? "PASS" : "FAIL";
      if (verdict == "FAIL")
        failures++;
      total += measured;
      target = "none";
      if (given[chain])
        target = $sformatf("%0d", expected[chain]);
      $display("scan chain %0d  length %5d  expected %5s  compared %5d bits  0011 runs %3d  mismatches %5d  %s",
               chain, measured, target, compared, pairs, mismatches, verdict);
    end

    $display("scan macro enables  %0d pins  %0d rises or unknowns  %s", MACRO_ENABLES, enable_rises,
             enable_rises == 0 ? "PASS" : "FAIL");
    if (enable_rises != 0)
      failures++;

    if (flops_given) begin
      $display("scan flops  %0d in netlist  %0d on chains  %s", flops, total,
               flops == total ? "PASS" : "FAIL");
      if (flops != total)
        failures++;
    end else begin
      $display("scan flops  netlist count not given  FAIL");
      failures++;
    end

    $display("scan summary  %0d chains  %0d cycles at %0.0f ns  %0d failures  %s", CHAINS, cycles,
             2.0 * SHIFT_HALF, failures, failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("scan summary  time limit of %0.0f ns reached  FAIL", TIME_LIMIT);
    $fatal(1, "time limit");
  end

endmodule

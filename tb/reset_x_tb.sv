// ----------------------------------------------------------------------------
// reset_x_tb.sv: gate-level four-state reset test
// ----------------------------------------------------------------------------

`timescale 1ns / 1fs

module reset_x_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_HALF     = 4.3475;
  localparam real HCLK_HALF     = 10.0;
  localparam real HCLK_PHASE    = 3.141;
  localparam real CORE_RESET    = 8.0 * HCLK_HALF + 6.0 * CORE_HALF;
  localparam int  FABRIC_RESET  = 2;
  localparam int  SETTLE_CYCLES = 40;
  localparam int  IDLE_CYCLES   = 16;
  localparam int  PIXEL_CYCLES  = 64;
  localparam int  TAIL_CYCLES   = 40;
  localparam int  CONTROLS      = 5;
  localparam real TIME_LIMIT    = 1.0e5;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core     = 1'b0;
  logic        hclk         = 1'b0;
  logic        rst_core_n   = 1'b1;
  logic        hresetn      = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof   = 1'b0;
  logic        pix_in_sol   = 1'b0;
  logic [7:0]  pix_in_data  = '0;
  logic        ahb_hsel     = 1'b0;
  logic [11:0] ahb_haddr    = '0;
  logic [1:0]  ahb_htrans   = '0;
  logic        ahb_hwrite   = 1'b0;
  logic [2:0]  ahb_hsize    = 3'd2;
  logic [31:0] ahb_hwdata   = '0;
  logic        ahb_hready   = 1'b1;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_sol;
  wire  [19:0] pix_out_data;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [63:0] bist_dout;
  wire  [7:0]  scan_out;

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(HCLK_PHASE);
    hclk = 1'b1;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  chowan_dnr dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_sol    (pix_in_sol),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_data  (pix_out_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  wire [CONTROLS-1:0] control = {pix_out_valid, pix_out_sof, pix_out_sol, ahb_hreadyout, ahb_hresp};

  function automatic string control_name(int index);
    case (index)
      4:       return "pix_out_valid";
      3:       return "pix_out_sof";
      2:       return "pix_out_sol";
      1:       return "ahb_hreadyout";
      default: return "ahb_hresp";
    endcase
  endfunction

  bit      checking = 1'b0;
  realtime check_start;
  int      unknown_samples [CONTROLS];
  realtime first_unknown   [CONTROLS];
  realtime last_unknown    [CONTROLS];
  int      samples = 0;

  // data outputs are only reported
  int      data_unknown [4];
  int      data_nonzero [4];

  task automatic sample();
    logic [127:0] data [4];
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        if (unknown_samples[index] == 0)
          first_unknown[index] = $realtime;
        last_unknown[index] = $realtime;
        unknown_samples[index]++;
      end
    end
    data[0] = pix_out_data;
    data[1] = ahb_hrdata;
    data[2] = bist_dout;
    data[3] = scan_out;
    for (int index = 0; index < 4; index++) begin
      if ($isunknown(data[index]))
        data_unknown[index]++;
      else if (data[index] != 0)
        data_nonzero[index]++;
    end
  endtask

  // negative edges keep the samples away from the flop updates
  always @(negedge clk_core) if (checking) sample();
  always @(negedge hclk)     if (checking) sample();

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  string   bad_reset;
  int      unknown_before;
  realtime asserted;
  realtime core_release;
  realtime fabric_release;

  initial begin
    if (!$value$plusargs("bad_reset=%s", bad_reset))
      bad_reset = "normal";
    if (bad_reset != "normal" && bad_reset != "core" && bad_reset != "fabric")
      $fatal(1, "unknown +bad_reset=%s", bad_reset);

    // both resets fall together, just after a rising hclk edge
    repeat (2) @(posedge hclk);
    unknown_before = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (control[index] !== 1'b0 && control[index] !== 1'b1)
        unknown_before++;
    #1;
    rst_core_n = bad_reset == "core" ? 1'bx : 1'b0;
    hresetn    = bad_reset == "fabric" ? 1'b1 : 1'b0;
    asserted   = $realtime;
    $display("reset asserted at %0.3f ns (%s), %0d of %0d control outputs unknown before",
             $realtime, bad_reset, unknown_before, CONTROLS);

    // outputs are checked from just after the assertion to the end
    #1;
    check_start = $realtime;
    checking    = 1'b1;

    // hresetn rises just after hclk, as AHB requires
    fork
      begin
        repeat (FABRIC_RESET) @(posedge hclk);
        #1;
        hresetn        = 1'b1;
        fabric_release = $realtime;
      end
      begin
        #(asserted + CORE_RESET - $realtime);
        rst_core_n   = 1'b1;
        core_release = $realtime;
      end
    join
    $display("reset released: hresetn at %0.3f ns, rst_core_n at %0.3f ns", fabric_release, core_release);

    repeat (SETTLE_CYCLES) @(posedge hclk);

    // idle AHB cycles, hsel low and the rest of the bus moving
    $display("reset idle AHB cycles from %0.3f ns", $realtime);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge hclk);
      #1;
      ahb_htrans = $urandom_range(0, 3);
      ahb_haddr  = $urandom;
      ahb_hwrite = $urandom;
      ahb_hwdata = $urandom;
      ahb_hready = cycle % 4 != 3;
    end
    @(posedge hclk);
    #1;
    ahb_htrans = 2'd0;
    ahb_hready = 1'b1;

    // pairs offered while ENABLE is still at its reset value 0
    $display("reset pairs offered from %0.3f ns", $realtime);
    for (int cycle = 0; cycle < PIXEL_CYCLES; cycle++) begin
      @(posedge clk_core);
      #1;
      pix_in_valid = cycle % 3 != 2;
      pix_in_sof   = cycle == 0;
      pix_in_sol   = cycle % 32 == 0;
      pix_in_data  = $urandom;
    end
    @(posedge clk_core);
    #1;
    pix_in_valid = 1'b0;

    repeat (TAIL_CYCLES) @(posedge hclk);
    checking = 1'b0;
    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    int failures;
    failures = 0;
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_samples[index] == 0) begin
        $display("reset output %-14s known in all %0d samples  PASS", control_name(index), samples);
      end else begin
        failures++;
        $display("reset output %-14s unknown in %0d of %0d samples, %0.3f to %0.3f ns  FAIL",
                 control_name(index), unknown_samples[index], samples, first_unknown[index],
                 last_unknown[index]);
      end
    end
    $display("reset note   pix_out_data   unknown in %0d, nonzero in %0d samples", data_unknown[0], data_nonzero[0]);
    $display("reset note   ahb_hrdata     unknown in %0d, nonzero in %0d samples", data_unknown[1], data_nonzero[1]);
    $display("reset note   bist_dout      unknown in %0d, nonzero in %0d samples", data_unknown[2], data_nonzero[2]);
    $display("reset note   scan_out       unknown in %0d, nonzero in %0d samples", data_unknown[3], data_nonzero[3]);
    $display("reset summary  %s reset  checked %0.3f to %0.3f ns  %0d failures  %s", bad_reset, check_start,
             $realtime, failures, failures == 0 && samples > 0 ? "PASS" : "FAIL");
  endtask

  initial begin
    #(TIME_LIMIT);
    $display("reset summary  time limit of %0.0f ns reached  FAIL", TIME_LIMIT);
    $fatal(1, "time limit");
  end

endmodule

// ----------------------------------------------------------------------------
// core_reset_split_tb.sv: forced resolution of a core reset at an edge
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module core_reset_split_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // clocks
  localparam real         CORE_HIGH         = 4.347;
  localparam real         CORE_LOW          = 4.348;
  localparam real         HCLK_HALF         = 10.0;
  localparam real         HCLK_PERIOD       = 2.0 * HCLK_HALF;
  localparam real         HCLK_START        = 3.141;
  localparam real         DRIVE_DELAY       = 2.0;

  // resets and limits
  localparam real         CORE_RESET_LENGTH = 120.0;
  localparam int          RESET_CYCLES      = 6;
  localparam int          ERROR_CYCLES      = 4;
  localparam int          MIN_CORE_WAITS    = 2;
  localparam int          AHB_TIMEOUT       = 64;
  localparam int          POLL_LIMIT        = 40;
  localparam int          EDGE_LIMIT        = 8;
  localparam real         RELEASE_DELAY     = 1.0;
  localparam real         HWDATA_DELAY      = 1.0;
  localparam real         WATCHDOG_NS       = 200000.0;

  // register map
  localparam logic [11:0] ADDRESS_HSTATUS   = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL      = 12'h100;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h108;
  localparam logic [11:0] ADDRESS_THR_SHORT = 12'h120;
  localparam logic [31:0] THR_SHORT_RESET   = 32'h0000_2000;
  localparam logic [31:0] STATUS_RESET      = 32'h0000_0003;

  // written values
  localparam logic [31:0] ENABLE_DATA       = 32'h0000_0001;
  localparam logic [31:0] OWN_DATA          = 32'h0000_1111;
  localparam logic [31:0] LATE_DATA         = 32'h0000_2222;
  localparam logic [31:0] CHECK_DATA        = 32'h0000_1234;
  localparam logic [31:0] LATER_DATA        = 32'h0000_4321;

  // transfer outcomes
  localparam int          RESULT_OKAY       = 0;
  localparam int          RESULT_ERROR      = 1;
  localparam int          RESULT_BAD_ERROR  = 2;
  localparam int          RESULT_ABORTED    = 3;
  localparam int          RESULT_TIMEOUT    = 4;

  // transfer types
  localparam logic [1:0]  HTRANS_IDLE       = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ     = 2'b10;

  // case 1 trials: rst_core_n fall after the request edge and clk_core
  // edge after an hclk edge
  localparam int          ABORT_TRIALS      = 5;
  localparam real         ABORT_FALL [ABORT_TRIALS]  = '{0.3, 1.2, 2.5, 3.9, 5.5};
  localparam real         ABORT_PHASE [ABORT_TRIALS] = '{1.3, 2.9, 4.6, 6.2, 7.5};

  // case 2 trials: hresetn fall after the window edge, time of the forced
  // request before it, clk_core edge after an hclk edge and hresetn length
  // in hclk periods
  localparam int          FABRIC_TRIALS     = 5;
  localparam real         FABRIC_FALL [FABRIC_TRIALS]   = '{0.4, 1.1, 2.3, 3.6, 0.8};
  localparam real         FABRIC_AHEAD [FABRIC_TRIALS]  = '{1.5, 0.7, 2.0, 1.2, 2.6};
  localparam real         FABRIC_PHASE [FABRIC_TRIALS]  = '{2.4, 3.6, 4.8, 6.0, 7.2};
  localparam int          FABRIC_LENGTH [FABRIC_TRIALS] = '{2, 3, 2, 3, 2};

  // ==========================================================================
  // Ports and device under test
  // ==========================================================================

  logic        clk_core      = 1'b0;
  logic        rst_core_n    = 1'b1;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_sol;
  wire  [19:0] pix_out_data;

  logic        hclk          = 1'b0;
  logic        hresetn       = 1'b1;
  logic        ahb_hsel      = 1'b0;
  logic [11:0] ahb_haddr     = 12'h000;
  logic [1:0]  ahb_htrans    = HTRANS_IDLE;
  logic        ahb_hwrite    = 1'b0;
  logic [31:0] ahb_hwdata    = 32'h0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  wire  [63:0] bist_dout;
  wire  [7:0]  scan_out;

  chowan_dnr dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_sol    (1'b0),
    .pix_in_data   (8'h00),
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
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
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
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string trial_name    = "";
  int    check_count   = 0;
  int    failure_count = 0;

  task automatic check(input bit condition, input string message);
    check_count = check_count + 1;
    if (condition) begin
      $display("PASS  %s: %s", trial_name, message);
    end else begin
      failure_count = failure_count + 1;
      $display("FAIL  %s: %s", trial_name, message);
    end
  endtask

  task automatic note(input string message);
    $display("NOTE  %s: %s", trial_name, message);
  endtask

  function automatic string result_name(input int result);
    case (result)
      RESULT_OKAY:      return "OKAY";
      RESULT_ERROR:     return "ERROR";
      RESULT_BAD_ERROR: return "ERROR not in two cycles";
      RESULT_ABORTED:   return "aborted by hresetn";
      default:          return "no answer";
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     core_phase         = 0.0;
  bit      core_phase_pending = 1'b0;
  int      hclk_edges         = 0;
  realtime hclk_edge_time     = 0.0;

  // Stretching one low phase of clk_core puts its next rising edge a chosen
  // time after an hclk edge. The clocks are asynchronous, so any phase is legal.
  initial begin : core_clock
    forever begin
      if (core_phase_pending) begin
        repeat (2) begin
          @(posedge hclk);
        end
        #(core_phase);
        core_phase_pending = 1'b0;
      end else begin
        #(CORE_LOW);
      end
      clk_core = 1'b1;
      #(CORE_HIGH);
      clk_core = 1'b0;
    end
  end

  initial begin : fabric_clock
    #(HCLK_START);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  always @(posedge hclk) begin
    hclk_edges     = hclk_edges + 1;
    hclk_edge_time = $realtime;
  end

  task automatic set_core_phase(input real phase);
    core_phase         = phase;
    core_phase_pending = 1'b1;
    wait (!core_phase_pending);
  endtask

  // ==========================================================================
  // AHB master
  // ==========================================================================

  task automatic hclk_tick();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = 12'h000;
    ahb_hwrite = 1'b0;
  endtask

  // One single transfer, driven and observed DRIVE_DELAY after each hclk
  // edge. The end time is the edge at which the master takes the last cycle.
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] write_data,
                              output int result, output logic [31:0] read_data, output int waits,
                              output realtime end_time);
    bit error_first;

    result    = RESULT_TIMEOUT;
    read_data = 32'h0;
    waits     = 0;
    end_time  = $realtime;

    // address phase
    hclk_tick();
    while (!ahb_hreadyout && waits < AHB_TIMEOUT) begin
      hclk_tick();
      waits = waits + 1;
    end
    if (!ahb_hreadyout) begin
      return;
    end
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hwdata = 32'h0;

    // data phase
    hclk_tick();
    bus_idle();
    ahb_hwdata  = write ? write_data : 32'h0;
    waits       = 0;
    error_first = 1'b0;
    forever begin
      if (!hresetn) begin
        result = RESULT_ABORTED;
        break;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp != error_first) begin
          result = RESULT_BAD_ERROR;
        end else if (error_first) begin
          result = RESULT_ERROR;
        end else begin
          result = RESULT_OKAY;
        end
        read_data = ahb_hrdata;
        break;
      end
      if (error_first) begin
        result = RESULT_BAD_ERROR;
        break;
      end
      if (waits >= AHB_TIMEOUT) begin
        break;
      end
      error_first = ahb_hresp;
      waits       = waits + 1;
      hclk_tick();
    end
    end_time = $realtime - DRIVE_DELAY + HCLK_PERIOD;
  endtask

  // An executed core-register access passes the request and the acknowledge
  // synchronizers (Chowan-DNR specification, section 8.3), which takes at
  // least MIN_CORE_WAITS wait states; a quicker answer was not executed.
  task automatic core_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    int          result;
    logic [31:0] data;
    int          waits;
    realtime     end_time;

    ahb_transfer(address, 1'b0, 32'h0, result, data, waits, end_time);
    check(result == RESULT_OKAY && data == expected && waits >= MIN_CORE_WAITS,
          $sformatf("%s: %s 0x%08h after %0d wait states, expected OKAY 0x%08h after at least %0d", what,
                    result_name(result), data, waits, expected, MIN_CORE_WAITS));
  endtask

  task automatic core_write(input logic [11:0] address, input logic [31:0] data, input string what);
    int          result;
    logic [31:0] read_data;
    int          waits;
    realtime     end_time;

    ahb_transfer(address, 1'b1, data, result, read_data, waits, end_time);
    check(result == RESULT_OKAY && waits >= MIN_CORE_WAITS,
          $sformatf("%s: %s after %0d wait states, expected OKAY after at least %0d", what, result_name(result),
                    waits, MIN_CORE_WAITS));
  endtask

  // polls HSTATUS until bit 0 shows the core out of reset
  task automatic hstatus_wait(input string what);
    int          result;
    logic [31:0] data;
    int          waits;
    realtime     end_time;
    int          polls;

    polls = 0;
    forever begin
      ahb_transfer(ADDRESS_HSTATUS, 1'b0, 32'h0, result, data, waits, end_time);
      polls = polls + 1;
      if (result != RESULT_OKAY || !data[0] || polls >= POLL_LIMIT) begin
        break;
      end
    end
    check(result == RESULT_OKAY && !data[0],
          $sformatf("%s: HSTATUS %s 0x%08h after %0d reads, expected bit 0 low within %0d", what,
                    result_name(result), data, polls, POLL_LIMIT));
  endtask

  // ==========================================================================
  // Resets and request timing
  // ==========================================================================

  // both resets, longer than either minimum (Chowan-DNR interface, section 8)
  task automatic reset_both();
    hclk_tick();
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    repeat (RESET_CYCLES) begin
      hclk_tick();
    end
    hresetn    = 1'b1;
    rst_core_n = 1'b1;
    hstatus_wait("both resets");
  endtask

  // waits for the request of a core-register access to rise at an hclk edge
  task automatic request_wait(output bit seen, output realtime edge_time);
    int limit;

    limit = hclk_edges + EDGE_LIMIT;
    wait (dut.u_ahb.req === 1'b1 || hclk_edges >= limit);
    seen      = dut.u_ahb.req === 1'b1;
    edge_time = $realtime;
  endtask

  // The core executes a request at the third clk_core edge after it rises:
  // two synchronizer stages, then the cycle of the access (Chowan-DNR
  // specification, section 8.3).
  task automatic core_edges(output realtime first_edge, output realtime execute_edge);
    @(posedge clk_core);
    first_edge = $realtime;
    repeat (2) begin
      @(posedge clk_core);
    end
    execute_edge = $realtime;
  endtask

  // ==========================================================================
  // Case 1: core reset at the abort edge of a waiting CTRL write
  // ==========================================================================

  int abort_failed_trials = 0;

  task automatic abort_split(input int trial);
    int          result;
    logic [31:0] data;
    int          waits;
    realtime     end_time;
    bit          request_seen;
    realtime     request_time;
    realtime     first_edge;
    realtime     execute_edge;
    realtime     fall_time;
    realtime     abort_time;
    bit          waiting;
    bit          abort_seen;
    int          limit;
    int          failures_before;

    trial_name      = $sformatf("case 1 trial %0d", trial);
    failures_before = failure_count;
    request_time    = 0.0;
    fall_time       = 0.0;
    abort_time      = 0.0;
    execute_edge    = 0.0;
    first_edge      = 0.0;
    waiting         = 1'b0;
    abort_seen      = 1'b0;
    reset_both();
    set_core_phase(ABORT_PHASE[trial]);

    // CTRL write cut by a core reset
    fork
      ahb_transfer(ADDRESS_CTRL, 1'b1, ENABLE_DATA, result, data, waits, end_time);
      begin
        request_wait(request_seen, request_time);
        if (request_seen) begin
          fork
            core_edges(first_edge, execute_edge);
            begin
              #(ABORT_FALL[trial]);
              waiting    = dut.u_ahb.core_access;
              rst_core_n = 1'b0;
              fall_time  = $realtime;

              // A zero-delay simulation resolves every register alike at an
              // edge. Holding req at 1 through the abort edge emulates the
              // metastable split in which req misses the core reset that the
              // other registers of the slave take.
              force dut.u_ahb.req = 1'b1;
              limit = hclk_edges + EDGE_LIMIT;
              wait (dut.u_ahb.core_access === 1'b0 || hclk_edges >= limit);
              abort_seen = dut.u_ahb.core_access === 1'b0;
              abort_time = $realtime;
              #(RELEASE_DELAY);
              release dut.u_ahb.req;

              #(fall_time + CORE_RESET_LENGTH - $realtime);
              rst_core_n = 1'b1;
            end
          join
        end
      end
    join

    // split emulated
    note($sformatf("rst_core_n falls %0.3f ns after the request edge, first clk_core edge %0.3f ns after it",
                   fall_time - request_time, first_edge - request_time));
    check(request_seen && waiting && fall_time < execute_edge,
          $sformatf("write waiting at the core reset: req %0b, core_access %0b, %0.3f ns before execution",
                    request_seen, waiting, execute_edge - fall_time));
    check(abort_seen,
          $sformatf("abort edge %0.3f ns after the fall: core_access %0b with req held at 1", abort_time - fall_time,
                    !abort_seen));

    // answer of the cut write
    check(result == RESULT_ERROR,
          $sformatf("CTRL write cut by the core reset: %s, expected ERROR in two cycles", result_name(result)));
    check(result == RESULT_ERROR && end_time - fall_time <= ERROR_CYCLES * HCLK_PERIOD,
          $sformatf("CTRL write answered %0.3f ns after rst_core_n fell, limit %0.3f ns", end_time - fall_time,
                    ERROR_CYCLES * HCLK_PERIOD));

    // registers after the core reset
    hstatus_wait("core reset release");
    core_read(ADDRESS_CTRL, 32'h0, "first CTRL read after the reset");
    core_read(ADDRESS_CTRL, 32'h0, "second CTRL read");
    core_read(ADDRESS_THR_SHORT, THR_SHORT_RESET, "THR_SHORT read");
    core_read(ADDRESS_STATUS, STATUS_RESET, "STATUS read");
    core_write(ADDRESS_THR_SHORT, CHECK_DATA, "THR_SHORT write");
    core_read(ADDRESS_THR_SHORT, CHECK_DATA, "THR_SHORT read back");
    if (failure_count != failures_before) begin
      abort_failed_trials = abort_failed_trials + 1;
    end
  endtask

  // ==========================================================================
  // Case 2: fabric reset while a THR_SHORT write waits
  // ==========================================================================

  int fabric_failed_trials = 0;
  int fabric_late_trials   = 0;
  int outcome_own          = 0;
  int outcome_previous     = 0;
  int outcome_late         = 0;
  int outcome_other        = 0;

  task automatic fabric_split(input int trial);
    int          result;
    logic [31:0] data;
    int          waits;
    realtime     end_time;
    bit          request_seen;
    realtime     request_time;
    realtime     first_edge;
    realtime     execute_edge;
    realtime     window_edge;
    realtime     force_time;
    realtime     fall_time;
    int          force_edges;
    int          fall_edges;
    bit          waiting_at_force;
    bit          waiting_at_fall;
    int          failures_before;
    string       outcome;

    trial_name       = $sformatf("case 2 trial %0d", trial);
    failures_before  = failure_count;
    request_time     = 0.0;
    first_edge       = 0.0;
    execute_edge     = 0.0;
    window_edge      = 0.0;
    force_time       = 0.0;
    fall_time        = 0.0;
    force_edges      = 0;
    fall_edges       = 0;
    waiting_at_force = 1'b0;
    waiting_at_fall  = 1'b0;
    reset_both();
    set_core_phase(FABRIC_PHASE[trial]);

    // THR_SHORT write cut by a fabric reset
    fork
      ahb_transfer(ADDRESS_THR_SHORT, 1'b1, OWN_DATA, result, data, waits, end_time);
      begin
        request_wait(request_seen, request_time);
        if (request_seen) begin
          fork
            core_edges(first_edge, execute_edge);
            begin
              // a master being reset drives anything
              #(HWDATA_DELAY);
              ahb_hwdata = LATE_DATA;

              // The reset tree clears req a little before core_access. Forcing
              // req low before hresetn falls emulates that skew, with an hclk
              // edge inside the window.
              #(request_time + HCLK_PERIOD - FABRIC_AHEAD[trial] - $realtime);
              waiting_at_force = dut.u_ahb.core_access;
              force_edges      = hclk_edges;
              force_time       = $realtime;
              force dut.u_ahb.req = 1'b0;
              #(FABRIC_AHEAD[trial] + FABRIC_FALL[trial]);
              waiting_at_fall = dut.u_ahb.core_access;
              fall_edges      = hclk_edges;
              window_edge     = hclk_edge_time;
              hresetn         = 1'b0;
              fall_time       = $realtime;

              hclk_tick();
              release dut.u_ahb.req;
              #(fall_time + FABRIC_LENGTH[trial] * HCLK_PERIOD - $realtime);
              hresetn = 1'b1;
            end
          join
        end
      end
    join

    // skew emulated
    note($sformatf("req forced low %0.3f ns before the window edge, hresetn falls %0.3f ns after it for %0d periods",
                   window_edge - force_time, fall_time - window_edge, FABRIC_LENGTH[trial]));
    note($sformatf("first clk_core edge %0.3f ns after the request edge, execution %0.3f ns after the window edge",
                   first_edge - request_time, execute_edge - window_edge));
    check(request_seen && waiting_at_force && waiting_at_fall && fall_edges == force_edges + 1,
          $sformatf("write waiting at the fabric reset: req %0b, core_access %0b and %0b, %0d hclk edges between",
                    request_seen, waiting_at_force, waiting_at_fall, fall_edges - force_edges));
    check(result == RESULT_ABORTED,
          $sformatf("THR_SHORT write cut by the fabric reset: %s, expected aborted by hresetn", result_name(result)));
    if (execute_edge > window_edge) begin
      fabric_late_trials = fabric_late_trials + 1;
    end

    // outcome of the cut write (Chowan-DNR interface, section 7)
    ahb_transfer(ADDRESS_THR_SHORT, 1'b0, 32'h0, result, data, waits, end_time);
    if (result != RESULT_OKAY) begin
      outcome       = "no value";
      outcome_other = outcome_other + 1;
    end else if (data == OWN_DATA) begin
      outcome     = "completed in the core with its own data";
      outcome_own = outcome_own + 1;
    end else if (data == THR_SHORT_RESET) begin
      outcome          = "previous value, not executed";
      outcome_previous = outcome_previous + 1;
    end else if (data == LATE_DATA) begin
      outcome      = "executed with HWDATA driven after the request";
      outcome_late = outcome_late + 1;
    end else begin
      outcome       = "unknown value";
      outcome_other = outcome_other + 1;
    end
    check(result == RESULT_OKAY && (data == OWN_DATA || data == THR_SHORT_RESET) && waits >= MIN_CORE_WAITS,
          $sformatf("THR_SHORT after the fabric reset: %s 0x%08h after %0d wait states, %s; expected 0x%08h or 0x%08h",
                    result_name(result), data, waits, outcome, OWN_DATA, THR_SHORT_RESET));

    // later accesses
    core_write(ADDRESS_THR_SHORT, LATER_DATA, "later THR_SHORT write");
    core_read(ADDRESS_THR_SHORT, LATER_DATA, "later THR_SHORT read back");
    core_read(ADDRESS_CTRL, 32'h0, "later CTRL read");
    if (failure_count != failures_before) begin
      fabric_failed_trials = fabric_failed_trials + 1;
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("FAIL  watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
    $fatal(1, "watchdog expired");
  end

  initial begin : main
    for (int trial = 0; trial < ABORT_TRIALS; trial++) begin
      abort_split(trial);
    end
    for (int trial = 0; trial < FABRIC_TRIALS; trial++) begin
      fabric_split(trial);
    end

    // case 2 execution timing
    trial_name = "case 2";
    check(fabric_late_trials > 0,
          $sformatf("core execution after the window edge in %0d of %0d trials", fabric_late_trials,
                    FABRIC_TRIALS));

    $display("SUMMARY case 1: %0d of %0d trials failed", abort_failed_trials, ABORT_TRIALS);
    $display("SUMMARY case 2: %0d of %0d trials failed", fabric_failed_trials, FABRIC_TRIALS);
    $display("SUMMARY case 2: THR_SHORT 0x%04h in %0d, previous value in %0d, 0x%04h in %0d, other in %0d",
             OWN_DATA[15:0], outcome_own, outcome_previous, LATE_DATA[15:0], outcome_late, outcome_other);
    $display("SUMMARY %0d checks, %0d failures, %0.3f us simulated", check_count, failure_count,
             $realtime / 1000.0);
    if (failure_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// chowan_dnr_tb.sv: self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module chowan_dnr_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          CASE_WORDS        = 1 << 19;
  localparam int          LATENCY           = 52;
  localparam int          PAIRS             = 4096;
  localparam real         HCLK_HALF         = 10.0;
  localparam real         HCLK_PHASE        = 3.141;
  localparam real         CORE_RESET_HCLK   = 80.0;
  localparam int          AHB_TIMEOUT       = 64;
  localparam int          MAX_TRANSFERS     = 64;
  localparam int          MAX_REPORTS       = 30;
  localparam int          RECORD_DEPTH      = 2 * PAIRS + 128;
  localparam int          POLL_LIMIT        = 40;
  localparam int          RELEASE_ACTIVE    = 6;

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_HSTATUS      = 12'h004;
  localparam logic [11:0] ADDR_CTRL         = 12'h100;
  localparam logic [11:0] ADDR_COMMIT       = 12'h104;
  localparam logic [11:0] ADDR_STATUS       = 12'h108;
  localparam logic [11:0] ADDR_SEQ_ERRORS   = 12'h10C;
  localparam logic [11:0] ADDR_SUBFRAMES    = 12'h110;
  localparam logic [11:0] ADDR_THR_SHORT    = 12'h120;
  localparam logic [11:0] ADDR_THR_MEDIUM   = 12'h124;
  localparam logic [11:0] ADDR_THR_WHOLE    = 12'h128;
  localparam logic [11:0] ADDR_THR_OLDER    = 12'h12C;
  localparam logic [11:0] ADDR_NBR_THR      = 12'h130;
  localparam logic [11:0] ADDR_LOG          = 12'h200;
  localparam logic [11:0] ADDR_CX           = 12'h300;
  localparam logic [31:0] ID_VALUE          = 32'h444E5201;

  // register reset values
  localparam logic [31:0] THR_SHORT_RESET   = 32'd8192;
  localparam logic [31:0] THR_MEDIUM_RESET  = 32'd6144;
  localparam logic [31:0] THR_WHOLE_RESET   = 32'd5120;
  localparam logic [31:0] THR_OLDER_RESET   = 32'd5120;
  localparam logic [31:0] NBR_THR_RESET     = 32'd4;

  localparam int LOG_RESET [64] = '{
    0,   16,  32,  47,  62,  77,  92,  106, 121, 135, 149, 162, 176, 189, 203, 216,
    228, 241, 254, 266, 278, 291, 303, 314, 326, 338, 349, 360, 372, 383, 394, 404,
    415, 426, 436, 447, 457, 467, 477, 487, 497, 507, 517, 526, 536, 545, 555, 564,
    573, 582, 591, 600, 609, 618, 626, 635, 644, 652, 661, 669, 677, 685, 694, 702
  };

  localparam int CX_RESET [16] = '{
    0, -3762, -6031, -7686, -8907, -9777, -10337, -10613,
    -10613, -10337, -9777, -8907, -7686, -6031, -3762, 0
  };

  // status bits
  localparam int          STATUS_IDLE       = 0;
  localparam int          STATUS_RESTART    = 1;
  localparam int          STATUS_BIST       = 2;
  localparam int          STATUS_PENDING    = 3;

  // case operations
  localparam logic [3:0]  OP_END            = 4'h0;
  localparam logic [3:0]  OP_CYCLE          = 4'h1;
  localparam logic [3:0]  OP_WRITE          = 4'h2;
  localparam logic [3:0]  OP_READ           = 4'h3;
  localparam logic [3:0]  OP_IDLE           = 4'h4;
  localparam logic [3:0]  OP_RESET          = 4'h5;
  localparam logic [3:0]  OP_BISTFILL       = 4'h6;
  localparam logic [63:0] CASE_FILL         = 64'hF000_0000_0000_0000;

  // transfer outcomes
  localparam int          RESULT_OKAY       = 0;
  localparam int          RESULT_ERROR      = 1;
  localparam int          RESULT_ABORTED    = 2;
  localparam int          RESULT_TIMEOUT    = 3;
  localparam int          RESULT_NONE       = 4;

  // driver requests
  localparam int          REQUEST_TRANSFER  = 0;
  localparam int          REQUEST_WRITE     = 1;
  localparam int          REQUEST_READ      = 2;
  localparam int          REQUEST_VALUE     = 3;
  localparam int          REQUEST_ERROR     = 4;
  localparam int          REQUEST_TABLE     = 5;

  // sequencer states
  localparam int          SEQ_WAIT          = 0;
  localparam int          SEQ_RUN           = 1;
  localparam int          SEQ_DONE          = 2;

  // ==========================================================================
  // Ports and device under test
  // ==========================================================================

  logic        clk_core      = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        pix_in_valid  = 1'b0;
  logic        pix_in_sof    = 1'b0;
  logic        pix_in_sol    = 1'b0;
  logic [7:0]  pix_in_data   = 8'h00;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_sol;
  wire  [19:0] pix_out_data;

  logic        hclk          = 1'b0;
  logic        hresetn       = 1'b1;
  logic        ahb_hsel      = 1'b0;
  logic [11:0] ahb_haddr     = 12'h000;
  logic [1:0]  ahb_htrans    = 2'b00;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = 3'd2;
  logic [31:0] ahb_hwdata    = 32'h0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  logic        bist_en       = 1'b0;
  logic [3:0]  bist_sel      = 4'd0;
  logic        bist_port     = 1'b0;
  logic        bist_men      = 1'b0;
  logic        bist_wen      = 1'b0;
  logic        bist_ren      = 1'b0;
  logic [8:0]  bist_addr     = 9'd0;
  logic [1:0]  bist_din      = 2'd0;
  logic [1:0]  bist_bm       = 2'd0;
  wire  [63:0] bist_dout;

  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'h00;
  wire  [7:0]  scan_out;

  // another slave's wait state, held by the bus for the fabric's own tests
  logic        hready_hold   = 1'b0;

  assign ahb_hready = ahb_hreadyout & ~hready_hold;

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
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_port     (bist_port),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     (bist_dout),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string       test_name       = "";
  int          seed            = 1;
  real         period_ns       = 8.695;
  real         core_reset_ns   = 80.0;
  int          error_count     = 0;
  int          check_count     = 0;
  bit          run_complete    = 1'b0;
  longint      run_start_edge  = 0;

  longint      core_edge       = 0;
  longint      hclk_edge       = 0;
  realtime     core_tick_time  = -1.0;
  realtime     hclk_tick_time  = -1.0;

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_REPORTS) begin
      $display("FAIL  %0.3f ns  %s: %s", $realtime, test_name, message);
    end
    if (error_count == MAX_REPORTS) begin
      $display("FAIL  further failures are counted but not printed");
    end
  endtask

  task automatic check(input bit condition, input string message);
    check_count = check_count + 1;
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic note(input string message);
    $display("NOTE  %0.3f ns  %s", $realtime, message);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_edge - run_start_edge);
    $display("SUMMARY %s: %0d checks, %0d failures, %0d core cycles, %0.1f us", test_name, check_count,
             error_count, core_edge, $realtime / 1000.0);
    if (!run_complete) begin
      $display("FAIL  %s did not run to its end", test_name);
    end
    if (check_count == 0) begin
      $display("FAIL  %s checked nothing", test_name);
    end
    if (error_count == 0 && run_complete && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string result_name(input int result);
    case (result)
      RESULT_OKAY:    return "OKAY";
      RESULT_ERROR:   return "ERROR";
      RESULT_ABORTED: return "aborted";
      RESULT_TIMEOUT: return "timeout";
      default:        return "none";
    endcase
  endfunction

  // ==========================================================================
  // Clocks and edge counters
  // ==========================================================================

  task automatic start_clocks();
    longint period_ps;
    real    core_high;
    real    core_low;

    period_ps = longint'(period_ns * 1000.0 + 0.5);
    core_high = real'(period_ps / 2) / 1000.0;
    core_low  = real'(period_ps) / 1000.0 - core_high;

    fork
      forever begin
        #(core_low);
        clk_core = 1'b1;
        #(core_high);
        clk_core = 1'b0;
      end
      begin
        #(HCLK_PHASE);
        forever begin
          hclk = 1'b1;
          #(HCLK_HALF);
          hclk = 1'b0;
          #(HCLK_HALF);
        end
      end
    join_none
  endtask

  task automatic core_tick();
    @(posedge clk_core);
    #1;
    core_tick_time = $realtime;
  endtask

  task automatic core_align();
    if ($realtime != core_tick_time) begin
      core_tick();
    end
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      core_tick();
    end
  endtask

  task automatic hclk_tick();
    @(posedge hclk);
    #2;
    hclk_tick_time = $realtime;
  endtask

  task automatic hclk_align();
    if ($realtime != hclk_tick_time) begin
      hclk_tick();
    end
  endtask

  // ==========================================================================
  // Pixel stream tasks and sequencer expectation
  // ==========================================================================

  bit          monitor_on      = 1'b0;
  bit          struct_on       = 1'b0;
  bit          seq_enabled     = 1'b0;
  int          seq_state       = SEQ_WAIT;
  int          seq_next        = 0;
  int          seq_errors      = 0;
  int          seq_subframes   = 0;
  bit          ring_valid [64];
  bit          ring_sof   [64];
  bit          ring_sol   [64];
  bit          outputs_quiet   = 1'b0;
  bit          out_in_run      = 1'b0;
  bit          out_lost        = 1'b0;
  int          out_index       = 0;
  longint      last_valid_edge = 0;
  realtime     last_valid_time = 0.0;

  task automatic drive_pixels(input bit valid, input bit sof, input bit sol, input logic [7:0] data);
    pix_in_valid = valid;
    pix_in_sof   = sof;
    pix_in_sol   = sol;
    pix_in_data  = data;
  endtask

  task automatic drive_idle();
    drive_pixels(1'b0, 1'b0, 1'b0, 8'h00);
  endtask

  // scene with dark, saturated and textured regions that move between subframes
  function automatic logic [7:0] scene_pair(input int subframe, input int pair);
    int unsigned hash;
    int          row;
    int          column;
    int          level;
    int          limit;
    logic [3:0]  even;
    logic [3:0]  odd;

    row    = pair / 32;
    column = pair % 32;
    hash   = 32'h9E3779B9 * (pair + 1) ^ 32'h85EBCA6B * (subframe + 7);
    hash   = hash ^ (hash >> 15);
    hash   = hash * 32'h2C1B3C6D;
    hash   = hash ^ (hash >> 12);
    level  = (row / 16 + (column + subframe) / 4) % 4;
    case (level)
      0:       limit = 0;
      1:       limit = 3;
      2:       limit = 9;
      default: limit = 15;
    endcase
    if (level == 3 && row % 8 == 0) begin
      even = 4'd15;
      odd  = 4'd15;
    end else begin
      even = 4'((hash & 32'hFF) % (limit + 1));
      odd  = 4'(((hash >> 8) & 32'hFF) % (limit + 1));
    end
    return {odd, even};
  endfunction

  task automatic stream_pairs(input int subframe, input int first_pair, input int count);
    int pair;

    core_align();
    for (int number = 0; number < count; number++) begin
      pair = first_pair + number;
      drive_pixels(1'b1, pair == 0, pair % 32 == 0, scene_pair(subframe, pair));
      core_tick();
    end
    drive_idle();
  endtask

  task automatic struct_start();
    for (int slot = 0; slot < 64; slot++) begin
      ring_valid[slot] = 1'b0;
      ring_sof[slot]   = 1'b0;
      ring_sol[slot]   = 1'b0;
    end
    seq_state = SEQ_WAIT;
    struct_on = 1'b1;
  endtask

  task automatic seq_step(input bit valid, input bit sof, input bit sol, output bit accepted, output int index);
    accepted = 1'b0;
    index    = 0;
    if (!seq_enabled) begin
      seq_state = SEQ_WAIT;
    end else begin
      case (seq_state)
        SEQ_WAIT: begin
          if (valid && sof && sol) begin
            accepted  = 1'b1;
            seq_state = SEQ_RUN;
            seq_next  = 1;
          end else if (valid && sof) begin
            seq_errors = seq_errors + 1;
          end
        end
        SEQ_RUN: begin
          if (valid && sof && sol) begin
            accepted   = 1'b1;
            seq_next   = 1;
            seq_errors = seq_errors + 1;
          end else if (valid && !sof && sol == (seq_next % 32 == 0)) begin
            accepted = 1'b1;
            index    = seq_next;
            if (seq_next == PAIRS - 1) begin
              seq_state     = SEQ_DONE;
              seq_subframes = seq_subframes + 1;
            end else begin
              seq_next = seq_next + 1;
            end
          end else begin
            seq_state  = SEQ_WAIT;
            seq_errors = seq_errors + 1;
          end
        end
        default: begin
          if (valid && sof && sol) begin
            accepted  = 1'b1;
            seq_state = SEQ_RUN;
            seq_next  = 1;
          end else if (valid) begin
            seq_state  = SEQ_WAIT;
            seq_errors = seq_errors + 1;
          end
        end
      endcase
    end
  endtask

  always @(posedge clk_core) begin : core_edge_block
    bit accepted;
    int index;
    int slot;

    core_edge      = core_edge + 1;
    slot           = int'((core_edge + LATENCY) % 64);
    ring_valid[slot] = 1'b0;
    ring_sof[slot]   = 1'b0;
    ring_sol[slot]   = 1'b0;
    if (struct_on && rst_core_n) begin
      seq_step(pix_in_valid, pix_in_sof, pix_in_sol, accepted, index);
      ring_valid[slot] = accepted;
      ring_sof[slot]   = accepted && index == 0;
      ring_sol[slot]   = accepted && index % 32 == 0;
    end
  end

  always @(posedge hclk) begin : hclk_edge_block
    hclk_edge      = hclk_edge + 1;
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int          record_mode     = 0;
  longint      record_base     = 0;
  logic [22:0] record_data [RECORD_DEPTH];
  int          record_checked  = 0;

  always @(negedge clk_core) begin : output_monitor
    int          slot;
    longint      position;
    logic [22:0] observed;

    observed = {pix_out_data, pix_out_sol, pix_out_sof, pix_out_valid};
    if (monitor_on) begin
      // scan_out is not checked here: in functional mode each scan_out[k]
      // shows the last register of its chain and has no meaning
      // (specification, section "Test and scan"; review finding F4).
      if (!pix_out_valid) begin
        check(!pix_out_sof && !pix_out_sol && pix_out_data == 20'h0,
              $sformatf("output slot without a valid pair is not all zero (sof %0b sol %0b data 0x%05h)",
                        pix_out_sof, pix_out_sol, pix_out_data));
        out_in_run = 1'b0;
        out_lost   = 1'b0;
      end else begin
        last_valid_edge = core_edge;
        last_valid_time = $realtime;
        check(pix_out_data[9:0] >= 10'd156 && pix_out_data[9:0] <= 10'd1003,
              $sformatf("even result %0d outside 156 to 1003", pix_out_data[9:0]));
        check(pix_out_data[19:10] >= 10'd156 && pix_out_data[19:10] <= 10'd1003,
              $sformatf("odd result %0d outside 156 to 1003", pix_out_data[19:10]));
        if (pix_out_sof) begin
          check(pix_out_sol, "output pair with sof but without sol");
          out_index  = 0;
          out_in_run = 1'b1;
          out_lost   = 1'b0;
        end else if (!out_in_run) begin
          // one report for a broken run, then quiet until the next start of subframe
          check(out_lost, "output pair that does not continue a run from a start of subframe");
          out_lost = 1'b1;
        end else begin
          out_index = out_index + 1;
          check(pix_out_sol == (out_index % 32 == 0),
                $sformatf("output sol %0b at pair %0d of its subframe", pix_out_sol, out_index));
        end
        if (out_index >= PAIRS - 1) begin
          out_in_run = 1'b0;
        end
      end
      if (outputs_quiet) begin
        check(observed == 23'h0, "pixel outputs not all zero while the pipeline must be empty");
      end
    end

    if (struct_on) begin
      slot = int'(core_edge % 64);
      check(pix_out_valid == ring_valid[slot] && pix_out_sof == ring_sof[slot] && pix_out_sol == ring_sol[slot],
            $sformatf("output valid/sof/sol %0b%0b%0b, the sequencer table and latency give %0b%0b%0b",
                      pix_out_valid, pix_out_sof, pix_out_sol, ring_valid[slot], ring_sof[slot], ring_sol[slot]));
    end

    if (record_mode != 0) begin
      position = core_edge - record_base;
      if (position >= 0 && position < RECORD_DEPTH) begin
        if (record_mode == 1) begin
          record_data[position] = observed;
        end else begin
          record_checked = record_checked + 1;
          check(observed == record_data[position],
                $sformatf("output at stream cycle %0d is 0x%06h, the undisturbed run gave 0x%06h", position,
                          observed, record_data[position]));
        end
      end
    end
  end

  // ==========================================================================
  // BIST port tasks and monitor
  // ==========================================================================

  logic [63:0] bist_memory [10][512];
  bit          bist_ring_known [8];
  logic [63:0] bist_ring_data  [8];
  string       bist_ring_what  [8];
  bit          bist_zero_required = 1'b1;
  int          bist_reads_checked = 0;

  always @(negedge clk_core) begin : bist_monitor
    int slot;

    slot = int'(core_edge % 8);
    if (monitor_on && bist_ring_known[slot]) begin
      bist_reads_checked = bist_reads_checked + 1;
      check(bist_dout == bist_ring_data[slot],
            $sformatf("bist_dout 0x%016h for %s, expected 0x%016h three cycles after the command", bist_dout,
                      bist_ring_what[slot], bist_ring_data[slot]));
      bist_ring_known[slot] = 1'b0;
    end else if (monitor_on && bist_zero_required) begin
      check(bist_dout == 64'h0, $sformatf("bist_dout 0x%016h outside the active BIST state", bist_dout));
    end
  end

  function automatic logic [63:0] background(input logic [1:0] bits, input int macro);
    logic [63:0] word;

    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      word[bit_index] = bits[bit_index % 2];
    end
    if (macro >= 8) begin
      word[63:32] = 32'h0;
    end
    return word;
  endfunction

  function automatic int bist_depth(input int macro);
    return macro >= 8 ? 256 : 512;
  endfunction

  task automatic bist_command(input int macro, input bit port, input bit men, input bit wen, input bit ren,
                              input int address, input logic [1:0] din, input logic [1:0] mask);
    bist_sel  = 4'(macro);
    bist_port = port;
    bist_men  = men;
    bist_wen  = wen;
    bist_ren  = ren;
    bist_addr = 9'(address);
    bist_din  = din;
    bist_bm   = mask;
  endtask

  task automatic bist_write(input int macro, input bit port, input int address, input logic [1:0] din,
                            input logic [1:0] mask);
    logic [63:0] data_word;
    logic [63:0] mask_word;

    core_align();
    bist_command(macro, port, 1'b1, 1'b1, 1'b0, address, din, mask);
    data_word = background(din, macro);
    mask_word = background(mask, macro);
    bist_memory[macro][address] = (bist_memory[macro][address] & ~mask_word) | (data_word & mask_word);
    if (macro >= 8) begin
      bist_memory[macro][address][63:32] = 32'h0;
    end
    core_tick();
    bist_command(0, 1'b0, 1'b0, 1'b0, 1'b0, 0, 2'b00, 2'b00);
  endtask

  task automatic bist_read(input int macro, input bit port, input int address);
    int slot;

    core_align();
    bist_command(macro, port, 1'b1, 1'b0, 1'b1, address, 2'b00, 2'b00);
    slot = int'((core_edge + 1 + 3) % 8);
    bist_ring_known[slot] = 1'b1;
    bist_ring_data[slot]  = bist_memory[macro][address];
    bist_ring_what[slot]  = $sformatf("macro %0d port %0d word %0d", macro, port, address);
    core_tick();
    bist_command(0, 1'b0, 1'b0, 1'b0, 1'b0, 0, 2'b00, 2'b00);
  endtask

  task automatic bist_flush();
    core_wait(5);
  endtask

  // ==========================================================================
  // AHB master
  // ==========================================================================

  logic [11:0] tr_addr   [MAX_TRANSFERS];
  bit          tr_write  [MAX_TRANSFERS];
  logic [31:0] tr_wdata  [MAX_TRANSFERS];
  logic [2:0]  tr_size   [MAX_TRANSFERS];
  logic [1:0]  tr_trans  [MAX_TRANSFERS];
  int          tr_hold   [MAX_TRANSFERS];
  int          tr_result [MAX_TRANSFERS];
  logic [31:0] tr_rdata  [MAX_TRANSFERS];
  longint      tr_start  [MAX_TRANSFERS];
  longint      tr_end    [MAX_TRANSFERS];
  longint      tr_answer [MAX_TRANSFERS];
  realtime     tr_start_time [MAX_TRANSFERS];
  realtime     tr_end_time   [MAX_TRANSFERS];

  bit          ahb_busy        = 1'b0;
  bit          ahb_noise       = 1'b1;
  bit          ahb_monitor_on  = 1'b0;
  bit          ahb_data_phase  = 1'b0;
  bit          ahb_read_phase  = 1'b0;
  bit          error_first     = 1'b0;
  longint      last_start      = 0;
  longint      last_end        = 0;
  longint      last_answer     = 0;
  realtime     last_start_time = 0.0;
  realtime     last_end_time   = 0.0;

  always @(negedge hclk) begin : ahb_monitor
    if (ahb_monitor_on) begin
      if (!hresetn) begin
        check(ahb_hreadyout && !ahb_hresp && ahb_hrdata == 32'h0,
              "slave outputs not ready, OKAY and zero while hresetn is low");
        error_first = 1'b0;
      end else begin
        if (error_first) begin
          check(ahb_hresp && ahb_hreadyout, "ERROR response without its second cycle");
        end else if (ahb_hresp && ahb_hreadyout) begin
          check(1'b0, "ERROR response without its first cycle");
        end
        if (!ahb_data_phase) begin
          check(ahb_hreadyout && !ahb_hresp, "slave not ready or not OKAY outside a data phase");
        end
        if (!(ahb_read_phase && ahb_hreadyout && !ahb_hresp)) begin
          check(ahb_hrdata == 32'h0,
                $sformatf("hrdata 0x%08h outside the last cycle of an OKAY read", ahb_hrdata));
        end
        error_first = ahb_hresp && !ahb_hreadyout;
      end
    end
  end

  task automatic ahb_acquire();
    while (ahb_busy) begin
      @(posedge hclk);
    end
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
  endtask

  task automatic bus_idle();
    if (ahb_noise) begin
      if ($urandom_range(3) == 0) begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b10;
      end else begin
        ahb_hsel   = 1'($urandom_range(1));
        ahb_htrans = 2'b00;
      end
      ahb_haddr  = 12'($urandom);
      ahb_hwrite = 1'($urandom_range(1));
      ahb_hsize  = 3'($urandom_range(7));
    end else begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr  = 12'h000;
      ahb_hwrite = 1'b0;
      ahb_hsize  = 3'd2;
    end
  endtask

  // ==========================================================================
  // AHB driver
  // ==========================================================================

  // transfer in progress
  int          run_count        = 0;
  bit          run_pipelined    = 1'b0;
  bit          run_active       = 1'b0;
  longint      run_edge         = 0;
  int          run_next         = 0;
  int          run_data_slot    = -1;
  int          run_waits        = 0;
  int          run_held         = 0;
  bit          run_first_seen   = 1'b0;

  // request from the caller
  int          request_posted   = 0;
  int          request_taken    = 0;
  int          request_done     = 0;
  int          request_kind     = REQUEST_TABLE;
  logic [11:0] request_address  = 12'h000;
  bit          request_write    = 1'b0;
  logic [31:0] request_data     = 32'h0;
  logic [2:0]  request_size     = 3'd2;
  int          request_response = RESULT_OKAY;
  logic [31:0] request_expected = 32'h0;
  string       request_what     = "";
  bit          request_aligned  = 1'b0;
  bit          request_reset_n  = 1'b1;
  bit          request_ready    = 1'b1;

  // outcome of a single transfer
  int          request_result   = RESULT_NONE;
  logic [31:0] request_rdata    = 32'h0;

  // hresetn at the driver's last cycle
  realtime     seen_time        = -1.0;
  bit          seen_reset_n     = 1'b1;

  task automatic request_check();
    case (request_kind)
      REQUEST_WRITE: begin
        check(request_result == request_response,
              $sformatf("%s: write of 0x%08h to 0x%03h answered %s, expected %s", request_what, request_data,
                        request_address, result_name(request_result), result_name(request_response)));
      end
      REQUEST_READ: begin
        check(request_result == RESULT_OKAY, $sformatf("%s: read of 0x%03h answered %s", request_what,
                                                       request_address, result_name(request_result)));
        check(request_result != RESULT_OKAY || request_rdata == request_expected,
              $sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", request_what, request_address,
                        request_rdata, request_expected));
      end
      REQUEST_VALUE: begin
        check(request_result == RESULT_OKAY, $sformatf("%s: read of 0x%03h answered %s", request_what,
                                                       request_address, result_name(request_result)));
      end
      REQUEST_ERROR: begin
        check(request_result == RESULT_ERROR, $sformatf("%s: read of 0x%03h answered %s, expected ERROR",
                                                        request_what, request_address,
                                                        result_name(request_result)));
      end
    endcase
  endtask

  task automatic ahb_finish();
    bus_idle();
    hready_hold    = 1'b0;
    ahb_data_phase = 1'b0;
    ahb_read_phase = 1'b0;
    run_active     = 1'b0;
    if (request_kind != REQUEST_TABLE) begin
      request_result  = tr_result[0];
      request_rdata   = tr_rdata[0];
      last_start      = tr_start[0];
      last_end        = tr_end[0];
      last_answer     = tr_answer[0];
      last_start_time = tr_start_time[0];
      last_end_time   = tr_end_time[0];
      request_check();
    end
    request_done = request_taken;
  endtask

  // one hclk cycle of the transfer
  task automatic ahb_cycle(input bit reset_n, input bit ready, input bit response, input logic [31:0] read_data);
    bit present;

    if (!reset_n) begin
      for (int slot = 0; slot < run_count; slot++) begin
        if (tr_result[slot] == RESULT_NONE) begin
          tr_result[slot] = RESULT_ABORTED;
        end
      end
      ahb_finish();
      return;
    end

    // observe this cycle
    if (run_data_slot >= 0) begin
      if (ready) begin
        tr_result[run_data_slot]   = response ? RESULT_ERROR : RESULT_OKAY;
        tr_rdata[run_data_slot]    = read_data;
        tr_end[run_data_slot]      = hclk_edge + 1;
        tr_end_time[run_data_slot] = $realtime + 2.0 * HCLK_HALF - 2.0;
        if (!response) begin
          tr_answer[run_data_slot] = hclk_edge;
        end
      end else begin
        if (response && !run_first_seen) begin
          run_first_seen           = 1'b1;
          tr_answer[run_data_slot] = hclk_edge;
        end
        run_waits = run_waits + 1;
        if (run_waits > AHB_TIMEOUT) begin
          fail($sformatf("AHB transfer to 0x%03h not answered within %0d cycles", tr_addr[run_data_slot],
                         AHB_TIMEOUT));
          for (int slot = 0; slot < run_count; slot++) begin
            if (tr_result[slot] == RESULT_NONE) begin
              tr_result[slot] = RESULT_TIMEOUT;
            end
          end
          ahb_finish();
          return;
        end
      end
    end

    // drive this cycle
    present = run_next < run_count && (run_pipelined || run_data_slot < 0);
    if (present) begin
      ahb_hsel    = 1'b1;
      ahb_htrans  = tr_trans[run_next];
      ahb_haddr   = tr_addr[run_next];
      ahb_hwrite  = tr_write[run_next];
      ahb_hsize   = tr_size[run_next];
      hready_hold = run_held < tr_hold[run_next];
      run_held    = run_held + 1;
    end else begin
      bus_idle();
      hready_hold = 1'b0;
    end
    if (run_data_slot >= 0 && tr_write[run_data_slot]) begin
      ahb_hwdata = tr_wdata[run_data_slot];
    end else if (ahb_noise) begin
      ahb_hwdata = $urandom;
    end else begin
      ahb_hwdata = 32'h0;
    end
    ahb_data_phase = run_data_slot >= 0;
    ahb_read_phase = run_data_slot >= 0 && !tr_write[run_data_slot];

    // advance at the coming edge
    if (run_data_slot >= 0 && ready) begin
      run_data_slot  = -1;
      run_waits      = 0;
      run_first_seen = 1'b0;
    end
    if (present && ready && !hready_hold) begin
      run_data_slot           = run_next;
      tr_start[run_next]      = hclk_edge + 1;
      tr_start_time[run_next] = $realtime + 2.0 * HCLK_HALF - 2.0;
      run_next                = run_next + 1;
      run_held                = 0;
    end
  endtask

  // A request posted at a tick has its first cycle at once, in the same time
  // step. It carries hresetn and hreadyout as its caller saw them, because a
  // reset pulse forked beside the caller may move them before this process runs.
  initial begin : ahb_starter
    forever begin
      wait (request_taken != request_posted);
      request_taken = request_posted;
      if (request_kind != REQUEST_TABLE) begin
        tr_addr[0]    = request_address;
        tr_write[0]   = request_write;
        tr_wdata[0]   = request_data;
        tr_size[0]    = request_size;
        tr_trans[0]   = 2'b10;
        tr_hold[0]    = 0;
        run_count     = 1;
        run_pipelined = 1'b0;
      end
      for (int slot = 0; slot < run_count; slot++) begin
        tr_result[slot] = RESULT_NONE;
        tr_rdata[slot]  = 32'h0;
        tr_answer[slot] = 0;
      end
      run_next       = 0;
      run_data_slot  = -1;
      run_waits      = 0;
      run_held       = 0;
      run_first_seen = 1'b0;
      run_active     = 1'b1;
      if (request_aligned) begin
        seen_time    = $realtime;
        seen_reset_n = request_reset_n;
        ahb_cycle(request_reset_n, request_ready, 1'b0, 32'h0);
      end
    end
  end

  // The stepper has waited on every hclk edge since time zero, so at each tick
  // it runs before the processes that started waiting later, such as a reset
  // pulse forked beside the caller. Each cycle of a transfer therefore sees
  // hresetn as it was before such a pulse moves it at the same tick.
  initial begin : ahb_stepper
    forever begin
      @(posedge hclk);
      #2;
      if (run_active && hclk_edge > run_edge) begin
        hclk_tick_time = $realtime;
        seen_time      = $realtime;
        seen_reset_n   = hresetn;
        if (run_next < run_count || run_data_slot >= 0) begin
          ahb_cycle(hresetn, ahb_hreadyout, ahb_hresp, ahb_hrdata);
        end else begin
          ahb_finish();
        end
      end
    end
  end

  // ==========================================================================
  // AHB accesses
  // ==========================================================================

  // Transfers run in the driver processes and not in the caller, because the
  // simulator copies a task's code into every call. A caller that posts again
  // at the tick that ended its previous transfer goes on from that last cycle,
  // so it sees hresetn as the cycle did.
  task automatic ahb_post();
    run_edge        = hclk_edge;
    request_aligned = $realtime == hclk_tick_time;
    request_reset_n = $realtime == seen_time ? seen_reset_n : hresetn;
    request_ready   = ahb_hreadyout;
    request_posted  = request_posted + 1;
    wait (request_done == request_posted);
  endtask

  // Runs transfers 0 to count-1 of the transfer tables, back to back when pipelined.
  // The tables belong to the caller between ahb_acquire and ahb_release.
  task automatic ahb_run(input int count, input bit pipelined);
    request_kind  = REQUEST_TABLE;
    run_count     = count;
    run_pipelined = pipelined;
    ahb_post();
  endtask

  // one transfer and its check
  task automatic ahb_request(input int kind, input logic [11:0] address, input bit write, input logic [31:0] data,
                             input logic [2:0] size, input int response, input logic [31:0] expected,
                             input string what);
    ahb_acquire();
    request_kind     = kind;
    request_address  = address;
    request_write    = write;
    request_data     = data;
    request_size     = size;
    request_response = response;
    request_expected = expected;
    request_what     = what;
    ahb_post();
    ahb_release();
  endtask

  task automatic ahb_single(input logic [11:0] address, input bit write, input logic [31:0] data,
                            input logic [2:0] size, output int result, output logic [31:0] read_data);
    ahb_request(REQUEST_TRANSFER, address, write, data, size, RESULT_OKAY, 32'h0, "");
    result    = request_result;
    read_data = request_rdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output int result);
    ahb_request(REQUEST_TRANSFER, address, 1'b1, data, 3'd2, RESULT_OKAY, 32'h0, "");
    result = request_result;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output int result);
    ahb_request(REQUEST_TRANSFER, address, 1'b0, 32'h0, 3'd2, RESULT_OKAY, 32'h0, "");
    data   = request_rdata;
    result = request_result;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int expected,
                           input string what);
    ahb_request(REQUEST_WRITE, address, 1'b1, data, 3'd2, expected, 32'h0, what);
  endtask

  task automatic reg_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    ahb_request(REQUEST_READ, address, 1'b0, 32'h0, 3'd2, RESULT_OKAY, expected, what);
  endtask

  task automatic reg_read_value(input logic [11:0] address, output logic [31:0] data, input string what);
    ahb_request(REQUEST_VALUE, address, 1'b0, 32'h0, 3'd2, RESULT_OKAY, 32'h0, what);
    data = request_rdata;
  endtask

  task automatic reg_read_error(input logic [11:0] address, input string what);
    ahb_request(REQUEST_ERROR, address, 1'b0, 32'h0, 3'd2, RESULT_OKAY, 32'h0, what);
  endtask

  task automatic status_read(output logic [31:0] status);
    reg_read_value(ADDR_STATUS, status, "STATUS");
  endtask

  // polls STATUS until the bit reaches the value
  task automatic status_poll(input int status_bit, input bit value, input string what);
    logic [31:0] status;
    int          polls;

    polls = 0;
    forever begin
      status_read(status);
      polls = polls + 1;
      if (status[status_bit] == value) begin
        break;
      end
      if (polls >= POLL_LIMIT) begin
        fail($sformatf("%s: STATUS bit %0d did not reach %0b", what, status_bit, value));
        break;
      end
    end
  endtask

  task automatic hstatus_poll(input bit value, input string what);
    int          polls;
    int          result;
    logic [31:0] data;

    polls = 0;
    forever begin
      ahb_read(ADDR_HSTATUS, data, result);
      check(result == RESULT_OKAY, $sformatf("%s: HSTATUS read answered %s", what, result_name(result)));
      polls = polls + 1;
      if (data[0] == value) begin
        break;
      end
      if (polls >= POLL_LIMIT) begin
        fail($sformatf("%s: HSTATUS did not show core reset %0b", what, value));
        break;
      end
    end
  endtask

  function automatic logic [31:0] log_reset_value(input int index);
    return 32'(LOG_RESET[index]);
  endfunction

  function automatic logic [31:0] cx_reset_value(input int index);
    return 32'(CX_RESET[index]);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    rst_core_n           = 1'b0;
    seq_enabled          = 1'b0;
    seq_state            = SEQ_WAIT;
    seq_errors           = 0;
    seq_subframes        = 0;
    for (int slot = 0; slot < 64; slot++) begin
      ring_valid[slot] = 1'b0;
      ring_sof[slot]   = 1'b0;
      ring_sol[slot]   = 1'b0;
    end
  endtask

  task automatic core_reset_pulse(input real length_ns);
    core_reset_assert();
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  // hresetn is asserted and released just after an hclk edge, as the fabric does
  task automatic fabric_reset_pulse(input int periods);
    hclk_align();
    hresetn = 1'b0;
    repeat (periods) begin
      hclk_tick();
    end
    hresetn = 1'b1;
  endtask

  // Gate-level runs fill unset bench variables, so every table is cleared first.
  task automatic clear_bench_state();
    for (int slot = 0; slot < 64; slot++) begin
      ring_valid[slot] = 1'b0;
      ring_sof[slot]   = 1'b0;
      ring_sol[slot]   = 1'b0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      bist_ring_known[slot] = 1'b0;
      bist_ring_data[slot]  = 64'h0;
    end
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_taken[index] = 1'b0;
    end
    for (int macro = 0; macro < 10; macro++) begin
      for (int address = 0; address < 512; address++) begin
        bist_memory[macro][address] = 64'h0;
      end
    end
  endtask

  // The resets start high for a few cycles so that the core reset synchronizer
  // leaves its initial state and every asynchronous reset then sees a falling edge.
  task automatic power_on_reset();
    core_wait(3);
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    core_wait(12);
    hclk_tick();
    hresetn = 1'b1;
    core_tick();
    rst_core_n = 1'b1;
    core_wait(4);
    monitor_on     = 1'b1;
    ahb_monitor_on = 1'b1;
    hstatus_poll(1'b0, "power-on reset");
    core_align();
    run_start_edge = core_edge;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] case_main [CASE_WORDS];
  logic [63:0] case_alt  [CASE_WORDS];
  bit          case_taken [CASE_WORDS];
  string       case_name          = "";
  bit          case_alternates    = 1'b0;
  int          case_checks        = 0;
  int          case_cycles        = 0;
  int          mismatch_main      = 0;
  int          mismatch_alt       = 0;
  string       first_main         = "";
  string       first_alt          = "";
  int          parallel_queue [$];
  bit          parallel_active    = 1'b0;
  int          parallel_count     = 0;

  task automatic load_file(input string name, input bit alternate, output bit loaded);
    int    handle;
    string path;

    path   = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      loaded = 1'b0;
      return;
    end
    $fclose(handle);
    for (int index = 0; index < CASE_WORDS; index++) begin
      if (alternate) begin
        case_alt[index] = CASE_FILL;
      end else begin
        case_main[index] = CASE_FILL;
      end
    end
    if (alternate) begin
      $readmemh(path, case_alt);
    end else begin
      $readmemh(path, case_main);
    end
    loaded = 1'b1;
  endtask

  // checks that the case ends and that its operations are known
  task automatic scan_case(output bit good, output int length);
    logic [3:0] operation;

    good   = 1'b0;
    length = 0;
    for (int index = 0; index < CASE_WORDS; index++) begin
      operation = case_main[index][63:60];
      if (operation == OP_END) begin
        good   = 1'b1;
        length = index;
        break;
      end
      if (operation > OP_BISTFILL) begin
        fail($sformatf("case %s word %0d has unknown operation %0h (no END?)", case_name, index, operation));
        break;
      end
      if (case_alternates) begin
        if (operation != case_alt[index][63:60]
            || (operation == OP_CYCLE && case_main[index][10:0] != case_alt[index][10:0])
            || (operation == OP_CYCLE && case_main[index][35] != case_alt[index][35])
            || (operation == OP_WRITE && case_main[index][43:0] != case_alt[index][43:0])
            || (operation == OP_READ && case_main[index][43:32] != case_alt[index][43:32])
            || (operation >= OP_IDLE && case_main[index] != case_alt[index])) begin
          fail($sformatf("case %s: the two alternates differ in operation or input at word %0d", case_name, index));
          break;
        end
      end
    end
  endtask

  task automatic case_match(input int index, input logic [31:0] observed, input logic [31:0] expected_main,
                            input logic [31:0] expected_alt, input string what);
    check_count = check_count + 1;
    case_checks = case_checks + 1;
    if (!case_alternates) begin
      if (observed != expected_main) begin
        fail($sformatf("case %s word %0d: %s 0x%0h, expected 0x%0h", case_name, index, what, observed,
                       expected_main));
      end
    end else begin
      if (observed != expected_main) begin
        if (mismatch_main == 0) begin
          first_main = $sformatf("word %0d: %s 0x%0h, expected 0x%0h", index, what, observed, expected_main);
        end
        mismatch_main = mismatch_main + 1;
      end
      if (observed != expected_alt) begin
        if (mismatch_alt == 0) begin
          first_alt = $sformatf("word %0d: %s 0x%0h, expected 0x%0h", index, what, observed, expected_alt);
        end
        mismatch_alt = mismatch_alt + 1;
      end
    end
  endtask

  function automatic string pair_text(input logic [22:0] fields);
    return $sformatf("valid %0b sof %0b sol %0b even %0d odd %0d", fields[0], fields[1], fields[2], fields[12:3],
                     fields[22:13]);
  endfunction

  // ahb operation of a case, in sequence or in parallel with the stream
  task automatic case_ahb(input int index, input bit in_sequence);
    logic [63:0] word;
    logic [11:0] address;
    logic [31:0] read_data;
    int          result;
    bit          write;

    word    = case_main[index];
    write   = word[63:60] == OP_WRITE;
    address = word[43:32];
    if (in_sequence) begin
      core_align();
      drive_idle();
      outputs_quiet = write && word[49];
    end
    if (write) begin
      ahb_single(address, 1'b1, word[31:0], 3'd2, result, read_data);
    end else begin
      ahb_single(address, 1'b0, 32'h0, 3'd2, result, read_data);
    end
    outputs_quiet = 1'b0;
    case_match(index, 32'(result == RESULT_ERROR), 32'(word[48]), 32'(case_alt[index][48]),
               $sformatf("%s 0x%03h answered ERROR", write ? "write" : "read", address));
    check(result == RESULT_OKAY || result == RESULT_ERROR,
          $sformatf("case %s word %0d: transfer %s", case_name, index, result_name(result)));
    if (!write && word[49] && result == RESULT_OKAY) begin
      case_match(index, read_data, word[31:0], case_alt[index][31:0], $sformatf("read 0x%03h gave", address));
    end
  endtask

  task automatic parallel_worker(input int first);
    int index;

    index = first;
    forever begin
      case_ahb(index, 1'b0);
      if (parallel_queue.size() == 0) begin
        break;
      end
      index = parallel_queue.pop_front();
    end
    parallel_active = 1'b0;
  endtask

  task automatic parallel_launch(input int from);
    int index;

    index = -1;
    for (int search = from + 1; search < CASE_WORDS; search++) begin
      if (case_main[search][63:60] == OP_END) begin
        break;
      end
      if ((case_main[search][63:60] == OP_WRITE || case_main[search][63:60] == OP_READ) && !case_taken[search]) begin
        index = search;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("case %s word %0d starts an AHB operation but none is queued", case_name, from));
      return;
    end
    case_taken[index] = 1'b1;
    parallel_count    = parallel_count + 1;
    if (parallel_active) begin
      parallel_queue.push_back(index);
    end else begin
      parallel_active = 1'b1;
      fork
        parallel_worker(index);
      join_none
    end
  endtask

  task automatic parallel_wait();
    int waited;

    waited = 0;
    while (parallel_active) begin
      @(posedge hclk);
      waited = waited + 1;
      if (waited > 4 * AHB_TIMEOUT) begin
        fail("parallel AHB operations did not finish");
        break;
      end
    end
    core_align();
  endtask

  // workload measurement window, in stream cycles of the case
  bit          measure_on      = 1'b0;
  int          window_first    = 0;
  int          window_last     = 0;
  int          window_valid    = 0;
  int          latency_first   = -1;
  int          latency_bad     = -1;
  int          latency_count   = 0;
  int          input_sofs [$];
  realtime     window_start_ns = 0.0;
  realtime     window_end_ns   = 0.0;
  int          run_first       = 0;
  int          run_last        = 0;

  // finds the longest unbroken run of valid pairs and its second start of subframe
  task automatic prepare_workload(output bit good);
    int  cycle;
    int  start;
    int  best_first;
    int  best_last;
    int  best_block_end;
    int  second_sof;
    int  sofs;
    bit  in_run;
    logic [63:0] word;

    good           = 1'b0;
    cycle          = 0;
    start          = 0;
    in_run         = 1'b0;
    best_first     = -1;
    best_last      = -1;
    best_block_end = -1;
    for (int index = 0; index < CASE_WORDS; index++) begin
      word = case_main[index];
      if (word[63:60] == OP_CYCLE && word[0]) begin
        if (!in_run) begin
          start  = cycle;
          in_run = 1'b1;
        end
      end else if (in_run) begin
        in_run = 1'b0;
        if (cycle - start > best_last - best_first + 1) begin
          best_first = start;
          best_last  = cycle - 1;
        end
      end
      if (word[63:60] == OP_CYCLE) begin
        cycle = cycle + 1;
      end
      if (word[63:60] == OP_END) begin
        break;
      end
    end

    // the drain after the run must be stream cycles too
    cycle      = 0;
    second_sof = -1;
    sofs       = 0;
    for (int index = 0; index < CASE_WORDS; index++) begin
      word = case_main[index];
      if (word[63:60] == OP_END) begin
        break;
      end
      if (word[63:60] != OP_CYCLE) begin
        if (cycle > best_last && best_block_end < 0) begin
          best_block_end = cycle - 1;
        end
        continue;
      end
      if (cycle >= best_first && cycle <= best_last && word[0] && word[1] && word[2]) begin
        sofs = sofs + 1;
        if (sofs == 2) begin
          second_sof = cycle;
        end
      end
      cycle = cycle + 1;
    end
    if (best_block_end < 0) begin
      best_block_end = cycle - 1;
    end

    if (best_first < 0 || second_sof < 0) begin
      fail("workload case has no run of back-to-back subframes");
      return;
    end
    if (best_block_end < best_last + LATENCY) begin
      fail("workload case does not drain for 52 cycles after its last pair");
      return;
    end
    run_first    = best_first;
    run_last     = best_last;
    window_first = second_sof;
    window_last  = best_last;
    note($sformatf("workload: valid pairs at stream cycles %0d to %0d, %0d starts of subframe, measured from %0d",
                   best_first, best_last, sofs, second_sof));
    good = 1'b1;
  endtask

  task automatic case_cycle(input int index);
    logic [63:0] word;
    logic [22:0] observed;
    int          cycle;

    word = case_main[index];
    core_align();
    drive_pixels(word[0], word[1], word[2], word[10:3]);
    if (word[35]) begin
      parallel_launch(index);
    end
    cycle = case_cycles;
    if (measure_on && cycle >= run_first && cycle <= run_last && word[0] && word[1] && word[2]) begin
      input_sofs.push_back(cycle);
    end
    if (measure_on && cycle == window_first + LATENCY) begin
      window_start_ns = $realtime;
    end
    if (measure_on && cycle == window_last) begin
      window_end_ns = $realtime;
    end
    core_tick();
    case_cycles = case_cycles + 1;

    observed = {pix_out_data, pix_out_sol, pix_out_sof, pix_out_valid};
    if (word[34]) begin
      case_match(index, 32'(observed), 32'(word[33:11]), 32'(case_alt[index][33:11]),
                 $sformatf("stream cycle %0d output", cycle));
      if (!case_alternates && observed != word[33:11] && error_count <= MAX_REPORTS) begin
        note($sformatf("stream cycle %0d: got %s, expected %s", cycle, pair_text(observed), pair_text(word[33:11])));
      end
    end

    if (measure_on) begin
      if (pix_out_sof && pix_out_valid) begin
        if (input_sofs.size() > 0) begin
          int sampled;
          int latency;

          sampled = input_sofs.pop_front();
          latency = cycle - sampled;
          latency_count = latency_count + 1;
          if (latency_first < 0) begin
            latency_first = latency;
          end
          if (latency != LATENCY && latency_bad < 0) begin
            latency_bad = latency;
          end
        end else if (cycle >= run_first && cycle <= run_last + LATENCY) begin
          fail($sformatf("workload: pix_out_sof at stream cycle %0d without a start of subframe before it", cycle));
        end
      end
      if (cycle >= window_first + LATENCY && cycle <= window_last + LATENCY && pix_out_valid) begin
        window_valid = window_valid + 1;
      end
    end
  endtask

  task automatic case_idle(input int index);
    logic [63:0] word;

    word = case_main[index];
    core_align();
    drive_idle();
    outputs_quiet = word[34];
    core_wait(int'(word[31:0]));
    outputs_quiet = 1'b0;
  endtask

  task automatic case_reset(input int index);
    logic [63:0] word;
    int          cycles;
    int          minimum;

    word    = case_main[index];
    cycles  = int'(word[31:0]);
    minimum = int'($ceil(core_reset_ns / period_ns));
    if (cycles < minimum) begin
      fail($sformatf("case %s word %0d: reset of %0d cycles is below the minimum of %0d", case_name, index, cycles,
                     minimum));
      cycles = minimum;
    end
    core_align();
    drive_idle();
    core_reset_assert();
    outputs_quiet = 1'b1;
    core_wait(cycles);
    rst_core_n = 1'b1;
    core_wait(4);
    outputs_quiet = 1'b0;

    // the fabric side must see the core out of reset before the next access
    hstatus_poll(1'b0, "case reset");
    core_align();
  endtask

  task automatic bist_enter(input string what);
    core_align();
    bist_command(0, 1'b0, 1'b0, 1'b0, 1'b0, 0, 2'b00, 2'b00);
    bist_zero_required = 1'b0;
    bist_en            = 1'b1;
    core_wait(2);
    status_poll(STATUS_BIST, 1'b1, what);
    core_align();
  endtask

  task automatic bist_leave(input string what);
    core_align();
    bist_command(0, 1'b0, 1'b0, 1'b0, 1'b0, 0, 2'b00, 2'b00);
    bist_flush();
    bist_en = 1'b0;
    core_wait(4);
    status_poll(STATUS_BIST, 1'b0, what);
    core_wait(2);
    bist_zero_required = 1'b1;
  endtask

  task automatic case_bistfill(input int index);
    logic [1:0] value;

    value = case_main[index][1:0];
    core_align();
    drive_idle();
    bist_enter("case BIST fill");
    for (int macro = 0; macro < 10; macro++) begin
      for (int address = 0; address < bist_depth(macro); address++) begin
        bist_write(macro, 1'b0, address, value, 2'b11);
      end
    end
    for (int macro = 0; macro < 10; macro++) begin
      bist_read(macro, 1'b0, 0);
      bist_read(macro, 1'b0, bist_depth(macro) - 1);
    end
    bist_flush();
    bist_leave("case BIST fill");
  endtask

  task automatic execute_case();
    logic [3:0] operation;
    int         index;

    index = 0;
    while (index < CASE_WORDS) begin
      operation = case_main[index][63:60];
      if (operation == OP_END) begin
        break;
      end
      if (!case_taken[index]) begin
        case (operation)
          OP_CYCLE: begin
            case_cycle(index);
          end
          OP_WRITE, OP_READ: begin
            parallel_wait();
            case_ahb(index, 1'b1);
            core_align();
          end
          OP_IDLE: begin
            parallel_wait();
            case_idle(index);
          end
          OP_RESET: begin
            parallel_wait();
            case_reset(index);
          end
          OP_BISTFILL: begin
            parallel_wait();
            case_bistfill(index);
          end
          default: begin
            fail($sformatf("case %s word %0d: unknown operation", case_name, index));
            break;
          end
        endcase
      end
      index = index + 1;
    end
    parallel_wait();
    drive_idle();
  endtask

  task automatic run_case(input string name, input bit alternates, input bit measure);
    bit loaded;
    bit good;
    int length;

    case_name       = name;
    case_alternates = alternates;
    if (alternates) begin
      load_file({name, "_a"}, 1'b0, loaded);
      if (!loaded) begin
        return;
      end
      load_file({name, "_b"}, 1'b1, loaded);
    end else begin
      load_file(name, 1'b0, loaded);
      for (int index = 0; index < CASE_WORDS; index++) begin
        case_alt[index] = case_main[index];
      end
    end
    if (!loaded) begin
      return;
    end
    scan_case(good, length);
    if (!good) begin
      return;
    end
    note($sformatf("case %s: %0d operations", name, length));

    measure_on = 1'b0;
    if (measure) begin
      prepare_workload(good);
      if (!good) begin
        return;
      end
      measure_on = 1'b1;
    end

    execute_case();
    measure_on = 1'b0;

    check(case_checks > 0, $sformatf("case %s checked no output", name));
    if (parallel_count > 0) begin
      note($sformatf("case %s: %0d AHB operations ran alongside the stream", name, parallel_count));
    end
    if (alternates) begin
      if (mismatch_main > 0 && mismatch_alt > 0) begin
        fail($sformatf("case %s matches neither alternate; a, %0d mismatches, first %s", name, mismatch_main,
                       first_main));
        fail($sformatf("case %s matches neither alternate; b, %0d mismatches, first %s", name, mismatch_alt,
                       first_alt));
      end else begin
        note($sformatf("case %s: all %0d checks match alternate %s", name, case_checks,
                       mismatch_main == 0 ? "a" : "b"));
      end
    end else begin
      note($sformatf("case %s: %0d checks", name, case_checks));
    end
    run_complete = 1'b1;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int    cycles;
    real   pixels_per_cycle;

    run_case("workload", 1'b0, 1'b1);
    if (!run_complete) begin
      return;
    end

    cycles           = window_last - window_first + 1;
    pixels_per_cycle = 2.0 * real'(window_valid) / real'(cycles);
    check(input_sofs.size() == 0, $sformatf("workload: %0d starts of subframe never left the block",
                                            input_sofs.size()));
    check(latency_count > 0, "workload: no pix_out_sof seen");
    check(latency_bad < 0, $sformatf("workload: latency of %0d cycles, expected 52", latency_bad));
    check(window_valid == cycles, $sformatf("workload: %0d valid output pairs over %0d back-to-back cycles",
                                            window_valid, cycles));
    $display("FIGURE pixels_per_cycle %0.6f", pixels_per_cycle);
    $display("FIGURE latency_cycles %0d", latency_bad >= 0 ? latency_bad : latency_first);
    $display("FIGURE power_start_ns %0.1f", window_start_ns);
    $display("FIGURE power_end_ns %0.1f", window_end_ns);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  int          refused_total = 0;
  logic [31:0] log_shadow [64];
  logic [31:0] cx_shadow  [16];

  task automatic reset_shadows();
    for (int index = 0; index < 64; index++) begin
      log_shadow[index] = log_reset_value(index);
    end
    for (int index = 0; index < 16; index++) begin
      cx_shadow[index] = cx_reset_value(index);
    end
  endtask

  // checks every setting against its reset value
  task automatic check_reset_values(input string what, input bit full_tables);
    logic [31:0] status;

    reg_read(ADDR_ID, ID_VALUE, what);
    reg_read(ADDR_CTRL, 32'h0, {what, ", CTRL"});
    reg_read(ADDR_COMMIT, 32'h0, {what, ", COMMIT"});
    reg_read(ADDR_SEQ_ERRORS, 32'h0, {what, ", SEQ_ERRORS"});
    reg_read(ADDR_SUBFRAMES, 32'h0, {what, ", SUBFRAMES"});
    reg_read(ADDR_THR_SHORT, THR_SHORT_RESET, {what, ", THR_SHORT"});
    reg_read(ADDR_THR_MEDIUM, THR_MEDIUM_RESET, {what, ", THR_MEDIUM"});
    reg_read(ADDR_THR_WHOLE, THR_WHOLE_RESET, {what, ", THR_WHOLE"});
    reg_read(ADDR_THR_OLDER, THR_OLDER_RESET, {what, ", THR_OLDER"});
    reg_read(ADDR_NBR_THR, NBR_THR_RESET, {what, ", NBR_THR"});
    status_read(status);
    check(status[STATUS_IDLE] && !status[STATUS_BIST] && !status[STATUS_PENDING] && status[31:4] == 28'h0,
          $sformatf("%s: STATUS 0x%08h, expected idle, no BIST, no commit pending", what, status));
    if (full_tables) begin
      for (int index = 0; index < 64; index++) begin
        reg_read(ADDR_LOG + 12'(4 * index), log_reset_value(index), $sformatf("%s, LOG[%0d]", what, index));
      end
      for (int index = 0; index < 16; index++) begin
        reg_read(ADDR_CX + 12'(4 * index), cx_reset_value(index), $sformatf("%s, CX[%0d]", what, index));
      end
    end else begin
      reg_read(ADDR_LOG + 12'd4, log_reset_value(1), {what, ", LOG[1]"});
      reg_read(ADDR_LOG + 12'd252, log_reset_value(63), {what, ", LOG[63]"});
      reg_read(ADDR_CX + 12'd4, cx_reset_value(1), {what, ", CX[1]"});
      reg_read(ADDR_CX + 12'd56, cx_reset_value(14), {what, ", CX[14]"});
    end
  endtask

  task automatic enable_block(input string what);
    reg_write(ADDR_CTRL, 32'h1, RESULT_OKAY, what);
    seq_enabled = 1'b1;
    core_align();
  endtask

  task automatic disable_block(input string what);
    reg_write(ADDR_CTRL, 32'h0, RESULT_OKAY, what);
    seq_enabled = 1'b0;
    core_align();
  endtask

  task automatic registers_fabric();
    int          result;
    logic [31:0] data;

    // fabric registers and read-as-zero ranges answer with no wait state
    reg_read(ADDR_ID, ID_VALUE, "ID");
    check(last_end - last_start == 1, "ID read took wait states");
    reg_read(ADDR_HSTATUS, 32'h0, "HSTATUS out of reset");
    reg_write(ADDR_ID, 32'hFFFF_FFFF, RESULT_OKAY, "ID is read-only");
    reg_write(ADDR_HSTATUS, 32'hFFFF_FFFF, RESULT_OKAY, "HSTATUS is read-only");
    reg_read(ADDR_ID, ID_VALUE, "ID after a write");
    reg_read(ADDR_HSTATUS, 32'h0, "HSTATUS after a write");
    reg_read(ADDR_ID + 12'd3, ID_VALUE, "ID with address bits 1:0 set");
    for (int address = 'h008; address < 'h100; address += 4) begin
      reg_write(12'(address), 32'hFFFF_FFFF, RESULT_OKAY, "fabric read-as-zero range");
      check(last_end - last_start == 1, $sformatf("write to 0x%03h took wait states", address));
      reg_read(12'(address), 32'h0, "fabric read-as-zero range");
    end
    for (int address = 'h400; address < 'h1000; address += 4) begin
      if (address % 64 == 0 || address > 12'hFE0 || address < 12'h420) begin
        reg_write(12'(address), 32'hFFFF_FFFF, RESULT_OKAY, "upper read-as-zero range");
        reg_read(12'(address), 32'h0, "upper read-as-zero range");
        check(last_end - last_start == 1, $sformatf("read of 0x%03h took wait states", address));
      end
    end

    // back-to-back transfers on the fabric side
    ahb_acquire();
    for (int slot = 0; slot < 8; slot++) begin
      tr_addr[slot]  = slot % 2 == 0 ? ADDR_ID : 12'(12'h400 + 4 * slot);
      tr_write[slot] = slot % 4 == 1;
      tr_wdata[slot] = 32'hA5A5_0000 + slot;
      tr_size[slot]  = 3'd2;
      tr_trans[slot] = slot == 0 ? 2'b10 : 2'b11;
      tr_hold[slot]  = 0;
    end
    ahb_run(8, 1'b1);
    for (int slot = 0; slot < 8; slot++) begin
      check(tr_result[slot] == RESULT_OKAY, $sformatf("pipelined fabric transfer %0d answered %s", slot,
                                                      result_name(tr_result[slot])));
      if (!tr_write[slot]) begin
        check(tr_rdata[slot] == (slot % 2 == 0 ? ID_VALUE : 32'h0),
              $sformatf("pipelined fabric read %0d gave 0x%08h", slot, tr_rdata[slot]));
      end
      check(tr_end[slot] - tr_start[slot] == 1, $sformatf("pipelined fabric transfer %0d took wait states", slot));
    end
    ahb_release();

    // sizes other than a word are refused everywhere
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_single(ADDR_ID, 1'b0, 32'h0, 3'(size), result, data);
        check(result == RESULT_ERROR, $sformatf("ID read with hsize %0d answered %s", size, result_name(result)));
        ahb_single(12'h010, 1'b1, 32'h1234, 3'(size), result, data);
        check(result == RESULT_ERROR, $sformatf("fabric write with hsize %0d answered %s", size,
                                                result_name(result)));
        ahb_single(ADDR_THR_SHORT, 1'b1, 32'h0000_1111, 3'(size), result, data);
        check(result == RESULT_ERROR, $sformatf("THR_SHORT write with hsize %0d answered %s", size,
                                                result_name(result)));
        ahb_single(ADDR_THR_SHORT, 1'b0, 32'h0, 3'(size), result, data);
        check(result == RESULT_ERROR, $sformatf("THR_SHORT read with hsize %0d answered %s", size,
                                                result_name(result)));
        ahb_single(ADDR_LOG + 12'd8, 1'b1, 32'h3FF, 3'(size), result, data);
        check(result == RESULT_ERROR, $sformatf("LOG write with hsize %0d answered %s", size, result_name(result)));
        ahb_single(ADDR_CTRL, 1'b1, 32'h1, 3'(size), result, data);
        check(result == RESULT_ERROR, $sformatf("CTRL write with hsize %0d answered %s", size, result_name(result)));
      end
    end
    reg_read(ADDR_THR_SHORT, THR_SHORT_RESET, "THR_SHORT after refused sizes");
    reg_read(ADDR_LOG + 12'd8, log_reset_value(2), "LOG[2] after refused sizes");
    reg_read(ADDR_CTRL, 32'h0, "CTRL after refused sizes");
  endtask

  task automatic registers_settings();
    logic [11:0] address;
    logic [31:0] data;

    // thresholds keep their own bits
    for (int index = 0; index < 4; index++) begin
      address = ADDR_THR_SHORT + 12'(4 * index);
      reg_write(address, 32'hFFFF_FFFF, RESULT_OKAY, "threshold");
      reg_read(address, 32'h0000_FFFF, "threshold keeps bits 15:0");
      reg_write(address, 32'h5A5A_A5A5 ^ 32'(index), RESULT_OKAY, "threshold");
      reg_read(address, 32'h0000_A5A5 ^ 32'(index), "threshold pattern");
      reg_write(address, 32'hA5A5_5A5A ^ 32'(index << 4), RESULT_OKAY, "threshold");
      reg_read(address, 32'h0000_5A5A ^ 32'(index << 4), "threshold pattern");
      reg_write(address, 32'h0, RESULT_OKAY, "threshold");
      reg_read(address, 32'h0, "threshold zero");
    end
    reg_write(ADDR_NBR_THR, 32'hFFFF_FFFF, RESULT_OKAY, "NBR_THR");
    reg_read(ADDR_NBR_THR, 32'hF, "NBR_THR keeps bits 3:0");
    reg_write(ADDR_NBR_THR, 32'h5, RESULT_OKAY, "NBR_THR");
    reg_read(ADDR_NBR_THR, 32'h5, "NBR_THR pattern");
    reg_write(ADDR_NBR_THR, 32'hFFFF_FFFA, RESULT_OKAY, "NBR_THR");
    reg_read(ADDR_NBR_THR, 32'hA, "NBR_THR pattern");

    // each threshold is its own register
    reg_write(ADDR_THR_SHORT, 32'h1111, RESULT_OKAY, "THR_SHORT");
    reg_write(ADDR_THR_MEDIUM, 32'h2222, RESULT_OKAY, "THR_MEDIUM");
    reg_write(ADDR_THR_WHOLE, 32'h4444, RESULT_OKAY, "THR_WHOLE");
    reg_write(ADDR_THR_OLDER, 32'h8888, RESULT_OKAY, "THR_OLDER");
    reg_write(ADDR_NBR_THR + 12'd2, 32'h3, RESULT_OKAY, "NBR_THR with address bits 1:0 set");
    reg_read(ADDR_THR_SHORT, 32'h1111, "THR_SHORT");
    reg_read(ADDR_THR_MEDIUM, 32'h2222, "THR_MEDIUM");
    reg_read(ADDR_THR_WHOLE, 32'h4444, "THR_WHOLE");
    reg_read(ADDR_THR_OLDER + 12'd1, 32'h8888, "THR_OLDER with address bit 0 set");
    reg_read(ADDR_NBR_THR, 32'h3, "NBR_THR");

    // a write followed at once by a read sees the write
    ahb_acquire();
    tr_addr[0]  = ADDR_THR_WHOLE;
    tr_write[0] = 1'b1;
    tr_wdata[0] = 32'h0000_3C3C;
    tr_addr[1]  = ADDR_THR_WHOLE;
    tr_write[1] = 1'b0;
    tr_addr[2]  = ADDR_ID;
    tr_write[2] = 1'b0;
    tr_addr[3]  = ADDR_THR_MEDIUM;
    tr_write[3] = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      tr_size[slot]  = 3'd2;
      tr_trans[slot] = 2'b10;
      tr_hold[slot]  = 0;
    end
    ahb_run(4, 1'b1);
    check(tr_result[0] == RESULT_OKAY && tr_result[1] == RESULT_OKAY && tr_result[2] == RESULT_OKAY
          && tr_result[3] == RESULT_OKAY, "pipelined core transfers not all OKAY");
    check(tr_rdata[1] == 32'h3C3C, $sformatf("read straight after a write gave 0x%08h", tr_rdata[1]));
    check(tr_rdata[2] == ID_VALUE, $sformatf("ID read after a core write gave 0x%08h", tr_rdata[2]));
    check(tr_rdata[3] == 32'h2222, $sformatf("THR_MEDIUM read in a pipelined sequence gave 0x%08h", tr_rdata[3]));
    check(tr_end[0] - tr_start[0] > 1, "core register write had no wait state");
    ahb_release();

    // a transfer to another slave, and one held by another slave's wait state
    ahb_acquire();
    tr_addr[0]  = ADDR_THR_OLDER;
    tr_write[0] = 1'b1;
    tr_wdata[0] = 32'h0000_0F0F;
    tr_size[0]  = 3'd2;
    tr_trans[0] = 2'b10;
    tr_hold[0]  = 3;
    ahb_run(1, 1'b0);
    check(tr_result[0] == RESULT_OKAY, "write held by another slave's wait state not OKAY");
    ahb_release();
    reg_read(ADDR_THR_OLDER, 32'h0F0F, "write held by another slave's wait state");
    hclk_align();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr  = ADDR_THR_OLDER;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    hclk_tick();
    ahb_hwdata = 32'h0000_7777;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b00;
    hclk_tick();
    ahb_hsel   = 1'b0;
    hclk_tick();
    reg_read(ADDR_THR_OLDER, 32'h0F0F, "write to another slave and idle transfers ignored");

    // read-only and read-as-zero core addresses
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, RESULT_OKAY, "STATUS is read-only");
    for (int unlisted = 'h114; unlisted < 'h400; unlisted += 4) begin
      if ((unlisted >= 'h114 && unlisted < 'h120) || (unlisted >= 'h134 && unlisted < 'h200) || unlisted >= 'h340) begin
        reg_write(12'(unlisted), 32'hFFFF_FFFF, RESULT_OKAY, "core read-as-zero range");
      end
    end
    for (int unlisted = 'h114; unlisted < 'h400; unlisted += 4) begin
      if ((unlisted >= 'h114 && unlisted < 'h120) || (unlisted >= 'h134 && unlisted < 'h200) || unlisted >= 'h340) begin
        reg_read(12'(unlisted), 32'h0, "core read-as-zero range");
      end
    end
    reg_read(ADDR_CTRL, 32'h0, "CTRL after read-as-zero writes");
    reg_read(ADDR_COMMIT, 32'h0, "COMMIT after read-as-zero writes");
    reg_read(ADDR_THR_SHORT, 32'h1111, "THR_SHORT after read-as-zero writes");
    reg_read(ADDR_THR_MEDIUM, 32'h2222, "THR_MEDIUM after read-as-zero writes");
    reg_read(ADDR_THR_WHOLE, 32'h3C3C, "THR_WHOLE after read-as-zero writes");
    reg_read(ADDR_THR_OLDER, 32'h0F0F, "THR_OLDER after read-as-zero writes");
    reg_read(ADDR_NBR_THR, 32'h3, "NBR_THR after read-as-zero writes");
    reg_read(ADDR_SEQ_ERRORS, 32'h0, "SEQ_ERRORS after read-as-zero writes");
    for (int index = 0; index < 64; index += 9) begin
      reg_read(ADDR_LOG + 12'(4 * index), log_reset_value(index), "LOG after read-as-zero writes");
    end
    for (int index = 0; index < 16; index += 5) begin
      reg_read(ADDR_CX + 12'(4 * index), cx_reset_value(index), "CX after read-as-zero writes");
    end

    // CTRL keeps bit 0 only
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE, RESULT_OKAY, "CTRL");
    reg_read(ADDR_CTRL, 32'h0, "CTRL keeps bit 0 only");
    status_read(data);
    check(data[STATUS_IDLE], "STATUS not idle while disabled");
    enable_block("CTRL");
    reg_read(ADDR_CTRL, 32'h1, "CTRL enabled");
    status_read(data);
    check(!data[STATUS_IDLE], "STATUS idle while enabled");
    check(data[STATUS_RESTART], "STATUS restart flag clear after enable");
    disable_block("CTRL");
    reg_read(ADDR_CTRL, 32'h0, "CTRL disabled");
    status_read(data);
    check(data[STATUS_IDLE], "STATUS not idle after disable");
  endtask

  task automatic registers_tables();
    logic [31:0] value;

    // table contents and widths, written while idle
    for (int index = 0; index < 64; index++) begin
      value = 32'hFFFF_FC00 | (32'(index) * 32'h0F1 + 32'h155) & 32'h3FF;
      reg_write(ADDR_LOG + 12'(4 * index), value, RESULT_OKAY, $sformatf("LOG[%0d]", index));
      log_shadow[index] = value & 32'h3FF;
    end
    for (int index = 0; index < 16; index++) begin
      value = 32'h5555_0000 | (32'(index) * 32'h0A73 + 32'h2B5D) & 32'h7FFF;
      reg_write(ADDR_CX + 12'(4 * index), value, RESULT_OKAY, $sformatf("CX[%0d]", index));
      cx_shadow[index] = {{17{value[14]}}, value[14:0]};
    end
    for (int index = 0; index < 64; index++) begin
      reg_read(ADDR_LOG + 12'(4 * index), log_shadow[index], $sformatf("LOG[%0d] keeps bits 9:0", index));
    end
    for (int index = 0; index < 16; index++) begin
      reg_read(ADDR_CX + 12'(4 * index), cx_shadow[index], $sformatf("CX[%0d] sign-extended", index));
    end
    reg_write(ADDR_CX + 12'd20, 32'h0000_4000, RESULT_OKAY, "CX[5]");
    reg_read(ADDR_CX + 12'd20, 32'hFFFF_C000, "CX[5] most negative");
    reg_write(ADDR_CX + 12'd20, 32'hFFFF_3FFF, RESULT_OKAY, "CX[5]");
    reg_read(ADDR_CX + 12'd20, 32'h0000_3FFF, "CX[5] most positive");
    reg_write(ADDR_LOG + 12'd20, 32'h0000_03FF, RESULT_OKAY, "LOG[5]");
    reg_read(ADDR_LOG + 12'd20, 32'h0000_03FF, "LOG[5] all ones");

    // back to the reset contents
    for (int index = 0; index < 64; index++) begin
      reg_write(ADDR_LOG + 12'(4 * index), log_reset_value(index), RESULT_OKAY, "LOG restore");
    end
    for (int index = 0; index < 16; index++) begin
      reg_write(ADDR_CX + 12'(4 * index), cx_reset_value(index), RESULT_OKAY, "CX restore");
    end
    reset_shadows();
  endtask

  task automatic registers_counters();
    logic [31:0] data;
    longint      edge_before;
    longint      edge_after;
    longint      last_error_edge;
    longint      lowest;
    longint      highest;

    // sequence errors in WAIT
    reg_write(ADDR_SEQ_ERRORS, 32'h0, RESULT_OKAY, "SEQ_ERRORS clear");
    enable_block("counters");
    struct_start();
    seq_errors = 0;
    core_align();
    for (int cycle = 0; cycle < 5; cycle++) begin
      drive_pixels(1'b1, 1'b1, 1'b0, 8'h11);
      core_tick();
    end
    drive_idle();
    core_wait(3);
    reg_read(ADDR_SEQ_ERRORS, 32'd5, "SEQ_ERRORS after five sof without sol");
    check(seq_errors == 5, "sequencer expectation out of step");

    // errors in RUN: a missing pair, a wrong sol each way, an early sof, sof without sol
    stream_pairs(0, 0, 40);
    core_wait(2);
    stream_pairs(0, 0, 5);
    drive_pixels(1'b1, 1'b0, 1'b1, 8'h22);
    core_tick();
    stream_pairs(0, 0, 32);
    drive_pixels(1'b1, 1'b0, 1'b0, 8'h22);
    core_tick();
    stream_pairs(0, 0, 5);
    stream_pairs(0, 0, 2);
    drive_pixels(1'b1, 1'b1, 1'b0, 8'h33);
    core_tick();
    drive_idle();
    core_wait(LATENCY + 8);
    reg_read(ADDR_SEQ_ERRORS, 32'(seq_errors), "SEQ_ERRORS after marker errors");
    check(seq_errors == 10, $sformatf("sequencer expectation counted %0d errors", seq_errors));
    status_read(data);
    check(data[STATUS_RESTART], "restart flag clear after sequence errors");

    // a write clears the counter while an error arrives every cycle
    edge_before     = 0;
    edge_after      = 0;
    last_error_edge = 0;
    fork
      begin
        core_align();
        for (int cycle = 0; cycle < 120; cycle++) begin
          drive_pixels(1'b1, 1'b1, 1'b0, 8'h44);
          core_tick();
        end
        last_error_edge = core_edge;
        drive_idle();
      end
      begin
        core_wait(30);
        edge_before = core_edge;
        reg_write(ADDR_SEQ_ERRORS, 32'hFFFF_FFFF, RESULT_OKAY, "SEQ_ERRORS clear during errors");
        edge_after = core_edge;
      end
    join
    core_wait(4);
    reg_read_value(ADDR_SEQ_ERRORS, data, "SEQ_ERRORS cleared during errors");
    lowest  = last_error_edge - edge_after - 2;
    highest = last_error_edge - edge_before + 2;
    check(longint'(data) >= lowest && longint'(data) <= highest,
          $sformatf("SEQ_ERRORS %0d after a clear during errors, expected %0d to %0d", data, lowest, highest));
    reg_write(ADDR_SEQ_ERRORS, 32'h0001_2345, RESULT_OKAY, "SEQ_ERRORS clear");
    reg_read(ADDR_SEQ_ERRORS, 32'h0, "SEQ_ERRORS cleared by any write");

    // a complete subframe counts and clears the restart flag
    disable_block("counters");
    enable_block("counters");
    reg_write(ADDR_SUBFRAMES, 32'h0, RESULT_OKAY, "SUBFRAMES clear");
    struct_start();
    seq_subframes = 0;
    stream_pairs(0, 0, PAIRS);
    core_wait(LATENCY + 8);
    reg_read(ADDR_SUBFRAMES, 32'd1, "SUBFRAMES after a complete subframe");
    status_read(data);
    check(!data[STATUS_RESTART], "restart flag still set after a complete subframe");
    stream_pairs(1, 0, 200);
    core_wait(LATENCY + 8);
    status_read(data);
    check(data[STATUS_RESTART], "restart flag clear after a broken subframe");
    reg_read(ADDR_SUBFRAMES, 32'd1, "SUBFRAMES after a broken subframe");
    reg_write(ADDR_SUBFRAMES, 32'h8000_0001, RESULT_OKAY, "SUBFRAMES clear");
    reg_read(ADDR_SUBFRAMES, 32'h0, "SUBFRAMES cleared by any write");
    disable_block("counters");
    struct_on = 1'b0;
  endtask

  task automatic registers_commit();
    logic [31:0] data;

    // commit arms the pending set; a second commit is refused
    reg_write(ADDR_COMMIT, 32'h0, RESULT_OKAY, "COMMIT write of zero");
    reg_read(ADDR_COMMIT, 32'h0, "COMMIT after a write of zero");
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFE, RESULT_OKAY, "COMMIT write with bit 0 clear");
    reg_read(ADDR_COMMIT, 32'h0, "COMMIT after a write with bit 0 clear");
    reg_write(ADDR_THR_SHORT, 32'h1234, RESULT_OKAY, "shadow before commit");
    reg_write(ADDR_COMMIT, 32'h1, RESULT_OKAY, "COMMIT");
    reg_read(ADDR_COMMIT, 32'h1, "COMMIT pending");
    status_read(data);
    check(data[STATUS_PENDING], "STATUS shows no commit pending after a commit");
    reg_write(ADDR_COMMIT, 32'h1, RESULT_ERROR, "COMMIT while pending");
    reg_write(ADDR_THR_SHORT, 32'h4321, RESULT_OKAY, "shadow after commit");
    reg_read(ADDR_THR_SHORT, 32'h4321, "shadow after commit");
    reg_read(ADDR_COMMIT, 32'h1, "COMMIT still pending after a shadow write");
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFF, RESULT_ERROR, "COMMIT while pending");
    reg_read(ADDR_COMMIT, 32'h1, "COMMIT still pending after a refused commit");

    // the pending set is taken by the next pair 0
    enable_block("commit");
    struct_start();
    reg_read(ADDR_COMMIT, 32'h1, "COMMIT pending while no pair arrives");
    stream_pairs(2, 0, 3);
    core_wait(LATENCY + 8);
    reg_read(ADDR_COMMIT, 32'h0, "COMMIT pending after the switch reached the neighborhood");
    status_read(data);
    check(!data[STATUS_PENDING], "STATUS commit pending after the switch");
    reg_write(ADDR_COMMIT, 32'h1, RESULT_OKAY, "COMMIT once the previous one applied");
    reg_read(ADDR_COMMIT, 32'h1, "COMMIT pending again");
    stream_pairs(2, 0, 3);
    core_wait(LATENCY + 8);
    reg_read(ADDR_COMMIT, 32'h0, "second commit applied");
    disable_block("commit");
    struct_on = 1'b0;
  endtask

  // table writes between a disable and idle: ERROR while busy, OKAY once idle
  task automatic registers_table_idle(input int repetition);
    int          result;
    int          first_okay;
    int          errors_after_disable;
    int          written;
    int          index;
    bit          is_log;
    logic [11:0] address;
    logic [31:0] value;
    bit          disabled;
    int          results [24];
    bit          logs    [24];
    int          indices [24];
    realtime     starts  [24];
    realtime     ends    [24];

    enable_block("table writes");
    disabled             = 1'b0;
    written              = 0;
    first_okay           = -1;
    errors_after_disable = 0;
    fork
      begin
        core_align();
        for (int pair = 0; pair < 600 && !(disabled && pair % 32 == 0); pair++) begin
          drive_pixels(1'b1, pair == 0, pair % 32 == 0, scene_pair(repetition, pair));
          core_tick();
        end
        drive_idle();
      end
      begin
        core_wait(80 + repetition);
        ahb_write(ADDR_LOG, log_shadow[0] ^ 32'h1, result);
        check(result == RESULT_ERROR, $sformatf("table write while enabled and busy answered %s",
                                                result_name(result)));
        core_wait(repetition);
        reg_write(ADDR_CTRL, 32'h0, RESULT_OKAY, "disable during the stream");
        disabled     = 1'b1;
        seq_enabled  = 1'b0;
        for (int number = 0; number < 24; number++) begin
          is_log  = (number + repetition) % 3 != 0;
          index   = is_log ? (repetition * 7 + number * 3) % 64 : (repetition * 5 + number) % 16;
          address = is_log ? ADDR_LOG + 12'(4 * index) : ADDR_CX + 12'(4 * index);
          value   = is_log ? (log_shadow[index] ^ 32'h2AA) : 32'((cx_shadow[index] ^ 32'h1555) & 32'h7FFF);
          ahb_write(address, value, result);
          results[number] = result;
          logs[number]    = is_log;
          indices[number] = index;
          starts[number]  = last_start_time;
          ends[number]    = last_end_time;
          written         = number + 1;
          if (result == RESULT_OKAY) begin
            if (is_log) begin
              log_shadow[index] = value & 32'h3FF;
            end else begin
              cx_shadow[index] = {{17{value[14]}}, value[14:0]};
            end
            if (first_okay < 0) begin
              first_okay = number;
            end
            if (number >= first_okay + 2) begin
              break;
            end
          end else begin
            errors_after_disable = errors_after_disable + 1;
          end
        end
      end
    join
    core_wait(4);

    // every answer agrees with the moment the last pair left
    for (int number = 0; number < written; number++) begin
      if (results[number] == RESULT_OKAY) begin
        check(ends[number] > last_valid_time,
              $sformatf("table write %0d answered OKAY at %0.1f ns before the last pair left at %0.1f ns", number,
                        ends[number], last_valid_time));
      end else begin
        check(results[number] == RESULT_ERROR, "table write neither OKAY nor ERROR");
        check(starts[number] < last_valid_time + 3.0 * period_ns,
              $sformatf("table write %0d refused although it started at %0.1f ns, after idle from %0.1f ns", number,
                        starts[number], last_valid_time));
        check(first_okay < 0 || number < first_okay, "table write refused after an earlier one was accepted");
      end
    end
    check(first_okay >= 0, "no table write accepted after the pipeline drained");
    refused_total = refused_total + errors_after_disable;

    // refused writes changed nothing
    for (int number = 0; number < written; number++) begin
      if (logs[number]) begin
        reg_read(ADDR_LOG + 12'(4 * indices[number]), log_shadow[indices[number]],
                 $sformatf("LOG[%0d] after a table write answered %s", indices[number],
                           result_name(results[number])));
      end else begin
        reg_read(ADDR_CX + 12'(4 * indices[number]), cx_shadow[indices[number]],
                 $sformatf("CX[%0d] after a table write answered %s", indices[number],
                           result_name(results[number])));
      end
    end
  endtask

  task automatic run_registers();
    refused_total = 0;
    reset_shadows();
    check_reset_values("reset values", 1'b1);
    registers_fabric();
    registers_settings();
    registers_tables();
    registers_commit();
    registers_counters();
    for (int repetition = 0; repetition < 8; repetition++) begin
      registers_table_idle(repetition);
    end
    check(refused_total > 0, "no table write was refused between a disable and idle");
    note($sformatf("table writes between disable and idle: %0d refused", refused_total));
    for (int index = 0; index < 64; index++) begin
      if (log_shadow[index] != log_reset_value(index)) begin
        reg_write(ADDR_LOG + 12'(4 * index), log_reset_value(index), RESULT_OKAY, "LOG restore");
      end
    end
    run_complete = 1'b1;
  endtask

  // ==========================================================================
  // Run: bist
  // ==========================================================================

  function automatic int bist_address(input int macro, input int slot);
    int addresses [7];

    if (macro >= 8) begin
      addresses = '{0, 1, 2, 8'h55, 8'hAA, 8'hFE, 8'hFF};
    end else begin
      addresses = '{0, 1, 2, 9'h0AA, 9'h155, 9'h1FE, 9'h1FF};
    end
    return addresses[slot];
  endfunction

  task automatic bist_patterns();
    bit port;

    // every background at every chosen word, read back through each port
    for (int round = 0; round < 4; round++) begin
      for (int macro = 0; macro < 10; macro++) begin
        port = macro >= 8 ? 1'(round % 2) : 1'b0;
        for (int slot = 0; slot < 7; slot++) begin
          bist_write(macro, port, bist_address(macro, slot), 2'((macro + slot + round) % 4), 2'b11);
        end
      end
      for (int macro = 0; macro < 10; macro++) begin
        port = macro >= 8 ? 1'((round + 1) % 2) : 1'b0;
        for (int slot = 0; slot < 7; slot++) begin
          bist_read(macro, port, bist_address(macro, slot));
        end
      end
      for (int macro = 8; macro < 10; macro++) begin
        for (int slot = 0; slot < 7; slot++) begin
          bist_read(macro, 1'(round % 2), bist_address(macro, slot));
        end
      end
      bist_flush();
    end

    // mask backgrounds
    for (int macro = 0; macro < 10; macro++) begin
      port = macro == 9 ? 1'b1 : 1'b0;
      bist_write(macro, port, 3, 2'b00, 2'b11);
      bist_write(macro, port, 3, 2'b11, 2'b01);
      bist_read(macro, port, 3);
      bist_write(macro, port, 3, 2'b00, 2'b10);
      bist_read(macro, port, 3);
      bist_write(macro, port, 3, 2'b10, 2'b10);
      bist_read(macro, port, 3);
      bist_write(macro, port, 3, 2'b00, 2'b01);
      bist_read(macro, port, 3);
      bist_write(macro, port, 3, 2'b11, 2'b00);
      bist_read(macro, port, 3);
    end
    bist_flush();
  endtask

  // BIST is entered only once the block is disabled and the pipeline has drained
  task automatic bist_busy_entry();
    logic [31:0] status;
    bit          nonzero_seen;
    bit          disabled;
    realtime     first_nonzero;
    longint      active_edge;

    bist_enter("bist setup");
    bist_write(6, 1'b0, 500, 2'b11, 2'b11);
    bist_flush();
    bist_leave("bist setup");

    enable_block("bist while busy");
    struct_start();
    nonzero_seen  = 1'b0;
    first_nonzero = 0.0;
    active_edge   = 0;
    fork
      begin
        stream_pairs(3, 0, 300);
      end
      begin
        core_wait(20);
        bist_en = 1'b1;
        for (int poll = 0; poll < 4; poll++) begin
          status_read(status);
          check(!status[STATUS_BIST], "BIST entered while pairs stream");
        end
      end
      begin
        core_wait(21);
        for (int cycle = 0; cycle < 300; cycle++) begin
          bist_command(6, 1'b0, 1'b1, 1'b0, 1'b1, 500, 2'b00, 2'b00);
          core_tick();
        end
      end
    join
    core_wait(LATENCY + 8);
    status_read(status);
    check(!status[STATUS_BIST], "BIST entered while the block is enabled");
    struct_on = 1'b0;

    // disable during a stream with BIST requested and reads commanded
    disabled = 1'b0;
    fork
      begin
        stream_pairs(4, 0, 160);
      end
      begin
        core_wait(100);
        reg_write(ADDR_CTRL, 32'h0, RESULT_OKAY, "disable with BIST requested");
        seq_enabled = 1'b0;
        disabled    = 1'b1;
      end
      begin
        core_align();
        for (int cycle = 0; cycle < 400; cycle++) begin
          bist_command(6, 1'b0, 1'b1, 1'b0, 1'b1, 500, 2'b00, 2'b00);
          core_tick();
          if (disabled && core_edge - last_valid_edge >= 2) begin
            bist_zero_required = 1'b0;
          end
          if (bist_dout != 64'h0 && !nonzero_seen) begin
            nonzero_seen  = 1'b1;
            first_nonzero = $realtime;
            active_edge   = core_edge;
          end

          // the first three active cycles may show an earlier capture
          if (nonzero_seen && core_edge >= active_edge + 3) begin
            check(bist_dout == 64'hFFFF_FFFF_FFFF_FFFF,
                  $sformatf("bist_dout 0x%016h while reading an all-ones word", bist_dout));
          end
        end
        bist_command(0, 1'b0, 1'b0, 1'b0, 1'b0, 0, 2'b00, 2'b00);
      end
    join
    check(nonzero_seen, "BIST never entered after the disable");
    check(!nonzero_seen || first_nonzero > last_valid_time + 3.0 * period_ns,
          $sformatf("BIST read data at %0.1f ns while pairs left until %0.1f ns", first_nonzero, last_valid_time));
    if (nonzero_seen) begin
      note($sformatf("bist: first BIST read data %0d cycles after the last output pair",
                     int'((first_nonzero - last_valid_time) / period_ns)));
    end
    bist_zero_required = 1'b0;
    status_poll(STATUS_BIST, 1'b1, "BIST after drain");

    // CTRL is refused while BIST is active and the block stays disabled
    reg_write(ADDR_CTRL, 32'h1, RESULT_ERROR, "CTRL enable during BIST");
    reg_read(ADDR_CTRL, 32'h0, "CTRL after a refused enable");
    reg_write(ADDR_CTRL, 32'h0, RESULT_ERROR, "CTRL disable during BIST");
    reg_write(ADDR_THR_MEDIUM, 32'h0000_0777, RESULT_OKAY, "threshold write during BIST");
    reg_read(ADDR_THR_MEDIUM, 32'h0000_0777, "threshold during BIST");
    status_read(status);
    check(status[STATUS_BIST], $sformatf("STATUS 0x%08h shows no BIST while BIST is active", status));
    check(!status[STATUS_IDLE],
          $sformatf("STATUS 0x%08h: idle bit set during BIST, which idle excludes", status));
    bist_read(6, 1'b0, 500);
    bist_flush();
    bist_leave("after refused CTRL");
    reg_read(ADDR_CTRL, 32'h0, "CTRL after BIST");
    struct_start();
    stream_pairs(5, 0, 64);
    core_wait(LATENCY + 8);
    struct_on = 1'b0;
    reg_write(ADDR_THR_MEDIUM, THR_MEDIUM_RESET, RESULT_OKAY, "threshold restore");
  endtask

  // bist_en raised at every core cycle around a CTRL enable write
  task automatic bist_enable_race();
    int          result;
    int          entered;
    int          enabled;
    logic [31:0] status;
    logic [31:0] control;

    entered = 0;
    enabled = 0;
    for (int offset = -6; offset <= 22; offset++) begin
      core_align();
      fork
        begin
          if (offset < 0) begin
            core_wait(-offset);
          end
          ahb_write(ADDR_CTRL, 32'h1, result);
        end
        begin
          if (offset > 0) begin
            core_wait(offset);
          end
          core_align();
          bist_zero_required = 1'b0;
          bist_en = 1'b1;
        end
      join
      core_wait(12);
      status_read(status);
      reg_read_value(ADDR_CTRL, control, "CTRL after the race");
      if (result == RESULT_OKAY) begin
        enabled = enabled + 1;
        check(control == 32'h1 && !status[STATUS_BIST],
              $sformatf("offset %0d: enable answered OKAY but CTRL 0x%0h, STATUS 0x%0h", offset, control, status));
      end else begin
        entered = entered + 1;
        check(result == RESULT_ERROR, $sformatf("offset %0d: enable answered %s", offset, result_name(result)));
        check(control == 32'h0 && status[STATUS_BIST],
              $sformatf("offset %0d: enable refused but CTRL 0x%0h, STATUS 0x%0h", offset, control, status));
      end
      core_align();
      bist_en = 1'b0;
      core_wait(6);
      status_poll(STATUS_BIST, 1'b0, "leave after the race");
      if (control[0]) begin
        reg_write(ADDR_CTRL, 32'h0, RESULT_OKAY, "disable after the race");
      end
      core_wait(4);
      bist_zero_required = 1'b1;
    end
    check(entered > 0 && enabled > 0,
          $sformatf("the race sweep saw %0d entries and %0d enables; it must see both", entered, enabled));
    note($sformatf("bist race: BIST entered %0d times, block enabled %0d times", entered, enabled));
    seq_enabled = 1'b0;
  endtask

  task automatic run_bist();
    bist_enter("bist patterns");
    bist_patterns();
    bist_leave("bist patterns");
    core_wait(8);
    bist_busy_entry();
    bist_enable_race();
    run_complete = 1'b1;
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  // measures the data phase of an undisturbed core-register write and read
  task automatic handshake_lengths(output int write_cycles, output int read_cycles);
    reg_write(ADDR_THR_WHOLE, THR_WHOLE_RESET, RESULT_OKAY, "undisturbed write");
    write_cycles = int'(last_end - last_start);
    reg_read(ADDR_THR_WHOLE, THR_WHOLE_RESET, "undisturbed read");
    read_cycles = int'(last_end - last_start);
    note($sformatf("handshake: write data phase %0d hclk cycles, read %0d", write_cycles, read_cycles));
  endtask

  task automatic core_reset_traffic();
    // non-default settings before the reset
    reg_write(ADDR_THR_SHORT, 32'h0000_2345, RESULT_OKAY, "setting");
    reg_write(ADDR_THR_MEDIUM, 32'h0000_1357, RESULT_OKAY, "setting");
    reg_write(ADDR_THR_WHOLE, 32'h0000_0ACE, RESULT_OKAY, "setting");
    reg_write(ADDR_THR_OLDER, 32'h0000_FFFF, RESULT_OKAY, "setting");
    reg_write(ADDR_NBR_THR, 32'h0000_000B, RESULT_OKAY, "setting");
    reg_write(ADDR_LOG + 12'd4, 32'h0000_0200, RESULT_OKAY, "setting");
    reg_write(ADDR_LOG + 12'd252, 32'h0000_0001, RESULT_OKAY, "setting");
    reg_write(ADDR_CX + 12'd4, 32'h0000_1000, RESULT_OKAY, "setting");
    reg_write(ADDR_CX + 12'd56, 32'h0000_0001, RESULT_OKAY, "setting");
    reg_write(ADDR_COMMIT, 32'h1, RESULT_OKAY, "setting");
    enable_block("core reset traffic");
    struct_start();
    core_align();
    drive_pixels(1'b1, 1'b1, 1'b0, 8'h00);
    core_tick();
    stream_pairs(0, 0, PAIRS);
    stream_pairs(1, 0, 700);

    // core reset alone in mid-traffic; the stream goes on
    fork
      begin
        stream_pairs(1, 700, 400);
      end
      begin
        reg_read(ADDR_SEQ_ERRORS, 32'h1, "SEQ_ERRORS before the core reset");
        reg_read(ADDR_SUBFRAMES, 32'h1, "SUBFRAMES before the core reset");
        reg_read(ADDR_LOG + 12'd4, 32'h0000_0200, "LOG[1] before the core reset");
        core_wait(20);
        core_reset_assert();
        #(0.5);
        check(!pix_out_valid && pix_out_data == 20'h0, "outputs not cleared at once by rst_core_n");
        hclk_tick();
        hclk_tick();
        hclk_tick();
        hclk_tick();
        reg_read(ADDR_ID, ID_VALUE, "ID during core reset");
        reg_read(ADDR_HSTATUS, 32'h1, "HSTATUS during core reset");
        reg_read_error(ADDR_THR_SHORT, "core register read during core reset");
        reg_write(ADDR_THR_SHORT, 32'h0000_0BAD, RESULT_ERROR, "core register write during core reset");
        reg_read_error(ADDR_LOG, "table read during core reset");
        core_wait(10);
        rst_core_n = 1'b1;
      end
    join
    drive_idle();
    core_wait(LATENCY + 8);
    hstatus_poll(1'b0, "core reset release");
    check_reset_values("after a core reset in mid-traffic", 1'b0);
  endtask

  int          cut_okay    = 0;
  int          cut_error   = 0;
  int          cut_waiting = 0;
  longint      cut_slowest = 0;

  // a write or read cut by a core reset at each hclk cycle of its handshake
  task automatic core_reset_cut(input int cycle, input int kind);
    int          result;
    logic [31:0] data;
    logic [11:0] address;
    longint      bound;
    longint      fall;
    real         delay;

    if (kind == 2) begin
      reg_write(ADDR_THR_SHORT, 32'h0000_2468, RESULT_OKAY, "value before a cut read");
    end
    address = kind == 0 ? ADDR_CTRL : ADDR_THR_SHORT;
    delay   = 3.0 + 2.3 * real'(cycle % 7);
    hclk_align();
    fork
      begin
        if (kind == 2) begin
          ahb_read(address, data, result);
        end else begin
          ahb_write(address, kind == 0 ? 32'h1 : 32'h0000_1357, result);
        end
      end
      begin
        repeat (cycle) begin
          @(posedge hclk);
        end
        #(delay);
        fall = hclk_edge;
        core_reset_pulse(core_reset_ns);
      end
    join
    bound = last_answer - fall;
    check(result == RESULT_OKAY || result == RESULT_ERROR,
          $sformatf("cut at cycle %0d: transfer %s", cycle, result_name(result)));
    if (last_end > fall + 1) begin
      check(bound <= 4, $sformatf("cut at cycle %0d: answered %0d hclk cycles after rst_core_n fell", cycle, bound));
      cut_waiting = cut_waiting + 1;
      if (bound > cut_slowest) begin
        cut_slowest = bound;
      end
    end
    if (result == RESULT_OKAY) begin
      cut_okay = cut_okay + 1;
    end else begin
      cut_error = cut_error + 1;
    end
    if (kind == 2 && result == RESULT_OKAY) begin
      check(data == 32'h2468, $sformatf("cut read at cycle %0d returned 0x%08h, not the value before the reset",
                                        cycle, data));
    end
    hstatus_poll(1'b0, "after a cut transfer");

    // nothing from before the reset survives it
    reg_read(ADDR_CTRL, 32'h0, $sformatf("CTRL after a core reset at cycle %0d of a %s", cycle,
                                         kind == 2 ? "read" : "write"));
    reg_read(ADDR_THR_SHORT, THR_SHORT_RESET, $sformatf("THR_SHORT after a core reset at cycle %0d", cycle));
    reg_read(ADDR_COMMIT, 32'h0, "COMMIT after a cut transfer");
    if (kind == 0) begin
      struct_start();
      stream_pairs(2, 0, 8);
      core_wait(LATENCY + 4);
      struct_on = 1'b0;
    end
  endtask

  // an access in the first hclk cycle after rst_core_n rises
  task automatic core_reset_first_access(input int kind);
    int          result;
    logic [31:0] data;

    hclk_align();
    #(5.0 + 3.7 * kind);
    core_reset_pulse(core_reset_ns);
    if (kind == 0) begin
      ahb_write(ADDR_THR_MEDIUM, 32'h0000_0F0F, result);
      check(result == RESULT_OKAY || result == RESULT_ERROR, "first access after core reset not answered");
      hstatus_poll(1'b0, "first access");
      reg_read(ADDR_THR_MEDIUM, result == RESULT_OKAY ? 32'h0F0F : THR_MEDIUM_RESET,
               $sformatf("THR_MEDIUM after a write answered %s in the first cycle after core reset",
                         result_name(result)));
    end else if (kind == 1) begin
      ahb_read(ADDR_THR_MEDIUM, data, result);
      check(result == RESULT_ERROR || (result == RESULT_OKAY && data == THR_MEDIUM_RESET),
            $sformatf("read in the first cycle after core reset: %s 0x%08h", result_name(result), data));
      hstatus_poll(1'b0, "first access");
    end else begin
      ahb_read(ADDR_ID, data, result);
      check(result == RESULT_OKAY && data == ID_VALUE, "ID read in the first cycle after core reset");
      hstatus_poll(1'b0, "first access");
      reg_write(ADDR_THR_MEDIUM, 32'h0000_00F0, RESULT_OKAY, "write once the core is out of reset");
      reg_read(ADDR_THR_MEDIUM, 32'h0000_00F0, "write once the core is out of reset");
    end
  endtask

  task automatic core_reset_bist();
    bist_enter("BIST before core reset");
    bist_write(2, 1'b0, 5, 2'b11, 2'b11);
    bist_flush();
    core_align();
    bist_en = 1'b0;
    core_reset_pulse(core_reset_ns);
    core_wait(6);
    bist_zero_required = 1'b1;
    hstatus_poll(1'b0, "core reset during BIST");
    status_poll(STATUS_BIST, 1'b0, "core reset during BIST");
    enable_block("after core reset during BIST");
    struct_start();
    stream_pairs(3, 0, 40);
    core_wait(LATENCY + 4);
    struct_on = 1'b0;
    disable_block("after core reset during BIST");
  endtask

  // BIST held requested with a read command across the release of rst_core_n.
  // Counted from the last edge before the release, the synchronizer releases
  // the core at edge 2, the input register takes bist_en at 3, and Entry 1 and
  // Entry 2 follow at 4 and 5. From Active at 6, bist_dout shows the word read
  // last until the read commanded in Active returns three edges later.
  task automatic core_reset_bist_release(input real phase_ns);
    int          cycles;
    int          first_data;
    longint      release_edge;
    logic [63:0] earlier;
    logic [63:0] expected;
    logic [63:0] due;

    bist_enter("BIST before a timed release");
    bist_write(5, 1'b0, 77, 2'b11, 2'b11);
    bist_write(5, 1'b0, 78, 2'b01, 2'b11);
    bist_read(5, 1'b0, 78);
    bist_flush();
    bist_leave("BIST before a timed release");
    earlier  = bist_memory[5][78];
    expected = bist_memory[5][77];

    core_align();
    bist_zero_required = 1'b0;
    bist_en            = 1'b1;
    bist_command(5, 1'b0, 1'b1, 1'b0, 1'b1, 77, 2'b00, 2'b00);
    core_reset_assert();
    cycles = int'($ceil(core_reset_ns / period_ns)) + 1;
    core_wait(cycles);
    #(phase_ns);
    release_edge = core_edge;
    rst_core_n   = 1'b1;

    first_data = 0;
    for (int cycle = 1; cycle <= RELEASE_ACTIVE + 7; cycle++) begin
      core_tick();
      check(core_edge == release_edge + cycle, "clk_core edge count lost across the release");
      if (bist_dout != 64'h0 && first_data == 0) begin
        first_data = cycle;
      end
      if (cycle < RELEASE_ACTIVE) begin
        due = 64'h0;
      end else if (cycle < RELEASE_ACTIVE + 3) begin
        due = earlier;
      end else begin
        due = expected;
      end
      check(bist_dout == due,
            $sformatf("release %0.2f ns after an edge: bist_dout 0x%016h at edge %0d after it, expected 0x%016h",
                      1.0 + phase_ns, bist_dout, cycle, due));
    end
    note($sformatf("core reset release %0.2f ns after an edge: bist_dout first nonzero at edge %0d after it",
                   1.0 + phase_ns, first_data));

    bist_command(0, 1'b0, 1'b0, 1'b0, 1'b0, 0, 2'b00, 2'b00);
    bist_en = 1'b0;
    core_wait(6);
    bist_zero_required = 1'b1;
    hstatus_poll(1'b0, "timed release with BIST");
    status_poll(STATUS_BIST, 1'b0, "timed release with BIST");
    core_align();
  endtask

  task automatic run_core_reset();
    int write_cycles;
    int read_cycles;

    core_reset_traffic();
    handshake_lengths(write_cycles, read_cycles);
    for (int cycle = 0; cycle <= write_cycles + 1; cycle++) begin
      core_reset_cut(cycle, 0);
      core_reset_cut(cycle, 1);
    end
    for (int cycle = 0; cycle <= read_cycles + 1; cycle++) begin
      core_reset_cut(cycle, 2);
    end
    note($sformatf("core reset cuts: %0d OKAY, %0d ERROR, %0d waiting at the reset, answered within %0d cycles of it",
                   cut_okay, cut_error, cut_waiting, cut_slowest));
    check(cut_error > 0 && cut_waiting > 0, "no cut transfer was waiting when the core reset fell");
    for (int kind = 0; kind < 3; kind++) begin
      core_reset_first_access(kind);
    end
    core_reset_bist();
    core_reset_bist_release(0.0);
    core_reset_bist_release(0.45 * period_ns);
    core_reset_bist_release(period_ns - 2.5);
    run_complete = 1'b1;
  endtask

  // ==========================================================================
  // Run: fabric_reset
  // ==========================================================================

  task automatic fabric_settings();
    reg_write(ADDR_THR_SHORT, 32'h0000_1B58, RESULT_OKAY, "setting");
    reg_write(ADDR_THR_MEDIUM, 32'h0000_1200, RESULT_OKAY, "setting");
    reg_write(ADDR_THR_WHOLE, 32'h0000_0FA0, RESULT_OKAY, "setting");
    reg_write(ADDR_NBR_THR, 32'h0000_0009, RESULT_OKAY, "setting");
    reg_write(ADDR_COMMIT, 32'h1, RESULT_OKAY, "setting");
    enable_block("fabric reset traffic");
  endtask

  task automatic fabric_settings_kept(input string what);
    reg_read(ADDR_THR_SHORT, 32'h0000_1B58, what);
    reg_read(ADDR_NBR_THR, 32'h0000_0009, what);
    reg_read(ADDR_CTRL, 32'h1, what);
  endtask

  // the same two subframes, first undisturbed, then with fabric resets
  task automatic fabric_reset_traffic();
    int          result;
    logic [31:0] data;

    for (int pass = 1; pass <= 2; pass++) begin
      core_align();
      core_reset_pulse(core_reset_ns);
      hstatus_poll(1'b0, "fabric traffic");
      fabric_settings();
      struct_start();
      core_align();
      record_base = core_edge + 1;
      record_mode = pass;
      fork
        begin
          stream_pairs(0, 0, PAIRS);
          stream_pairs(1, 0, PAIRS);
          core_wait(LATENCY + 20);
        end
        begin
          if (pass == 2) begin
            core_wait(700);
            for (int pulse = 0; pulse < 4; pulse++) begin
              hclk_align();
              fork
                begin
                  ahb_read(pulse % 2 == 0 ? ADDR_THR_SHORT : ADDR_ID, data, result);
                end
                begin
                  repeat (pulse) begin
                    hclk_tick();
                  end
                  fabric_reset_pulse(pulse == 3 ? 12 : 2);
                end
              join
              reg_read(ADDR_ID, ID_VALUE, "ID after a fabric reset in mid-traffic");
              reg_read(ADDR_HSTATUS, 32'h0, "HSTATUS after a fabric reset in mid-traffic");
              fabric_settings_kept("settings kept by a fabric reset");
              status_read(data);
              check(!data[STATUS_IDLE], "STATUS idle during traffic after a fabric reset");
              core_wait(900);
            end
          end
        end
      join
      record_mode = 0;
      struct_on   = 1'b0;
    end
    check(record_checked > 2 * PAIRS, "fabric reset traffic compared too few cycles");
    fabric_settings_kept("settings after fabric resets");
  endtask

  // a write or read cut by a fabric reset at each hclk cycle of its handshake
  task automatic fabric_reset_cut(input int cycle, input int kind, output bit completed);
    int          result;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;

    old_value = 32'h0000_0100 + 32'(cycle);
    new_value = 32'h0000_A000 + 32'(cycle);
    completed = 1'b0;
    reg_write(ADDR_THR_WHOLE, old_value, RESULT_OKAY, "value before a cut");
    reg_write(ADDR_THR_SHORT, 32'h0000_5A5A, RESULT_OKAY, "value before a cut");
    reg_write(ADDR_NBR_THR, 32'(cycle % 16), RESULT_OKAY, "value before a cut");
    hclk_align();
    fork
      begin
        if (kind == 0) begin
          ahb_write(ADDR_THR_WHOLE, new_value, result);
        end else begin
          ahb_read(ADDR_THR_SHORT, data, result);
        end
      end
      begin
        repeat (cycle) begin
          hclk_tick();
        end
        fabric_reset_pulse(2);
      end
    join

    // first or second cycle after hresetn rises
    if (cycle % 2 == 1) begin
      hclk_tick();
    end
    if (kind == 0) begin
      reg_write(ADDR_THR_MEDIUM, 32'h0000_3000 + 32'(cycle), RESULT_OKAY,
                $sformatf("write in hclk cycle %0d after hresetn rises", 1 + cycle % 2));
      reg_read(ADDR_THR_MEDIUM, 32'h0000_3000 + 32'(cycle),
               $sformatf("write in hclk cycle %0d after hresetn rises", 1 + cycle % 2));
      reg_read_value(ADDR_THR_WHOLE, data, "cut write");
      check(data == old_value || data == new_value,
            $sformatf("write cut at cycle %0d left THR_WHOLE 0x%08h, neither 0x%08h nor 0x%08h", cycle, data,
                      old_value, new_value));
      completed = data == new_value;
      check(!(result == RESULT_OKAY && data != new_value),
            $sformatf("write cut at cycle %0d answered OKAY but did not take effect", cycle));
    end else begin
      check(result != RESULT_OKAY || data == 32'h5A5A,
            $sformatf("read cut at cycle %0d answered OKAY with 0x%08h", cycle, data));
      reg_read(ADDR_NBR_THR, 32'(cycle % 16),
               $sformatf("read in hclk cycle %0d after hresetn rises, following a cut read", 1 + cycle % 2));
      reg_read(ADDR_THR_SHORT, 32'h0000_5A5A, "read after a cut read");
    end
  endtask

  // both resets together from a random point of traffic
  task automatic both_resets(input int trial);
    int          result;
    logic [31:0] data;
    int          pairs;
    real         skew;
    real         extra;

    pairs = 100 + int'($urandom_range(500));
    skew  = real'($urandom_range(600)) / 10.0;
    extra = real'($urandom_range(400)) / 10.0;
    enable_block("both resets");
    reg_write(ADDR_THR_OLDER, 32'h0000_0123, RESULT_OKAY, "setting before both resets");
    struct_start();
    fork
      begin
        stream_pairs(trial, 0, pairs + 200);
      end
      begin
        core_wait(pairs);
        fork
          begin
            for (int access = 0; access < 3; access++) begin
              ahb_read(access % 2 == 0 ? ADDR_STATUS : ADDR_THR_OLDER, data, result);
            end
          end
          begin
            #(real'($urandom_range(300)) / 10.0);
            if (trial % 2 == 0) begin
              core_reset_assert();
              #(skew);
              fabric_reset_pulse(2 + int'($urandom_range(2)));
              #(core_reset_ns + extra);
            end else begin

              // both resets at their minimum lengths
              fork
                fabric_reset_pulse(2);
                begin
                  #(skew);
                  core_reset_assert();
                  #(core_reset_ns);
                end
              join
            end
            rst_core_n = 1'b1;
          end
        join
      end
    join
    drive_idle();
    ahb_read(ADDR_ID, data, result);
    check(result == RESULT_OKAY && data == ID_VALUE, "ID after both resets");
    hstatus_poll(1'b0, "both resets");
    check_reset_values($sformatf("after both resets, trial %0d", trial), 1'b0);
    reg_read(ADDR_THR_OLDER, THR_OLDER_RESET, "THR_OLDER after both resets");
    enable_block("after both resets");
    struct_start();
    stream_pairs(trial + 1, 0, 70);
    core_wait(LATENCY + 4);
    struct_on = 1'b0;
    disable_block("after both resets");
  endtask

  task automatic run_fabric_reset();
    int write_cycles;
    int read_cycles;
    int completed_writes;
    int lost_writes;
    bit completed;

    fabric_reset_traffic();
    disable_block("fabric reset cuts");
    handshake_lengths(write_cycles, read_cycles);
    completed_writes = 0;
    lost_writes      = 0;
    for (int cycle = 0; cycle <= write_cycles + 1; cycle++) begin
      fabric_reset_cut(cycle, 0, completed);
      if (completed) begin
        completed_writes = completed_writes + 1;
      end else begin
        lost_writes = lost_writes + 1;
      end
    end
    check(completed_writes > 0 && lost_writes > 0,
          $sformatf("fabric reset sweep: %0d writes completed, %0d never executed; both must occur",
                    completed_writes, lost_writes));
    note($sformatf("fabric reset cuts: %0d writes completed in the core, %0d never executed", completed_writes,
                   lost_writes));
    for (int cycle = 0; cycle <= read_cycles + 1; cycle++) begin
      fabric_reset_cut(cycle, 1, completed);
    end
    for (int trial = 0; trial < 4; trial++) begin
      both_resets(trial);
    end
    run_complete = 1'b1;
  endtask

  // ==========================================================================
  // Run: edges
  // ==========================================================================

  task automatic edges_saturation();
    logic [31:0] data;

    // one sequence error a cycle in WAIT until the counter saturates
    enable_block("saturation");
    reg_write(ADDR_SEQ_ERRORS, 32'h0, RESULT_OKAY, "SEQ_ERRORS clear");
    core_align();
    for (int cycle = 0; cycle < 65535 + 40; cycle++) begin
      drive_pixels(1'b1, 1'b1, 1'b0, 8'(cycle));
      core_tick();
    end
    drive_idle();
    core_wait(4);
    reg_read(ADDR_SEQ_ERRORS, 32'h0000_FFFF, "SEQ_ERRORS saturates at 65,535");
    stream_pairs(0, 0, 3);
    core_wait(2);
    reg_read(ADDR_SEQ_ERRORS, 32'h0000_FFFF, "SEQ_ERRORS stays saturated");
    reg_write(ADDR_SEQ_ERRORS, 32'h0, RESULT_OKAY, "SEQ_ERRORS clear");
    reg_read(ADDR_SEQ_ERRORS, 32'h0, "SEQ_ERRORS cleared after saturation");
    stream_pairs(0, 0, 3);
    core_wait(2);
    reg_read(ADDR_SEQ_ERRORS, 32'h1, "SEQ_ERRORS counts again after a clear");
    status_read(data);
    check(data[STATUS_RESTART], "restart flag clear after saturated errors");
    disable_block("saturation");
  endtask

  // two subframes with a gap in DONE, then the DONE state's error transitions
  task automatic edges_done_state();
    logic [31:0] data;

    enable_block("DONE state");
    reg_write(ADDR_SUBFRAMES, 32'h0, RESULT_OKAY, "SUBFRAMES clear");
    reg_write(ADDR_SEQ_ERRORS, 32'h0, RESULT_OKAY, "SEQ_ERRORS clear");
    struct_start();
    seq_errors    = 0;
    seq_subframes = 0;
    stream_pairs(0, 0, PAIRS);
    core_wait(30);
    stream_pairs(1, 0, PAIRS);
    core_wait(LATENCY + 8);
    reg_read(ADDR_SUBFRAMES, 32'd2, "SUBFRAMES after two subframes");
    reg_read(ADDR_SEQ_ERRORS, 32'd0, "SEQ_ERRORS after clean subframes and gaps");
    status_read(data);
    check(!data[STATUS_RESTART], "restart flag set after clean subframes");

    // a stray pair after DONE, then sof without sol in WAIT
    core_align();
    drive_pixels(1'b1, 1'b0, 1'b0, 8'h12);
    core_tick();
    drive_pixels(1'b1, 1'b1, 1'b0, 8'h34);
    core_tick();
    drive_idle();
    core_wait(LATENCY + 4);
    reg_read(ADDR_SEQ_ERRORS, 32'd2, "SEQ_ERRORS after a stray pair after DONE");
    status_read(data);
    check(data[STATUS_RESTART], "restart flag clear after a stray pair after DONE");
    check(seq_errors == 2 && seq_subframes == 2, "sequencer expectation out of step");
    struct_on = 1'b0;
    disable_block("DONE state");
  endtask

  task automatic run_edges();
    edges_saturation();
    edges_done_state();
    run_complete = 1'b1;
  endtask

  // ==========================================================================
  // Run: long
  // ==========================================================================

  // the relations that every stored state obeys (Chowan-DNR specification, 3.1 and 4.4)
  function automatic string state_fault(input logic [31:0] state);
    int total;
    int length;
    int partial4;
    int partial16;
    int length4;
    int length16;

    total     = int'(state[9:0]);
    length    = int'(state[15:10]) + 1;
    partial4  = int'(state[21:16]);
    partial16 = int'(state[29:22]);
    length4   = int'(state[11:10]) + 1;
    length16  = int'(state[13:10]) + 1;
    if (state[31:30] != 2'b00) begin
      return "reserved bits set";
    end
    if (total > 15 * length || partial4 > 15 * length4 || partial16 > 15 * length16) begin
      return "invalid word";
    end
    if (partial4 > partial16 || partial16 > total) begin
      return "partial sums not nested";
    end
    if (partial16 - partial4 > 15 * (length16 - length4) || total - partial16 > 15 * (length - length16)) begin
      return "partial sums too far apart";
    end
    if (length16 == length && partial16 != total) begin
      return "P16 differs from S where n16 = L";
    end
    if (length4 == length16 && partial4 != partial16) begin
      return "P4 differs from P16 where n4 = n16";
    end
    return "";
  endfunction

  // reads every bank word through BIST once the block is disabled and drained
  task automatic state_audit(input string what);
    logic [31:0] state;
    string       fault;
    int          pair_index;
    int          faults;
    int          nonzero;

    disable_block(what);
    core_wait(LATENCY + 8);
    bist_enter(what);
    faults  = 0;
    nonzero = 0;
    for (int step = 0; step < PAIRS + 3; step++) begin
      if (step < PAIRS) begin
        bist_command(step % 8, 1'b0, 1'b1, 1'b0, 1'b1, step / 8, 2'b00, 2'b00);
      end else begin
        bist_command(0, 1'b0, 1'b0, 1'b0, 1'b0, 0, 2'b00, 2'b00);
      end
      core_tick();

      // the read commanded three edges earlier
      if (step >= 3) begin
        pair_index = step - 3;
        for (int lane = 0; lane < 2; lane++) begin
          state = bist_dout[32 * lane +: 32];
          fault = state_fault(state);
          check(fault == "", fault == "" ? "" :
                $sformatf("%s: pair %0d lane %0d state 0x%08h: %s (S %0d, L %0d, P4 %0d, P16 %0d)", what,
                          pair_index, lane, state, fault, state[9:0], int'(state[15:10]) + 1, state[21:16],
                          state[29:22]));
          faults  = faults + int'(fault != "");
          nonzero = nonzero + int'(state != 32'h0);
        end
      end
    end
    bist_flush();
    bist_leave(what);
    note($sformatf("%s: %0d states read through BIST, %0d nonzero, %0d break a relation", what, 2 * PAIRS,
                   nonzero, faults));
    check(nonzero >= PAIRS, $sformatf("%s: only %0d of %0d states read are nonzero", what, nonzero, 2 * PAIRS));
  endtask

  task automatic run_long();
    run_case("long", 1'b0, 1'b0);
    if (run_complete) begin
      state_audit("state audit after long");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real limit_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 1.0 || period_ns > 100.0) begin
      $display("FAIL  period_ns %f out of range", period_ns);
      period_ns = 8.695;
      error_count = error_count + 1;
    end
    core_reset_ns = CORE_RESET_HCLK > 3.0 * period_ns ? CORE_RESET_HCLK : 3.0 * period_ns;
    void'($urandom(seed));
    $display("TEST %s seed %0d period_ns %0.3f", test_name, seed, period_ns);

    // watchdog at about twice each run's length
    case (test_name)
      "workload":     limit_us = 400.0;
      "window":       limit_us = 200.0;
      "markers":      limit_us = 400.0;
      "gaps":         limit_us = 1100.0;
      "thresholds":   limit_us = 550.0;
      "commit":       limit_us = 200.0;
      "registers":    limit_us = 400.0;
      "bist":         limit_us = 120.0;
      "core_reset":   limit_us = 180.0;
      "fabric_reset": limit_us = 450.0;
      "edges":        limit_us = 1500.0;
      "long":         limit_us = 5000.0;
      default:        limit_us = 50.0;
    endcase
    if (period_ns > 8.695) begin
      limit_us = limit_us * period_ns / 8.695;
    end
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog expired after %0.0f us", limit_us));
        finish_run();
      end
    join_none

    clear_bench_state();
    start_clocks();
    power_on_reset();

    case (test_name)
      "workload":     run_workload();
      "window":       run_case("window", 1'b0, 1'b0);
      "markers":      run_case("markers", 1'b0, 1'b0);
      "gaps":         run_case("gaps", 1'b0, 1'b0);
      "thresholds":   run_case("thresholds", 1'b0, 1'b0);
      "commit":       run_case("commit", 1'b1, 1'b0);
      "registers":    run_registers();
      "bist":         run_bist();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "edges":        run_edges();
      "long":         run_long();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    core_wait(8);
    finish_run();
  end

endmodule

// ----------------------------------------------------------------------------
// dnr_cfg.sv: core-domain registers, tables and handshake
// ----------------------------------------------------------------------------

module dnr_cfg
  import dnr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fabric request and holding registers
  input  logic         req_async,
  input  logic [9:0]   hold_addr,
  input  logic         hold_write,
  input  logic [31:0]  hold_wdata,

  // held response
  output logic         ack,
  output logic [31:0]  resp_rdata,
  output logic         resp_error,

  // settings and tables
  output logic         enable,
  output logic         commit_pending,
  output logic [63:0]  pending_thr,
  output logic [3:0]   pending_nbr_thr,
  output logic [639:0] log_table,
  output logic [239:0] cx_table,
  output logic         ctrl_write,
  output logic         idle,

  // events and status
  input  logic         seq_error,
  input  logic         seq_done,
  input  logic         restart_flag,
  input  logic         bist_active,
  input  logic         switch_done,

  // pipeline occupancy
  input  logic         busy_seq,
  input  logic         busy_wss,
  input  logic         busy_lane0,
  input  logic         busy_lane1,
  input  logic         busy_nbr,
  input  logic         busy_ans
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  // word addresses, byte address divided by four
  localparam logic [9:0] ADDR_CTRL       = 10'h040;
  localparam logic [9:0] ADDR_COMMIT     = 10'h041;
  localparam logic [9:0] ADDR_STATUS     = 10'h042;
  localparam logic [9:0] ADDR_SEQ_ERRORS = 10'h043;
  localparam logic [9:0] ADDR_SUBFRAMES  = 10'h044;
  localparam logic [9:0] ADDR_THR_SHORT  = 10'h048;
  localparam logic [9:0] ADDR_THR_MEDIUM = 10'h049;
  localparam logic [9:0] ADDR_THR_WHOLE  = 10'h04A;
  localparam logic [9:0] ADDR_THR_OLDER  = 10'h04B;
  localparam logic [9:0] ADDR_NBR_THR    = 10'h04C;
  localparam logic [3:0] PAGE_LOG        = 4'b0010;
  localparam logic [5:0] PAGE_CX         = 6'b001100;

  localparam logic [63:0] THRESHOLD_RESET = {THR_OLDER_RESET, THR_WHOLE_RESET, THR_MEDIUM_RESET, THR_SHORT_RESET};

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic req_sync;
  logic execute;

  dnr_sync2 u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req_sync)
  );

  assign execute = req_sync & ~ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic       select_ctrl;
  logic       select_commit;
  logic       select_seq_errors;
  logic       select_subframes;
  logic       select_nbr_thr;
  logic [3:0] select_threshold;
  logic       select_log;
  logic       select_cx;
  logic       refused;
  logic       write;
  logic       access_error;
  logic       commit;
  logic       seq_errors_clear;
  logic       subframes_clear;
  logic       log_write;
  logic       cx_write;

  assign select_ctrl         = hold_addr == ADDR_CTRL;
  assign select_commit       = hold_addr == ADDR_COMMIT;
  assign select_seq_errors   = hold_addr == ADDR_SEQ_ERRORS;
  assign select_subframes    = hold_addr == ADDR_SUBFRAMES;
  assign select_nbr_thr      = hold_addr == ADDR_NBR_THR;
  assign select_threshold[0] = hold_addr == ADDR_THR_SHORT;
  assign select_threshold[1] = hold_addr == ADDR_THR_MEDIUM;
  assign select_threshold[2] = hold_addr == ADDR_THR_WHOLE;
  assign select_threshold[3] = hold_addr == ADDR_THR_OLDER;
  assign select_log          = hold_addr[9:6] == PAGE_LOG;
  assign select_cx           = hold_addr[9:4] == PAGE_CX;

  // write refusal rules
  assign refused = (select_ctrl & bist_active)
                 | (select_commit & hold_wdata[0] & commit_pending)
                 | ((select_log | select_cx) & ~idle);

  assign write            = execute & hold_write & ~refused;
  assign access_error     = hold_write & refused;
  assign ctrl_write       = write & select_ctrl;
  assign commit           = write & select_commit & hold_wdata[0];
  assign seq_errors_clear = write & select_seq_errors;
  assign subframes_clear  = write & select_subframes;
  assign log_write        = write & select_log;
  assign cx_write         = write & select_cx;

  // ==========================================================================
  // Control and status
  // ==========================================================================

  assign idle = ~(enable | bist_active | busy_seq | busy_wss | busy_lane0 | busy_lane1 | busy_nbr | busy_ans);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (ctrl_write) begin
      enable <= hold_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit | (commit_pending & ~switch_done);
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [15:0] seq_errors;
  logic [15:0] subframes;
  logic        seq_errors_clk;
  logic        subframes_clk;

  dnr_clock_gate u_gate_seq_errors (
    .clk         (clk),
    .enable      (seq_errors_clear | (seq_error & ~&seq_errors)),
    .test_enable (scan_en),
    .gated_clk   (seq_errors_clk)
  );

  // a counter write wins over an event of the same cycle
  always_ff @(posedge seq_errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_errors <= '0;
    end else begin
      seq_errors <= seq_errors_clear ? 16'd0 : seq_errors + 16'd1;
    end
  end

  dnr_clock_gate u_gate_subframes (
    .clk         (clk),
    .enable      (subframes_clear | seq_done),
    .test_enable (scan_en),
    .gated_clk   (subframes_clk)
  );

  always_ff @(posedge subframes_clk or negedge rst_n) begin
    if (!rst_n) begin
      subframes <= '0;
    end else begin
      subframes <= subframes_clear ? 16'd0 : subframes + 16'd1;
    end
  end

  // ==========================================================================
  // Threshold shadow and pending sets
  // ==========================================================================

  logic [63:0] shadow_thr;
  logic [3:0]  shadow_nbr_thr;
  logic        shadow_nbr_thr_clk;
  logic        pending_clk;

  for (genvar scale = 0; scale < 4; scale++) begin : g_threshold
    logic        threshold_clk;
    logic [15:0] value;

    dnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & select_threshold[scale]),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= THRESHOLD_RESET[16*scale +: 16];
      end else begin
        value <= hold_wdata[15:0];
      end
    end

    assign shadow_thr[16*scale +: 16] = value;
  end

  dnr_clock_gate u_gate_nbr_thr (
    .clk         (clk),
    .enable      (write & select_nbr_thr),
    .test_enable (scan_en),
    .gated_clk   (shadow_nbr_thr_clk)
  );

  always_ff @(posedge shadow_nbr_thr_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_nbr_thr <= NBR_THR_RESET;
    end else begin
      shadow_nbr_thr <= hold_wdata[3:0];
    end
  end

  dnr_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_thr     <= THRESHOLD_RESET;
      pending_nbr_thr <= NBR_THR_RESET;
    end else begin
      pending_thr     <= shadow_thr;
      pending_nbr_thr <= shadow_nbr_thr;
    end
  end

  // ==========================================================================
  // LOG and CX tables
  // ==========================================================================

  logic [9:0]  log_entry [0:63];
  logic [14:0] cx_entry  [0:15];

  for (genvar index = 0; index < 64; index++) begin : g_log
    logic       entry_clk;
    logic [9:0] value;

    dnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (log_write & (hold_addr[5:0] == 6'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= LOG_RESET[index];
      end else begin
        value <= hold_wdata[9:0];
      end
    end

    assign log_entry[index]          = value;
    assign log_table[10*index +: 10] = value;
  end

  for (genvar index = 0; index < 16; index++) begin : g_cx
    logic        entry_clk;
    logic [14:0] value;

    dnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (cx_write & (hold_addr[3:0] == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= CX_RESET[index];
      end else begin
        value <= hold_wdata[14:0];
      end
    end

    assign cx_entry[index]          = value;
    assign cx_table[15*index +: 15] = value;
  end

  // ==========================================================================
  // Read data and held response
  // ==========================================================================

  logic [31:0] table_data;
  logic [31:0] read_data;
  logic [14:0] cx_read;
  logic        response_clk;

  assign cx_read = cx_entry[hold_addr[3:0]];

  always_comb begin
    table_data = '0;
    if (select_log) begin
      table_data = {22'd0, log_entry[hold_addr[5:0]]};
    end else if (select_cx) begin
      table_data = {{17{cx_read[14]}}, cx_read};
    end
  end

  always_comb begin
    case (hold_addr)
      ADDR_CTRL:       read_data = {31'd0, enable};
      ADDR_COMMIT:     read_data = {31'd0, commit_pending};
      ADDR_STATUS:     read_data = {28'd0, commit_pending, bist_active, restart_flag, idle};
      ADDR_SEQ_ERRORS: read_data = {16'd0, seq_errors};
      ADDR_SUBFRAMES:  read_data = {16'd0, subframes};
      ADDR_THR_SHORT:  read_data = {16'd0, shadow_thr[15:0]};
      ADDR_THR_MEDIUM: read_data = {16'd0, shadow_thr[31:16]};
      ADDR_THR_WHOLE:  read_data = {16'd0, shadow_thr[47:32]};
      ADDR_THR_OLDER:  read_data = {16'd0, shadow_thr[63:48]};
      ADDR_NBR_THR:    read_data = {28'd0, shadow_nbr_thr};
      default:         read_data = table_data;
    endcase
  end

  dnr_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // qualified by the acknowledge, so the held response needs no reset
  always_ff @(posedge response_clk) begin
    resp_rdata <= read_data;
    resp_error <= access_error;
  end

endmodule

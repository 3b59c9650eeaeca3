// ----------------------------------------------------------------------------
// chowan_dnr.sv: photon-count denoiser top level
// ----------------------------------------------------------------------------

module chowan_dnr (
  // west edge
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic [7:0]  pix_in_data,

  // east edge
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_sol,
  output logic [19:0] pix_out_data,

  // north edge, AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // north edge, SRAM BIST
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_port,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_din,
  input  logic [1:0]  bist_bm,
  output logic [63:0] bist_dout,

  // south edge, test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_rst_n;
  logic core_reset_async;
  logic fabric_clk;

  dnr_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign core_reset_async = ~core_rst_n;

  dnr_clock_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (fabric_clk)
  );

  // scan chains are stitched by the flow, which drives scan_out from scan_in
  assign scan_out = 8'd0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // settings and tables
  logic         enable;
  logic         commit_pending;
  logic [63:0]  pending_thr;
  logic [3:0]   pending_nbr_thr;
  logic [639:0] log_table;
  logic [239:0] cx_table;
  logic         ctrl_write;
  logic         idle;

  // sequencer
  logic         seq_valid;
  logic [11:0]  seq_index;
  logic         seq_restart;
  logic         seq_switch;
  logic [7:0]   seq_count;
  logic         seq_error;
  logic         seq_done;
  logic         restart_flag;

  // merge register
  logic         rd_valid;
  logic [11:0]  rd_index;
  logic         rd_restart;
  logic         rd_switch;
  logic [7:0]   rd_count;
  logic [63:0]  rd_word;

  // lane results
  logic [1:0]   lane_valid;
  logic [23:0]  lane_index;
  logic [1:0]   lane_switch;
  logic [63:0]  lane_state;

  // neighborhood result
  logic         nbr_valid;
  logic         nbr_sof;
  logic         nbr_sol;
  logic [11:0]  nbr_rate_even;
  logic [11:0]  nbr_rate_odd;
  logic         switch_done;

  // BIST
  logic         bist_active;
  logic         bist_macro_en;
  logic         bist_force_off;
  logic [7:0]   bist_men_bank;
  logic [1:0]   bist_men_line_a;
  logic [1:0]   bist_men_line_b;
  logic         bist_wen_q;
  logic         bist_ren_q;
  logic [8:0]   bist_addr_q;
  logic [1:0]   bist_din_q;
  logic [1:0]   bist_bm_q;
  logic [511:0] bank_dout;
  logic [63:0]  line_dout_a;
  logic [63:0]  line_dout_b;

  // occupancy
  logic         busy_seq;
  logic         busy_wss;
  logic [1:0]   busy_lane;
  logic         busy_nbr;
  logic         busy_ans;

  // handshake
  logic         req;
  logic [9:0]   hold_addr;
  logic         hold_write;
  logic [31:0]  hold_wdata;
  logic         ack;
  logic [31:0]  resp_rdata;
  logic         resp_error;

  // ==========================================================================
  // Pixel pipeline
  // ==========================================================================

  dnr_seq u_seq (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_sof     (pix_in_sof),
    .pix_in_sol     (pix_in_sol),
    .pix_in_data    (pix_in_data),
    .enable         (enable),
    .commit_pending (commit_pending),
    .seq_valid      (seq_valid),
    .seq_index      (seq_index),
    .seq_restart    (seq_restart),
    .seq_switch     (seq_switch),
    .seq_count      (seq_count),
    .seq_error      (seq_error),
    .seq_done       (seq_done),
    .restart_flag   (restart_flag),
    .busy           (busy_seq)
  );

  dnr_wss u_wss (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .seq_valid      (seq_valid),
    .seq_index      (seq_index),
    .seq_restart    (seq_restart),
    .seq_switch     (seq_switch),
    .seq_count      (seq_count),
    .rd_valid       (rd_valid),
    .rd_index       (rd_index),
    .rd_restart     (rd_restart),
    .rd_switch      (rd_switch),
    .rd_count       (rd_count),
    .rd_word        (rd_word),
    .wb_valid       (lane_valid[0]),
    .wb_index       (lane_index[11:0]),
    .wb_word        (lane_state),
    .bist_macro_en  (bist_macro_en),
    .bist_men       (bist_men_bank),
    .bist_wen       (bist_wen_q),
    .bist_ren       (bist_ren_q),
    .bist_addr      (bist_addr_q),
    .bist_din       (bist_din_q),
    .bist_bm        (bist_bm_q),
    .bist_force_off (bist_force_off),
    .bank_dout      (bank_dout),
    .busy           (busy_wss)
  );

  // lane 0 takes the even pixel, lane 1 the odd pixel
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    dnr_ttest u_ttest (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .in_valid    (rd_valid),
      .in_index    (rd_index),
      .in_restart  (rd_restart),
      .in_switch   (rd_switch),
      .in_count    (rd_count[4*lane +: 4]),
      .in_state    (rd_word[32*lane +: 32]),
      .pending_thr (pending_thr),
      .log_table   (log_table),
      .cx_table    (cx_table),
      .out_valid   (lane_valid[lane]),
      .out_index   (lane_index[12*lane +: 12]),
      .out_switch  (lane_switch[lane]),
      .out_state   (lane_state[32*lane +: 32]),
      .busy        (busy_lane[lane])
    );
  end

  dnr_nbr u_nbr (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .in_valid        (lane_valid[0]),
    .in_index        (lane_index[11:0]),
    .in_switch       (lane_switch[0]),
    .in_even         (lane_state[15:0]),
    .in_odd          (lane_state[47:32]),
    .pending_nbr_thr (pending_nbr_thr),
    .out_valid       (nbr_valid),
    .out_sof         (nbr_sof),
    .out_sol         (nbr_sol),
    .out_rate_even   (nbr_rate_even),
    .out_rate_odd    (nbr_rate_odd),
    .switch_done     (switch_done),
    .bist_macro_en   (bist_macro_en),
    .bist_men_a      (bist_men_line_a),
    .bist_men_b      (bist_men_line_b),
    .bist_wen        (bist_wen_q),
    .bist_ren        (bist_ren_q),
    .bist_addr       (bist_addr_q[7:0]),
    .bist_din        (bist_din_q),
    .bist_bm         (bist_bm_q),
    .bist_force_off  (bist_force_off),
    .line_dout_a     (line_dout_a),
    .line_dout_b     (line_dout_b),
    .busy            (busy_nbr)
  );

  dnr_ans u_ans (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .in_valid      (nbr_valid),
    .in_sof        (nbr_sof),
    .in_sol        (nbr_sol),
    .in_rate_even  (nbr_rate_even),
    .in_rate_odd   (nbr_rate_odd),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_data  (pix_out_data),
    .busy          (busy_ans)
  );

  // ==========================================================================
  // BIST interface
  // ==========================================================================

  dnr_bist u_bist (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_port       (bist_port),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_bm         (bist_bm),
    .idle            (idle),
    .ctrl_write      (ctrl_write),
    .bank_dout       (bank_dout),
    .line_dout_a     (line_dout_a),
    .line_dout_b     (line_dout_b),
    .bist_active     (bist_active),
    .bist_macro_en   (bist_macro_en),
    .bist_force_off  (bist_force_off),
    .bist_men_bank   (bist_men_bank),
    .bist_men_line_a (bist_men_line_a),
    .bist_men_line_b (bist_men_line_b),
    .bist_wen_q      (bist_wen_q),
    .bist_ren_q      (bist_ren_q),
    .bist_addr_q     (bist_addr_q),
    .bist_din_q      (bist_din_q),
    .bist_bm_q       (bist_bm_q),
    .bist_dout       (bist_dout)
  );

  // ==========================================================================
  // Configuration and AHB-Lite slave
  // ==========================================================================

  dnr_cfg u_cfg (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_async       (req),
    .hold_addr       (hold_addr),
    .hold_write      (hold_write),
    .hold_wdata      (hold_wdata),
    .ack             (ack),
    .resp_rdata      (resp_rdata),
    .resp_error      (resp_error),
    .enable          (enable),
    .commit_pending  (commit_pending),
    .pending_thr     (pending_thr),
    .pending_nbr_thr (pending_nbr_thr),
    .log_table       (log_table),
    .cx_table        (cx_table),
    .ctrl_write      (ctrl_write),
    .idle            (idle),
    .seq_error       (seq_error),
    .seq_done        (seq_done),
    .restart_flag    (restart_flag),
    .bist_active     (bist_active),
    .switch_done     (switch_done),
    .busy_seq        (busy_seq),
    .busy_wss        (busy_wss),
    .busy_lane0      (busy_lane[0]),
    .busy_lane1      (busy_lane[1]),
    .busy_nbr        (busy_nbr),
    .busy_ans        (busy_ans)
  );

  dnr_ahb u_ahb (
    .clk              (fabric_clk),
    .rst_n            (hresetn),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hwdata           (ahb_hwdata),
    .hready           (ahb_hready),
    .hrdata           (ahb_hrdata),
    .hreadyout        (ahb_hreadyout),
    .hresp            (ahb_hresp),
    .req              (req),
    .hold_addr        (hold_addr),
    .hold_write       (hold_write),
    .hold_wdata       (hold_wdata),
    .ack_async        (ack),
    .resp_rdata       (resp_rdata),
    .resp_error       (resp_error),
    .core_reset_async (core_reset_async),
    .core_rst_n_raw   (rst_core_n)
  );

endmodule

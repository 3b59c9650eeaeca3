// ----------------------------------------------------------------------------
// dnr_ahb.sv: AHB-Lite slave and fabric side of the handshake
// ----------------------------------------------------------------------------

module dnr_ahb (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // request and holding registers
  output logic        req,
  output logic [9:0]  hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,

  // core response
  input  logic        ack_async,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error,
  input  logic        core_reset_async,
  input  logic        core_rst_n_raw
);

  localparam logic [31:0] ID_VALUE = 32'h444E_5201;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic ack_sync;
  logic core_in_reset;

  // reset high, so that after a fabric reset no request starts before the
  // acknowledge of an access the core may still complete has been seen low
  dnr_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_async),
    .q     (ack_sync)
  );

  // set straight from the core reset pin and never cleared by hresetn, so the
  // fabric side sees a core reset at once and a fabric reset cannot hide it
  dnr_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset (
    .clk   (clk),
    .rst_n (core_rst_n_raw),
    .d     (core_reset_async),
    .q     (core_in_reset)
  );

  // rst_core_n sets the flag above at any moment, so it is sampled once more
  // and every decision below takes the value of this one register
  logic core_reset_seen;

  always_ff @(posedge clk) begin
    core_reset_seen <= core_in_reset;
  end

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic        core_access;
  logic        slave_ready;
  logic        transfer;
  logic        size_error;
  logic        core_range;
  logic        start_error;
  logic        start_core;
  logic        fabric_read;
  logic [31:0] fabric_data;

  // a transfer is taken only while this slave has no data phase pending
  assign transfer    = hsel & htrans[1] & hready & slave_ready;
  assign size_error  = hsize != 3'd2;
  assign core_range  = (haddr[11:10] == 2'b00) & (haddr[9:8] != 2'b00);
  assign start_error = transfer & (size_error | (core_range & core_reset_seen));
  assign start_core  = transfer & ~size_error & core_range & ~core_reset_seen;
  assign fabric_read = transfer & ~size_error & ~core_range & ~hwrite;

  // fabric registers
  always_comb begin
    fabric_data = '0;
    if (haddr[11:2] == 10'h000) begin
      fabric_data = ID_VALUE;
    end else if (haddr[11:2] == 10'h001) begin
      fabric_data = {31'd0, core_reset_seen};
    end
  end

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  logic [7:0]  hold_addr_low;
  logic [15:0] hold_wdata_low;
  logic        load_wdata;

  // core registers lie below byte address 0x400 and hold at most 16 bits,
  // so the upper address and data bits are constant
  assign hold_addr  = {2'b00, hold_addr_low};
  assign hold_wdata = {16'd0, hold_wdata_low};

  always_ff @(posedge clk) begin
    if (start_core) begin
      hold_addr_low <= haddr[9:2];
      hold_write    <= hwrite;
    end
  end

  // Write data is taken at the end of the first data-phase cycle, before the
  // request rises. The enable is one register without reset, so that a
  // fabric reset cannot open it while the core executes from this register.
  always_ff @(posedge clk) begin
    load_wdata <= start_core & hwrite;
  end

  always_ff @(posedge clk) begin
    if (load_wdata) begin
      hold_wdata_low <= hwdata[15:0];
    end
  end

  // ==========================================================================
  // Data phase, request and response
  // ==========================================================================

  logic core_done;
  logic core_abort;
  logic core_read_done;

  logic ready_next;

  assign core_abort     = core_access & core_reset_seen;
  assign core_done      = core_access & ~core_reset_seen & req & ack_sync;
  assign core_read_done = core_done & ~resp_error & ~hold_write;

  always_comb begin
    if (core_access) begin
      ready_next = core_done & ~resp_error;
    end else if (!hreadyout) begin
      ready_next = 1'b1;
    end else begin
      ready_next = ~(start_error | start_core);
    end
  end

  // transfer state and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_access <= 1'b0;
      req         <= 1'b0;
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
    end else if (core_access) begin
      core_access <= ~core_abort & ~core_done;
      req         <= ~core_abort & ~core_done & (req | ~ack_sync);
      hreadyout   <= ready_next;
      hresp       <= core_abort | (core_done & resp_error);
    end else if (!hreadyout) begin
      req         <= 1'b0;
      hreadyout   <= ready_next;
    end else begin
      core_access <= start_core;
      req         <= 1'b0;
      hreadyout   <= ready_next;
      hresp       <= start_error;
    end
  end

  // hresetn sets hreadyout at once, so transfers are taken on this copy
  // without reset, which takes the same value at every edge. A fabric reset
  // asserted while an access waits then cannot load the holding registers.
  always_ff @(posedge clk) begin
    slave_ready <= ready_next;
  end

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (core_read_done) begin
      hrdata <= resp_rdata;
    end else if (fabric_read) begin
      hrdata <= fabric_data;
    end else begin
      hrdata <= '0;
    end
  end

endmodule

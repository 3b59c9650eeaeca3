// ----------------------------------------------------------------------------
// dnr_wss.sv: window-state store with write-back buffer
// ----------------------------------------------------------------------------

module dnr_wss (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         seq_valid,
  input  logic [11:0]  seq_index,
  input  logic         seq_restart,
  input  logic         seq_switch,
  input  logic [7:0]   seq_count,
  output logic         rd_valid,
  output logic [11:0]  rd_index,
  output logic         rd_restart,
  output logic         rd_switch,
  output logic [7:0]   rd_count,
  output logic [63:0]  rd_word,
  input  logic         wb_valid,
  input  logic [11:0]  wb_index,
  input  logic [63:0]  wb_word,
  input  logic         bist_macro_en,
  input  logic [7:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [1:0]   bist_din,
  input  logic [1:0]   bist_bm,
  input  logic         bist_force_off,
  output logic [511:0] bank_dout,
  output logic         busy
);

  // ==========================================================================
  // Write-back register (E10) and buffer
  // ==========================================================================

  logic        writeback_valid;
  logic [11:0] writeback_index;
  logic [63:0] writeback_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    writeback_index <= wb_index;
    writeback_word  <= wb_word;
  end

  // bank arbitration: read first, then the buffered write, then the new write
  logic        buffer_valid;
  logic [11:0] buffer_index;
  logic [63:0] buffer_word;
  logic        buffer_blocked;
  logic        buffer_write;
  logic        new_blocked;
  logic        new_write;

  assign buffer_blocked = seq_valid && buffer_index[2:0] == seq_index[2:0];
  assign buffer_write   = buffer_valid && !buffer_blocked;
  assign new_blocked    = (seq_valid && writeback_index[2:0] == seq_index[2:0])
                       || (buffer_write && writeback_index[2:0] == buffer_index[2:0]);
  assign new_write      = writeback_valid && !new_blocked;

  // a blocked write-back replaces a buffered entry that is still waiting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (writeback_valid && new_blocked) begin
      buffer_valid <= 1'b1;
    end else if (buffer_write) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_valid && new_blocked) begin
      buffer_index <= writeback_index;
      buffer_word  <= writeback_word;
    end
  end

  // ==========================================================================
  // Banks: input register (E2, E11), macro (E3, E12), capture (E4)
  // ==========================================================================

  logic [511:0] capture_all;
  logic [7:0]   bank_write;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank

    logic read_here;
    logic buffer_here;
    logic new_here;

    assign read_here   = seq_valid && seq_index[2:0] == 3'(bank);
    assign buffer_here = buffer_write && buffer_index[2:0] == 3'(bank);
    assign new_here    = new_write && writeback_index[2:0] == 3'(bank);

    // bank input register
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [63:0] din;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
      end else begin
        men <= read_here || buffer_here || new_here;
        wen <= buffer_here || new_here;
        ren <= read_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here) begin
        addr <= seq_index[11:3];
      end else if (buffer_here) begin
        addr <= buffer_index[11:3];
      end else begin
        addr <= writeback_index[11:3];
      end
      if (buffer_here) begin
        din <= buffer_word;
      end else begin
        din <= writeback_word;
      end
    end

    assign bank_write[bank] = wen;

    // macro
    logic [63:0] dout;

    dnr_sram_bank u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .men       (men && !bist_force_off),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (din),
      .bist_en   (bist_macro_en),
      .bist_men  (bist_men[bank]),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  ({32{bist_din}}),
      .bist_bm   ({32{bist_bm}}),
      .dout      (dout)
    );

    // capture register, loaded straight from the macro output
    logic [63:0] capture;

    always_ff @(posedge clk) begin
      capture <= dout;
    end

    assign capture_all[64*bank +: 64] = capture;

  end

  assign bank_dout = capture_all;

  // ==========================================================================
  // Read tags (E2 to E4) and merge register (E5)
  // ==========================================================================

  logic        e2_valid;
  logic        e2_switch;
  logic [11:0] e2_index;
  logic        e2_restart;
  logic [7:0]  e2_count;
  logic        e3_valid;
  logic        e3_switch;
  logic [11:0] e3_index;
  logic        e3_restart;
  logic [7:0]  e3_count;
  logic        e4_valid;
  logic        e4_switch;
  logic [11:0] e4_index;
  logic        e4_restart;
  logic [7:0]  e4_count;
  logic [7:0]  e4_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid  <= 1'b0;
      e2_switch <= 1'b0;
      e3_valid  <= 1'b0;
      e3_switch <= 1'b0;
      e4_valid  <= 1'b0;
      e4_switch <= 1'b0;
      rd_valid  <= 1'b0;
      rd_switch <= 1'b0;
    end else begin
      e2_valid  <= seq_valid;
      e2_switch <= seq_switch;
      e3_valid  <= e2_valid;
      e3_switch <= e2_switch;
      e4_valid  <= e3_valid;
      e4_switch <= e3_switch;
      rd_valid  <= e4_valid;
      rd_switch <= e4_switch;
    end
  end

  always_ff @(posedge clk) begin
    e2_index   <= seq_index;
    e2_restart <= seq_restart;
    e2_count   <= seq_count;
    e3_index   <= e2_index;
    e3_restart <= e2_restart;
    e3_count   <= e2_count;
    e4_index   <= e3_index;
    e4_restart <= e3_restart;
    e4_count   <= e3_count;
    e4_select  <= 8'b1 << e3_index[2:0];
    rd_index   <= e4_index;
    rd_restart <= e4_restart;
    rd_count   <= e4_count;
  end

  // one-hot AND-OR merge
  logic [63:0] merged;

  always_comb begin
    merged = 64'd0;
    for (int bank = 0; bank < 8; bank++) begin
      merged = merged | (capture_all[64*bank +: 64] & {64{e4_select[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    rd_word <= merged;
  end

  assign busy = e2_valid || e3_valid || e4_valid || rd_valid || writeback_valid || buffer_valid || (bank_write != 8'd0);

endmodule

// ----------------------------------------------------------------------------
// dnr_bist.sv: shared BIST interface of the ten macros
// ----------------------------------------------------------------------------

module dnr_bist (
  input  logic         clk,
  input  logic         rst_n,

  // BIST ports
  input  logic         bist_en,
  input  logic [3:0]   bist_sel,
  input  logic         bist_port,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [1:0]   bist_din,
  input  logic [1:0]   bist_bm,

  // core state
  input  logic         idle,
  input  logic         ctrl_write,

  // capture registers of the macros
  input  logic [511:0] bank_dout,
  input  logic [63:0]  line_dout_a,
  input  logic [63:0]  line_dout_b,

  // macro control
  output logic         bist_active,
  output logic         bist_macro_en,
  output logic         bist_force_off,
  output logic [7:0]   bist_men_bank,
  output logic [1:0]   bist_men_line_a,
  output logic [1:0]   bist_men_line_b,
  output logic         bist_wen_q,
  output logic         bist_ren_q,
  output logic [8:0]   bist_addr_q,
  output logic [1:0]   bist_din_q,
  output logic [1:0]   bist_bm_q,

  // read data
  output logic [63:0]  bist_dout
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic       bist_en_q;
  logic [3:0] bist_sel_q;
  logic       bist_port_q;
  logic       bist_men_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
    end
  end

  // command registers, used only in the active state
  always_ff @(posedge clk) begin
    bist_sel_q  <= bist_sel;
    bist_port_q <= bist_port;
    bist_men_q  <= bist_men;
    bist_wen_q  <= bist_wen;
    bist_ren_q  <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_din_q  <= bist_din;
    bist_bm_q   <= bist_bm;
  end

  // ==========================================================================
  // Entry and exit sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_OFF    = 3'd0,
    STATE_ENTRY1 = 3'd1,
    STATE_ENTRY2 = 3'd2,
    STATE_ACTIVE = 3'd3,
    STATE_EXIT1  = 3'd4,
    STATE_EXIT2  = 3'd5
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      STATE_OFF: begin
        if (bist_en_q && idle && !ctrl_write) begin
          state_next = STATE_ENTRY1;
        end
      end
      STATE_ENTRY1: begin
        state_next = STATE_ENTRY2;
      end
      STATE_ENTRY2: begin
        state_next = STATE_ACTIVE;
      end
      STATE_ACTIVE: begin
        if (!bist_en_q) begin
          state_next = STATE_EXIT1;
        end
      end
      STATE_EXIT1: begin
        state_next = STATE_EXIT2;
      end
      default: begin
        state_next = STATE_OFF;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_OFF;
    end else begin
      state <= state_next;
    end
  end

  // macro pins of the sequence table
  logic active;
  logic line_select_a;
  logic line_select_b;

  assign active         = state == STATE_ACTIVE;
  assign bist_active    = state != STATE_OFF;
  assign bist_force_off = state != STATE_OFF;
  assign bist_macro_en  = (state == STATE_ENTRY2) | active | (state == STATE_EXIT1);

  assign line_select_a = active & bist_men_q & ~bist_port_q;
  assign line_select_b = active & bist_men_q & bist_port_q;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bist_men_bank[bank] = active & bist_men_q & (bist_sel_q == 4'(bank));
    end
    for (int line = 0; line < 2; line++) begin
      bist_men_line_a[line] = line_select_a & (bist_sel_q == 4'(8 + line));
      bist_men_line_b[line] = line_select_b & (bist_sel_q == 4'(8 + line));
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // the selection follows the command to the capture registers, two edges later
  logic [4:0]  select_delay1;
  logic [4:0]  select_delay2;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    select_delay1 <= {bist_sel_q, bist_port_q};
    select_delay2 <= select_delay1;
  end

  always_comb begin
    case (select_delay2)
      5'b0000_0, 5'b0000_1: read_data = bank_dout[63:0];
      5'b0001_0, 5'b0001_1: read_data = bank_dout[127:64];
      5'b0010_0, 5'b0010_1: read_data = bank_dout[191:128];
      5'b0011_0, 5'b0011_1: read_data = bank_dout[255:192];
      5'b0100_0, 5'b0100_1: read_data = bank_dout[319:256];
      5'b0101_0, 5'b0101_1: read_data = bank_dout[383:320];
      5'b0110_0, 5'b0110_1: read_data = bank_dout[447:384];
      5'b0111_0, 5'b0111_1: read_data = bank_dout[511:448];
      5'b1000_0:            read_data = {32'd0, line_dout_a[31:0]};
      5'b1000_1:            read_data = {32'd0, line_dout_b[31:0]};
      5'b1001_0:            read_data = {32'd0, line_dout_a[63:32]};
      5'b1001_1:            read_data = {32'd0, line_dout_b[63:32]};
      default:              read_data = 64'd0;
    endcase
  end

  // zero in every cycle outside the active state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= 64'd0;
    end else if (state_next == STATE_ACTIVE) begin
      bist_dout <= read_data;
    end else begin
      bist_dout <= 64'd0;
    end
  end

endmodule

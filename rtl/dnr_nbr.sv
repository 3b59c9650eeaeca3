// ----------------------------------------------------------------------------
// dnr_nbr.sv: neighborhood window, admission and weighted average
// ----------------------------------------------------------------------------

module dnr_nbr
  import dnr_pkg::NBR_THR_RESET;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // new window sums and lengths from the lanes, combinational
  input  logic        in_valid,
  input  logic [11:0] in_index,
  input  logic        in_switch,
  input  logic [15:0] in_even,
  input  logic [15:0] in_odd,

  // threshold sets
  input  logic [3:0]  pending_nbr_thr,
  output logic        switch_done,

  // weighted average rates (E49)
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_sol,
  output logic [11:0] out_rate_even,
  output logic [11:0] out_rate_odd,

  // BIST command
  input  logic        bist_macro_en,
  input  logic [1:0]  bist_men_a,
  input  logic [1:0]  bist_men_b,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_din,
  input  logic [1:0]  bist_bm,
  input  logic        bist_force_off,

  // capture registers
  output logic [63:0] line_dout_a,
  output logic [63:0] line_dout_b,

  output logic        busy
);

  // A pixel of a line-buffer word is {LM, S}, with S in bits 9:0 and LM in
  // bits 15:10. Word bits 15:0 hold the even pixel and 31:16 the odd pixel.

  // The rate test of specification section 5.3 is evaluated exactly as
  // 16 |P - Q| <= T (P + Q) with P = G_n L_c, Q = G_c L_n and G = 2 S + L,
  // because P - Q = 2 (A - B) and P + Q = 2 (A + B + C).
  typedef struct packed {
    logic [16:0] neighbor;
    logic [16:0] center;
  } products_t;

  // G = 2 S + L, at most 1984
  function automatic logic [10:0] offset_sum(
    input logic [15:0] pixel
  );
    offset_sum = {pixel[9:0], 1'b0} + 11'(pixel[15:10]) + 11'd1;
  endfunction

  function automatic products_t cross_multiply(
    input logic [5:0]  neighbor_length_minus_one,
    input logic [10:0] neighbor_offset,
    input logic [5:0]  center_length_minus_one,
    input logic [10:0] center_offset
  );
    cross_multiply.neighbor = 17'(neighbor_offset) * 17'(center_length_minus_one) + 17'(neighbor_offset);
    cross_multiply.center   = 17'(center_offset) * 17'(neighbor_length_minus_one) + 17'(center_offset);
  endfunction

  function automatic logic rate_close(
    input products_t  products,
    input logic [3:0] threshold
  );
    logic [16:0] difference;
    logic [21:0] scaled_difference;
    logic [21:0] tolerance;

    if (products.neighbor >= products.center) begin
      difference = products.neighbor - products.center;
    end else begin
      difference = products.center - products.neighbor;
    end
    scaled_difference = {1'b0, difference, 4'd0};
    tolerance         = 22'(threshold) * (22'(products.neighbor) + 22'(products.center));
    rate_close        = scaled_difference <= tolerance;
  endfunction

  // ==========================================================================
  // Neighborhood input register and tag delay line (E10 to E43)
  // ==========================================================================

  typedef struct packed {
    logic switch_tag;
    logic first_row;
    logic last_row;
    logic first_column;
    logic last_column;
  } position_t;

  // stage k holds the tags of the pair that the input register held k edges earlier
  logic      tag_valid [0:33];
  position_t tag_info  [0:33];
  logic [32:0] tag_continues;

  // valid delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= 33; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= in_valid;
      for (int stage = 1; stage <= 33; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
      end
    end
  end

  // position and switch tags
  always_ff @(posedge clk) begin
    tag_info[0].switch_tag   <= in_switch;
    tag_info[0].first_row    <= in_index[11:5] == 7'd0;
    tag_info[0].last_row     <= in_index[11:5] == 7'd127;
    tag_info[0].first_column <= in_index[4:0] == 5'd0;
    tag_info[0].last_column  <= in_index[4:0] == 5'd31;
    for (int stage = 1; stage <= 33; stage++) begin
      tag_info[stage] <= tag_info[stage - 1];
    end
  end

  // A later pair is in the center's run when every pair up to it is valid and
  // none starts a subframe. Within a run the sequencer accepts only the next
  // index, so this equals the expected-index check of specification section 5.3.
  always_comb begin
    for (int stage = 0; stage <= 32; stage++) begin
      tag_continues[stage] = tag_valid[stage] & ~(tag_info[stage].first_row & tag_info[stage].first_column);
    end
  end

  // ==========================================================================
  // Window registers and line buffers (specification section 5.2)
  // ==========================================================================

  // rows r + 1 (n), r (m) and r - 1 (u); stage 3 keeps the odd pixel for the sums
  logic [31:0] n0;
  logic [31:0] n1;
  logic [31:0] n2;
  logic [15:0] n3;
  logic [31:0] m0;
  logic [31:0] m1;
  logic [31:0] m2;
  logic [15:0] m3;
  logic [31:0] u0;
  logic [31:0] u1;
  logic [31:0] u2;
  logic [15:0] u3;

  logic [4:0]  line_addr;
  logic [4:0]  line_read_addr;
  logic        line_men;
  logic [31:0] bist_din_word;
  logic [31:0] bist_bm_word;
  logic [31:0] line0_dout_a;
  logic [31:0] line0_dout_b;
  logic [31:0] line1_dout_a;
  logic [31:0] line1_dout_b;

  // free-running word address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_addr <= 5'd0;
    end else begin
      line_addr <= line_addr + 5'd1;
    end
  end

  // port B reads two words ahead of the port A write
  assign line_read_addr = line_addr + 5'd2;
  assign line_men       = ~bist_force_off;
  assign bist_din_word  = {16{bist_din}};
  assign bist_bm_word   = {16{bist_bm}};

  dnr_sram_line u_line0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .a_men      (line_men),
    .a_wen      (1'b1),
    .a_ren      (1'b0),
    .a_addr     ({3'd0, line_addr}),
    .a_din      (n0),
    .b_men      (line_men),
    .b_wen      (1'b0),
    .b_ren      (1'b1),
    .b_addr     ({3'd0, line_read_addr}),
    .b_din      (32'd0),
    .bist_en    (bist_macro_en),
    .a_bist_men (bist_men_a[0]),
    .b_bist_men (bist_men_b[0]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din_word),
    .bist_bm    (bist_bm_word),
    .a_dout     (line0_dout_a),
    .b_dout     (line0_dout_b)
  );

  dnr_sram_line u_line1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .a_men      (line_men),
    .a_wen      (1'b1),
    .a_ren      (1'b0),
    .a_addr     ({3'd0, line_addr}),
    .a_din      (m0),
    .b_men      (line_men),
    .b_wen      (1'b0),
    .b_ren      (1'b1),
    .b_addr     ({3'd0, line_read_addr}),
    .b_din      (32'd0),
    .bist_en    (bist_macro_en),
    .a_bist_men (bist_men_a[1]),
    .b_bist_men (bist_men_b[1]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din_word),
    .bist_bm    (bist_bm_word),
    .a_dout     (line1_dout_a),
    .b_dout     (line1_dout_b)
  );

  // capture registers at the macro pins
  always_ff @(posedge clk) begin
    m0          <= line0_dout_b;
    u0          <= line1_dout_b;
    line_dout_a <= {line1_dout_a, line0_dout_a};
  end

  assign line_dout_b = {u0, m0};

  // neighborhood input register and window shift registers
  always_ff @(posedge clk) begin
    n0 <= {in_odd, in_even};
    n1 <= n0;
    n2 <= n1;
    n3 <= n2[31:16];
    m1 <= m0;
    m2 <= m1;
    m3 <= m2[31:16];
    u1 <= u0;
    u2 <= u1;
    u3 <= u2[31:16];
  end

  // ==========================================================================
  // Threshold copies
  // ==========================================================================

  // Each test multiplies in one stage and compares in the next. A copy loads
  // the pending threshold while the tagged pair is in the multiply stage, so
  // that the pair's own compare already uses it. The test towards the right
  // neighbor is made in row r + 1 and has its own copy.
  logic       row_switch;
  logic       center_switch;
  logic [3:0] row_thr;
  logic [3:0] center_thr;
  logic [3:0] late_thr;

  assign row_switch    = tag_valid[1] & tag_info[1].switch_tag;
  assign center_switch = tag_valid[32] & tag_info[32].switch_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_thr     <= NBR_THR_RESET;
      center_thr  <= NBR_THR_RESET;
      late_thr    <= NBR_THR_RESET;
      switch_done <= 1'b0;
    end else begin
      if (row_switch) begin
        row_thr <= pending_nbr_thr;
      end
      if (center_switch) begin
        center_thr <= pending_nbr_thr;
      end
      late_thr    <= center_thr;
      switch_done <= center_switch;
    end
  end

  // ==========================================================================
  // Test towards the right neighbor (E12, E13, delayed to E44)
  // ==========================================================================

  // odd pixel of pair p in n1, even pixel of pair p + 1 in n0 (E11)
  products_t row_products;
  logic      row_close [0:32];

  always_ff @(posedge clk) begin
    row_products <= cross_multiply(n0[15:10], offset_sum(n0[15:0]), n1[31:26], offset_sum(n1[31:16]));
    row_close[0] <= rate_close(row_products, row_thr);
    for (int stage = 1; stage <= 32; stage++) begin
      row_close[stage] <= row_close[stage - 1];
    end
  end

  // ==========================================================================
  // Tests of the center pair (E43, E44)
  // ==========================================================================

  // Each test is symmetric in its two pixels, so every neighbor pair is tested
  // once. The tests towards row r + 1 are kept for the centers of that row.
  // At E42 the center pair p is in m0, p + 31 in n1 and p + 32 in n0.
  logic [10:0] offset_center_even;
  logic [10:0] offset_center_odd;
  logic [10:0] offset_down_left;
  logic [10:0] offset_down_even;
  logic [10:0] offset_down_odd;

  assign offset_center_even = offset_sum(m0[15:0]);
  assign offset_center_odd  = offset_sum(m0[31:16]);
  assign offset_down_left   = offset_sum(n1[31:16]);
  assign offset_down_even   = offset_sum(n0[15:0]);
  assign offset_down_odd    = offset_sum(n0[31:16]);

  products_t pair_products;
  products_t down_even_products [0:2];
  products_t down_odd_products  [0:1];

  always_ff @(posedge clk) begin
    pair_products         <= cross_multiply(m0[31:26], offset_center_odd, m0[15:10], offset_center_even);
    down_even_products[0] <= cross_multiply(n1[31:26], offset_down_left, m0[15:10], offset_center_even);
    down_even_products[1] <= cross_multiply(n0[15:10], offset_down_even, m0[15:10], offset_center_even);
    down_even_products[2] <= cross_multiply(n0[31:26], offset_down_odd, m0[15:10], offset_center_even);
    down_odd_products[0]  <= cross_multiply(n0[15:10], offset_down_even, m0[31:26], offset_center_odd);
    down_odd_products[1]  <= cross_multiply(n0[31:26], offset_down_odd, m0[31:26], offset_center_odd);
  end

  logic       close_pair;
  logic [2:0] close_down_even;
  logic [1:0] close_down_odd;

  // threshold compares
  always_ff @(posedge clk) begin
    close_pair <= rate_close(pair_products, center_thr);
    for (int neighbor = 0; neighbor < 3; neighbor++) begin
      close_down_even[neighbor] <= rate_close(down_even_products[neighbor], center_thr);
    end
    for (int neighbor = 0; neighbor < 2; neighbor++) begin
      close_down_odd[neighbor] <= rate_close(down_odd_products[neighbor], center_thr);
    end
  end

  // The even pixel of pair p + 33 enters n0 at E43, so the test towards the
  // lower right of the odd center ends one edge after the others (E45).
  products_t late_products;
  logic      late_result;
  logic      late_close;

  assign late_result = rate_close(late_products, late_thr);

  always_ff @(posedge clk) begin
    late_products <= cross_multiply(n0[15:10], offset_sum(n0[15:0]), m1[31:26], offset_sum(m1[31:16]));
    late_close    <= late_result;
  end

  // tests of row r - 1, from the centers 31, 32 and 33 pairs earlier
  logic       history_up_right [1:31];
  logic [3:0] history_up       [1:32];
  logic       history_up_left  [1:32];

  always_ff @(posedge clk) begin
    history_up_right[1] <= close_down_even[0];
    history_up[1]       <= {close_down_odd, close_down_even[2:1]};
    history_up_left[1]  <= late_close;
    for (int stage = 2; stage <= 31; stage++) begin
      history_up_right[stage] <= history_up_right[stage - 1];
    end
    for (int stage = 2; stage <= 32; stage++) begin
      history_up[stage]      <= history_up[stage - 1];
      history_up_left[stage] <= history_up_left[stage - 1];
    end
  end

  // ==========================================================================
  // Quadrant and run conditions (E44)
  // ==========================================================================

  logic run_next;
  logic run_row;
  logic mask_up;
  logic mask_up_left;
  logic mask_up_right;
  logic mask_left;
  logic mask_right;
  logic mask_down_left;
  logic mask_down;
  logic mask_down_right;
  logic admit_late;

  // at E43 stage k holds pair p + 33 - k, the center p in stage 33
  assign run_next = tag_continues[32];
  assign run_row  = &tag_continues[32:2];

  always_ff @(posedge clk) begin
    mask_up         <= ~tag_info[33].first_row;
    mask_up_left    <= ~tag_info[33].first_row & ~tag_info[33].first_column;
    mask_up_right   <= ~tag_info[33].first_row & ~tag_info[33].last_column;
    mask_left       <= ~tag_info[33].first_column;
    mask_right      <= ~tag_info[33].last_column & run_next;
    mask_down_left  <= ~tag_info[33].last_row & ~tag_info[33].first_column & run_row;
    mask_down       <= ~tag_info[33].last_row & run_row & tag_continues[1];
    mask_down_right <= ~tag_info[33].last_row & ~tag_info[33].last_column & run_row & tag_continues[1] & tag_continues[0];
  end

  // lower right neighbor of the odd center (E45)
  always_ff @(posedge clk) begin
    admit_late <= late_result & mask_down_right;
  end

  // ==========================================================================
  // Masked sums (E45)
  // ==========================================================================

  // At E44 the center pair p is in m2, p - 33 .. p - 31 in u3 .. u1 and
  // p + 31 .. p + 33 in n3 .. n1.
  logic [7:0]  admit_even;
  logic [6:0]  admit_odd;
  logic [15:0] neighbor_even [0:7];
  logic [15:0] neighbor_odd  [0:6];
  logic [15:0] neighbor_late;

  assign admit_even[0] = history_up_left[32] & mask_up_left;
  assign admit_even[1] = history_up[32][0] & mask_up;
  assign admit_even[2] = history_up[32][2] & mask_up;
  assign admit_even[3] = row_close[32] & mask_left;
  assign admit_even[4] = close_pair;
  assign admit_even[5] = close_down_even[0] & mask_down_left;
  assign admit_even[6] = close_down_even[1] & mask_down;
  assign admit_even[7] = close_down_even[2] & mask_down;

  assign neighbor_even[0] = u3;
  assign neighbor_even[1] = u2[15:0];
  assign neighbor_even[2] = u2[31:16];
  assign neighbor_even[3] = m3;
  assign neighbor_even[4] = m2[31:16];
  assign neighbor_even[5] = n3;
  assign neighbor_even[6] = n2[15:0];
  assign neighbor_even[7] = n2[31:16];

  assign admit_odd[0] = history_up[32][1] & mask_up;
  assign admit_odd[1] = history_up[32][3] & mask_up;
  assign admit_odd[2] = history_up_right[31] & mask_up_right;
  assign admit_odd[3] = close_pair;
  assign admit_odd[4] = row_close[31] & mask_right;
  assign admit_odd[5] = close_down_odd[0] & mask_down;
  assign admit_odd[6] = close_down_odd[1] & mask_down;

  assign neighbor_odd[0] = u2[15:0];
  assign neighbor_odd[1] = u2[31:16];
  assign neighbor_odd[2] = u1[15:0];
  assign neighbor_odd[3] = m2[15:0];
  assign neighbor_odd[4] = m1[15:0];
  assign neighbor_odd[5] = n2[15:0];
  assign neighbor_odd[6] = n2[31:16];
  assign neighbor_late   = n1[15:0];

  logic [9:0] sum_even    [0:7];
  logic [5:0] length_even [0:7];
  logic [9:0] sum_odd     [0:6];
  logic [5:0] length_odd  [0:6];

  // admitted terms
  always_comb begin
    for (int neighbor = 0; neighbor < 8; neighbor++) begin
      sum_even[neighbor]    = neighbor_even[neighbor][9:0] & {10{admit_even[neighbor]}};
      length_even[neighbor] = neighbor_even[neighbor][15:10] & {6{admit_even[neighbor]}};
    end
    for (int neighbor = 0; neighbor < 7; neighbor++) begin
      sum_odd[neighbor]    = neighbor_odd[neighbor][9:0] & {10{admit_odd[neighbor]}};
      length_odd[neighbor] = neighbor_odd[neighbor][15:10] & {6{admit_odd[neighbor]}};
    end
  end

  // SL adds one per admitted pixel, because L = LM + 1. The odd center keeps
  // the sums without and with its lower right neighbor until its test ends.
  logic [13:0] total_sum_even;
  logic [9:0]  total_length_even;
  logic [13:0] total_sum_odd;
  logic [9:0]  total_length_odd;
  logic [13:0] total_sum_odd_late;
  logic [9:0]  total_length_odd_late;

  always_ff @(posedge clk) begin
    total_sum_even        <= 14'(m2[9:0])
                           + 14'(sum_even[0]) + 14'(sum_even[1]) + 14'(sum_even[2]) + 14'(sum_even[3])
                           + 14'(sum_even[4]) + 14'(sum_even[5]) + 14'(sum_even[6]) + 14'(sum_even[7]);
    total_length_even     <= 10'(m2[15:10]) + 10'd1
                           + 10'(length_even[0]) + 10'(length_even[1]) + 10'(length_even[2]) + 10'(length_even[3])
                           + 10'(length_even[4]) + 10'(length_even[5]) + 10'(length_even[6]) + 10'(length_even[7])
                           + 10'(admit_even[0]) + 10'(admit_even[1]) + 10'(admit_even[2]) + 10'(admit_even[3])
                           + 10'(admit_even[4]) + 10'(admit_even[5]) + 10'(admit_even[6]) + 10'(admit_even[7]);
    total_sum_odd         <= 14'(m2[25:16])
                           + 14'(sum_odd[0]) + 14'(sum_odd[1]) + 14'(sum_odd[2]) + 14'(sum_odd[3])
                           + 14'(sum_odd[4]) + 14'(sum_odd[5]) + 14'(sum_odd[6]);
    total_length_odd      <= 10'(m2[31:26]) + 10'd1
                           + 10'(length_odd[0]) + 10'(length_odd[1]) + 10'(length_odd[2]) + 10'(length_odd[3])
                           + 10'(length_odd[4]) + 10'(length_odd[5]) + 10'(length_odd[6])
                           + 10'(admit_odd[0]) + 10'(admit_odd[1]) + 10'(admit_odd[2]) + 10'(admit_odd[3])
                           + 10'(admit_odd[4]) + 10'(admit_odd[5]) + 10'(admit_odd[6]);
    total_sum_odd_late    <= 14'(m2[25:16])
                           + 14'(sum_odd[0]) + 14'(sum_odd[1]) + 14'(sum_odd[2]) + 14'(sum_odd[3])
                           + 14'(sum_odd[4]) + 14'(sum_odd[5]) + 14'(sum_odd[6]) + 14'(neighbor_late[9:0]);
    total_length_odd_late <= 10'(m2[31:26]) + 10'd2
                           + 10'(length_odd[0]) + 10'(length_odd[1]) + 10'(length_odd[2]) + 10'(length_odd[3])
                           + 10'(length_odd[4]) + 10'(length_odd[5]) + 10'(length_odd[6]) + 10'(neighbor_late[15:10])
                           + 10'(admit_odd[0]) + 10'(admit_odd[1]) + 10'(admit_odd[2]) + 10'(admit_odd[3])
                           + 10'(admit_odd[4]) + 10'(admit_odd[5]) + 10'(admit_odd[6]);
  end

  // ==========================================================================
  // Division (E46 to E49)
  // ==========================================================================

  // Q = floor(256 SS / SL) by restoring division, three quotient bits a stage.
  // SS div 16 is below SL, so the quotient has twelve bits.
  typedef struct packed {
    logic [9:0]  remainder;
    logic [11:0] quotient;
  } division_t;

  function automatic division_t divide_step(
    input division_t  current,
    input logic [9:0] divisor,
    input logic       dividend_bit
  );
    logic [10:0] partial;

    partial = {current.remainder, dividend_bit};
    if (partial >= {1'b0, divisor}) begin
      divide_step.remainder = 10'(partial - {1'b0, divisor});
      divide_step.quotient  = {current.quotient[10:0], 1'b1};
    end else begin
      divide_step.remainder = partial[9:0];
      divide_step.quotient  = {current.quotient[10:0], 1'b0};
    end
  endfunction

  // The odd center chooses between its two sums after the first quotient bit,
  // which keeps the late test out of the division path.
  division_t  first_even;
  division_t  first_odd;
  division_t  first_odd_late;
  division_t  division_start [0:1];
  logic [9:0] divisor_start  [0:1];
  logic [2:0] dividend_low   [0:1];

  assign first_even     = divide_step({total_sum_even[13:4], 12'd0}, total_length_even, total_sum_even[3]);
  assign first_odd      = divide_step({total_sum_odd[13:4], 12'd0}, total_length_odd, total_sum_odd[3]);
  assign first_odd_late = divide_step({total_sum_odd_late[13:4], 12'd0}, total_length_odd_late, total_sum_odd_late[3]);

  assign division_start[0] = first_even;
  assign divisor_start[0]  = total_length_even;
  assign dividend_low[0]   = total_sum_even[2:0];
  assign division_start[1] = admit_late ? first_odd_late : first_odd;
  assign divisor_start[1]  = admit_late ? total_length_odd_late : total_length_odd;
  assign dividend_low[1]   = admit_late ? total_sum_odd_late[2:0] : total_sum_odd[2:0];

  division_t   division_stage [1:3][0:1];
  logic [9:0]  divisor_stage  [1:3][0:1];
  logic        low_bit        [0:1];
  logic [11:0] quotient       [0:1];

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_divide

    division_t step_first  [1:2];
    division_t step_second [0:2];
    division_t step_third  [0:2];
    division_t step_fourth [0:2];

    // dividend bits of 256 SS, SS[3:1] (E46), SS[0] and two zeros (E47), zeros after
    always_comb begin
      step_first[1] = divide_step(division_start[pixel], divisor_start[pixel], dividend_low[pixel][2]);
      step_first[2] = divide_step(step_first[1], divisor_start[pixel], dividend_low[pixel][1]);
    end

    always_ff @(posedge clk) begin
      division_stage[1][pixel] <= step_first[2];
      divisor_stage[1][pixel]  <= divisor_start[pixel];
      low_bit[pixel]           <= dividend_low[pixel][0];
    end

    always_comb begin
      step_second[0] = divide_step(division_stage[1][pixel], divisor_stage[1][pixel], low_bit[pixel]);
      step_second[1] = divide_step(step_second[0], divisor_stage[1][pixel], 1'b0);
      step_second[2] = divide_step(step_second[1], divisor_stage[1][pixel], 1'b0);
    end

    always_ff @(posedge clk) begin
      division_stage[2][pixel] <= step_second[2];
      divisor_stage[2][pixel]  <= divisor_stage[1][pixel];
    end

    always_comb begin
      step_third[0] = divide_step(division_stage[2][pixel], divisor_stage[2][pixel], 1'b0);
      step_third[1] = divide_step(step_third[0], divisor_stage[2][pixel], 1'b0);
      step_third[2] = divide_step(step_third[1], divisor_stage[2][pixel], 1'b0);
    end

    always_ff @(posedge clk) begin
      division_stage[3][pixel] <= step_third[2];
      divisor_stage[3][pixel]  <= divisor_stage[2][pixel];
    end

    always_comb begin
      step_fourth[0] = divide_step(division_stage[3][pixel], divisor_stage[3][pixel], 1'b0);
      step_fourth[1] = divide_step(step_fourth[0], divisor_stage[3][pixel], 1'b0);
      step_fourth[2] = divide_step(step_fourth[1], divisor_stage[3][pixel], 1'b0);
    end

    assign quotient[pixel] = step_fourth[2].quotient;

  end

  // rate register (E49)
  always_ff @(posedge clk) begin
    out_rate_even <= quotient[0];
    out_rate_odd  <= quotient[1];
  end

  // ==========================================================================
  // Center tags (E44 to E49)
  // ==========================================================================

  logic [5:0] center_valid;
  logic [5:0] center_sof;
  logic [5:0] center_sol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_valid <= 6'd0;
    end else begin
      center_valid <= {center_valid[4:0], tag_valid[33]};
    end
  end

  always_ff @(posedge clk) begin
    center_sof <= {center_sof[4:0], tag_info[33].first_row & tag_info[33].first_column};
    center_sol <= {center_sol[4:0], tag_info[33].first_column};
  end

  assign out_valid = center_valid[5];
  assign out_sof   = center_sof[5];
  assign out_sol   = center_sol[5];

  // occupancy of E10 to E49
  always_comb begin
    busy = |center_valid;
    for (int stage = 0; stage <= 33; stage++) begin
      busy = busy | tag_valid[stage];
    end
  end

endmodule

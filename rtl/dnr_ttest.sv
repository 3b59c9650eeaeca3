// ----------------------------------------------------------------------------
// dnr_ttest.sv: temporal test and window update, one lane
// ----------------------------------------------------------------------------

module dnr_ttest
  import dnr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [11:0]  in_index,
  input  logic         in_restart,
  input  logic         in_switch,
  input  logic [3:0]   in_count,
  input  logic [31:0]  in_state,
  input  logic [63:0]  pending_thr,
  input  logic [639:0] log_table,
  input  logic [239:0] cx_table,
  output logic         out_valid,
  output logic [11:0]  out_index,
  output logic         out_switch,
  output logic [31:0]  out_state,
  output logic         busy
);

  // ==========================================================================
  // Scales and constant functions
  // ==========================================================================

  localparam int KIND_SHORT  = 0;
  localparam int KIND_MEDIUM = 1;
  localparam int KIND_WHOLE  = 2;
  localparam int KIND_OLDER  = 3;

  localparam logic [3:0] TESTED = (NSCALES == 2) ? 4'b0101 :
                                  (NSCALES == 3) ? 4'b0111 :
                                                   4'b1111;

  function automatic int code_width(input int kind);
    case (kind)
      KIND_SHORT:  return 2;
      KIND_MEDIUM: return 4;
      KIND_WHOLE:  return 6;
      default:     return 2;
    endcase
  endfunction

  function automatic int trials_argument(input int kind, input int code);
    int subframes;
    if (kind == KIND_OLDER) begin
      subframes = 16 * code;
    end else begin
      subframes = code + 1;
    end
    return 30 * subframes + 2;
  endfunction

  function automatic int leading_one(input int value);
    int position;
    position = 0;
    for (int bit_index = 1; bit_index <= 10; bit_index++) begin
      if (value >= (1 << bit_index)) begin
        position = bit_index;
      end
    end
    return position;
  endfunction

  function automatic int fraction_of(input int value);
    return ((value << (10 - leading_one(value))) >> 4) & 63;
  endfunction

  function automatic logic [15:0] threshold_reset(input int kind);
    case (kind)
      KIND_SHORT:  return THR_SHORT_RESET;
      KIND_MEDIUM: return THR_MEDIUM_RESET;
      KIND_WHOLE:  return THR_WHOLE_RESET;
      default:     return THR_OLDER_RESET;
    endcase
  endfunction

  // Leading-one normalization of the odd argument 2 half + 1, as {e, j}.
  function automatic logic [9:0] normalize(input logic [9:0] half);
    logic [10:0] argument;
    logic [3:0]  exponent;
    argument = {half, 1'b1};
    exponent = 4'd0;
    for (int bit_index = 1; bit_index <= 10; bit_index++) begin
      if (argument[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
    return {exponent, 6'((argument << (4'd10 - exponent)) >> 4)};
  endfunction

  function automatic logic [12:0] exponent_base(input logic [3:0] exponent);
    return 13'(LN2 * int'(exponent));
  endfunction

  // table entries
  logic        [9:0]  log_entry [0:63];
  logic signed [14:0] cx_entry  [0:15];

  for (genvar entry = 0; entry < 64; entry++) begin : g_log_entry
    assign log_entry[entry] = log_table[10*entry +: 10];
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_cx_entry
    assign cx_entry[entry] = cx_table[15*entry +: 15];
  end

  // ==========================================================================
  // Stage 1: state check and arguments (E5 to E6)
  // ==========================================================================

  logic [9:0] sum;
  logic [5:0] length;
  logic [5:0] short_sum;
  logic [7:0] medium_sum;
  logic [1:0] reserved;

  assign sum        = in_state[9:0];
  assign length     = in_state[15:10];
  assign short_sum  = in_state[21:16];
  assign medium_sum = in_state[29:22];
  assign reserved   = in_state[31:30];

  // scale limits 15 m
  logic [2:0]  short_subframes;
  logic [4:0]  medium_subframes;
  logic [6:0]  whole_subframes;
  logic [6:0]  short_limit;
  logic [8:0]  medium_limit;
  logic [10:0] whole_limit;

  assign short_subframes  = {1'b0, length[1:0]} + 3'd1;
  assign medium_subframes = {1'b0, length[3:0]} + 5'd1;
  assign whole_subframes  = {1'b0, length} + 7'd1;
  assign short_limit      = {short_subframes, 4'b0} - {4'b0, short_subframes};
  assign medium_limit     = {medium_subframes, 4'b0} - {4'b0, medium_subframes};
  assign whole_limit      = {whole_subframes, 4'b0} - {4'b0, whole_subframes};

  // complement sums 15 m - A, negative for an invalid word
  logic [7:0]  short_rest;
  logic [9:0]  medium_rest;
  logic [10:0] whole_rest;
  logic        state_valid;

  assign short_rest  = {1'b0, short_limit} - {2'b0, short_sum};
  assign medium_rest = {1'b0, medium_limit} - {2'b0, medium_sum};
  assign whole_rest  = whole_limit - {1'b0, sum};
  assign state_valid = (reserved == 2'b00) && !short_rest[7] && !medium_rest[9] && !whole_rest[10];

  // E6 lane register
  logic        e6_valid;
  logic        e6_switch;
  logic [11:0] e6_index;
  logic        e6_restart;
  logic [3:0]  e6_count;
  logic [9:0]  e6_sum;
  logic [5:0]  e6_length;
  logic [5:0]  e6_short_sum;
  logic [7:0]  e6_medium_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e6_valid  <= 1'b0;
      e6_switch <= 1'b0;
    end else begin
      e6_valid  <= in_valid;
      e6_switch <= in_switch;
    end
  end

  always_ff @(posedge clk) begin
    e6_index      <= in_index;
    e6_restart    <= in_restart || !state_valid;
    e6_count      <= in_count;
    e6_sum        <= sum;
    e6_length     <= length;
    e6_short_sum  <= short_sum;
    e6_medium_sum <= medium_sum;
  end

  // ==========================================================================
  // Stage 2: table lookups (E6 to E7)
  // ==========================================================================

  logic               e7_valid;
  logic               e7_switch;
  logic [11:0]        e7_index;
  logic               e7_restart;
  logic [3:0]         e7_count;
  logic [9:0]         e7_sum;
  logic [5:0]         e7_length;
  logic [5:0]         e7_short_sum;
  logic [7:0]         e7_medium_sum;
  logic signed [14:0] e7_cx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e7_valid  <= 1'b0;
      e7_switch <= 1'b0;
    end else begin
      e7_valid  <= e6_valid;
      e7_switch <= e6_switch;
    end
  end

  always_ff @(posedge clk) begin
    e7_index      <= e6_index;
    e7_restart    <= e6_restart;
    e7_count      <= e6_count;
    e7_sum        <= e6_sum;
    e7_length     <= e6_length;
    e7_short_sum  <= e6_short_sum;
    e7_medium_sum <= e6_medium_sum;
    e7_cx         <= cx_entry[e6_count];
  end

  // ==========================================================================
  // Stage 3: log-likelihood ratio (E7 to E8)
  // ==========================================================================

  logic        e8_valid;
  logic        e8_switch;
  logic [11:0] e8_index;
  logic        e8_restart;
  logic [3:0]  e8_count;
  logic [9:0]  e8_sum;
  logic [5:0]  e8_length;
  logic [5:0]  e8_short_sum;
  logic [7:0]  e8_medium_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e8_valid  <= 1'b0;
      e8_switch <= 1'b0;
    end else begin
      e8_valid  <= e7_valid;
      e8_switch <= e7_switch;
    end
  end

  always_ff @(posedge clk) begin
    e8_index      <= e7_index;
    e8_restart    <= e7_restart;
    e8_count      <= e7_count;
    e8_sum        <= e7_sum;
    e8_length     <= e7_length;
    e8_short_sum  <= e7_short_sum;
    e8_medium_sum <= e7_medium_sum;
  end

  // ==========================================================================
  // Scales: stages 1 to 4 of each tested scale
  // ==========================================================================

  logic [3:0] scale_fail;

  for (genvar kind = 0; kind < 4; kind++) begin : g_scale
    if (TESTED[kind]) begin : g_tested

      localparam int CODE_WIDTH = code_width(kind);
      localparam int CODES      = 1 << CODE_WIDTH;

      // scale sums A and 15 m - A
      logic [9:0] hits;
      logic [9:0] misses;

      if (kind == KIND_SHORT) begin : g_short
        assign hits   = {4'b0, short_sum};
        assign misses = {3'b0, short_rest[6:0]};
      end else if (kind == KIND_MEDIUM) begin : g_medium
        assign hits   = {2'b0, medium_sum};
        assign misses = {1'b0, medium_rest[8:0]};
      end else if (kind == KIND_WHOLE) begin : g_whole
        assign hits   = sum;
        assign misses = whole_rest[9:0];
      end else begin : g_older
        logic [9:0]  older_limit;
        logic [10:0] older_hits;
        logic [11:0] older_misses;

        // A is clamped to 0 to 15 m; both ends are decided from the signs
        assign older_limit  = {length[5:4], 8'b0} - {4'b0, length[5:4], 4'b0};
        assign older_hits   = {1'b0, sum} - {3'b0, medium_sum};
        assign older_misses = {2'b0, older_limit} - {2'b0, sum} + {4'b0, medium_sum};

        always_comb begin
          if (older_hits[10]) begin
            hits   = 10'd0;
            misses = older_limit;
          end else if (older_misses[11]) begin
            hits   = older_limit;
            misses = 10'd0;
          end else begin
            hits   = older_hits[9:0];
            misses = older_misses[9:0];
          end
        end
      end

      // E6 normalized arguments
      logic [3:0] hits_exponent;
      logic [5:0] hits_fraction;
      logic [3:0] misses_exponent;
      logic [5:0] misses_fraction;

      always_ff @(posedge clk) begin
        {hits_exponent, hits_fraction}     <= normalize(hits);
        {misses_exponent, misses_fraction} <= normalize(misses);
      end

      // Ln(30 m + 2) choices, one for each possible m of the scale
      logic [CODE_WIDTH-1:0] trials_code;
      logic [9:0]            trials_log  [0:CODES-1];
      logic [12:0]           trials_base [0:CODES-1];

      if (kind == KIND_OLDER) begin : g_older_code
        assign trials_code = e6_length[5:4];
      end else begin : g_length_code
        assign trials_code = e6_length[CODE_WIDTH-1:0];
      end

      for (genvar code = 0; code < CODES; code++) begin : g_trials
        localparam int TRIALS = trials_argument(kind, code);
        assign trials_log[code]  = log_entry[fraction_of(TRIALS)];
        assign trials_base[code] = 13'(LN2 * leading_one(TRIALS));
      end

      // E7 table logarithms
      logic [12:0] ln_trials;
      logic [12:0] ln_hits;
      logic [12:0] ln_misses;

      always_ff @(posedge clk) begin
        ln_trials <= trials_base[trials_code] + {3'b0, trials_log[trials_code]};
        ln_hits   <= exponent_base(hits_exponent) + {3'b0, log_entry[hits_fraction]};
        ln_misses <= exponent_base(misses_exponent) + {3'b0, log_entry[misses_fraction]};
      end

      // x Ln(2A + 1) + (15 - x) Ln(2B + 1) as four terms, since 15 - x is ~x
      logic [12:0] term [0:3];

      for (genvar weight = 0; weight < 4; weight++) begin : g_term
        assign term[weight] = e7_count[weight] ? ln_hits : ln_misses;
      end

      // E8 ratio
      logic signed [18:0] llr;

      always_ff @(posedge clk) begin
        llr <= {{4{e7_cx[14]}}, e7_cx}
             + {2'b0, ln_trials, 4'b0}
             - {6'b0, ln_trials}
             - {6'b0, term[0]}
             - {5'b0, term[1], 1'b0}
             - {4'b0, term[2], 2'b0}
             - {3'b0, term[3], 3'b0};
      end

      // active threshold, switched by the tagged pair in the compare stage
      logic [15:0] active_threshold;
      logic [15:0] threshold;

      assign threshold = e8_switch ? pending_thr[16*kind +: 16] : active_threshold;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          active_threshold <= threshold_reset(kind);
        end else if (e8_switch) begin
          active_threshold <= pending_thr[16*kind +: 16];
        end
      end

      // compare
      if (kind == KIND_OLDER) begin : g_older_fail
        assign scale_fail[kind] = (e8_length[5:4] != 2'b00) && (llr > $signed({3'b0, threshold}));
      end else begin : g_fail
        assign scale_fail[kind] = llr > $signed({3'b0, threshold});
      end

    end else begin : g_untested
      assign scale_fail[kind] = 1'b0;
    end
  end

  // ==========================================================================
  // Stage 4: decision (E8 to E9)
  // ==========================================================================

  logic action_restart;
  logic action_short;
  logic action_medium;

  assign action_restart = e8_restart || scale_fail[KIND_SHORT];
  assign action_short   = !action_restart && (scale_fail[KIND_MEDIUM] || (NSCALES == 2 && scale_fail[KIND_WHOLE]));
  assign action_medium  = !action_restart && !action_short && NSCALES >= 3 && (scale_fail[KIND_WHOLE] || scale_fail[KIND_OLDER]);

  logic        e9_valid;
  logic        e9_switch;
  logic [11:0] e9_index;
  logic        e9_restart;
  logic        e9_short;
  logic        e9_medium;
  logic        e9_halve;
  logic [3:0]  e9_count;
  logic [9:0]  e9_sum;
  logic [5:0]  e9_length;
  logic [5:0]  e9_short_sum;
  logic [7:0]  e9_medium_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e9_valid  <= 1'b0;
      e9_switch <= 1'b0;
    end else begin
      e9_valid  <= e8_valid;
      e9_switch <= e8_switch;
    end
  end

  always_ff @(posedge clk) begin
    e9_index      <= e8_index;
    e9_restart    <= action_restart;
    e9_short      <= action_short;
    e9_medium     <= action_medium;
    e9_halve      <= !action_restart && !action_short && !action_medium && e8_length == 6'd63;
    e9_count      <= e8_count;
    e9_sum        <= e8_sum;
    e9_length     <= e8_length;
    e9_short_sum  <= e8_short_sum;
    e9_medium_sum <= e8_medium_sum;
  end

  // ==========================================================================
  // Stage 5: new state (E9 to the E10 registers outside the lane)
  // ==========================================================================

  logic       round_up;
  logic [9:0] sum_base;
  logic [9:0] new_sum;
  logic [5:0] new_length;
  logic [6:0] short_grown;
  logic [7:0] medium_grown;
  logic [5:0] new_short_sum;
  logic [7:0] new_medium_sum;

  // a full window is halved with rounding to even before it grows
  assign round_up = e9_halve && e9_sum[0] && e9_sum[1];

  always_comb begin
    if (e9_restart) begin
      sum_base = 10'd0;
    end else if (e9_short) begin
      sum_base = {4'b0, e9_short_sum};
    end else if (e9_medium) begin
      sum_base = {2'b0, e9_medium_sum};
    end else if (e9_halve) begin
      sum_base = {1'b0, e9_sum[9:1]};
    end else begin
      sum_base = e9_sum;
    end
  end

  assign new_sum = sum_base + {6'b0, e9_count} + {9'b0, round_up};

  always_comb begin
    if (e9_restart) begin
      new_length = 6'd0;
    end else if (e9_short) begin
      new_length = {3'b0, {1'b0, e9_length[1:0]} + 3'd1};
    end else if (e9_medium) begin
      new_length = {1'b0, e9_length[3:0] + 5'd1};
    end else if (e9_halve) begin
      new_length = 6'd32;
    end else begin
      new_length = e9_length + 6'd1;
    end
  end

  assign short_grown  = {1'b0, e9_short_sum} + {3'b0, e9_count};
  assign medium_grown = e9_medium_sum + {4'b0, e9_count};

  always_comb begin
    if (e9_restart || e9_length[1:0] == 2'b11) begin
      new_short_sum = {2'b0, e9_count};
    end else begin
      new_short_sum = short_grown[5:0];
    end
  end

  always_comb begin
    if (e9_short) begin
      new_medium_sum = {1'b0, short_grown};
    end else if (e9_restart || e9_length[3:0] == 4'b1111) begin
      new_medium_sum = {4'b0, e9_count};
    end else begin
      new_medium_sum = medium_grown;
    end
  end

  // lane outputs
  assign out_valid  = e9_valid;
  assign out_index  = e9_index;
  assign out_switch = e9_switch;
  assign out_state  = {2'b00, new_medium_sum, new_short_sum, new_length, new_sum};
  assign busy       = e6_valid || e7_valid || e8_valid || e9_valid;

endmodule

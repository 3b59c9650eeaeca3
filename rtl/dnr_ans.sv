// ----------------------------------------------------------------------------
// dnr_ans.sv: Anscombe output by exact integer square root
// ----------------------------------------------------------------------------

module dnr_ans (
  input  logic        clk,
  input  logic        rst_n,

  // weighted average rates (E49)
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_sol,
  input  logic [11:0] in_rate_even,
  input  logic [11:0] in_rate_odd,

  // output register (E52)
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_sol,
  output logic [19:0] pix_out_data,

  output logic        busy
);

  // Y = floor(sqrt(256 Q + 24576)) = floor(sqrt(256 (Q + 96))), digit by
  // digit. The bit pairs of the radicand are the six pairs of Q + 96 followed
  // by four zero pairs.

  typedef struct packed {
    logic [12:0] remainder;
    logic [9:0]  root;
  } root_t;

  // one digit from the remainder, the root so far and the next bit pair
  function automatic root_t root_step(
    input root_t      current,
    input logic [1:0] digit
  );
    logic [12:0] partial;
    logic [12:0] trial;

    partial = {current.remainder[10:0], digit};
    trial   = {1'b0, current.root, 2'b01};
    if (partial >= trial) begin
      root_step.remainder = partial - trial;
      root_step.root      = {current.root[8:0], 1'b1};
    end else begin
      root_step.remainder = partial;
      root_step.root      = {current.root[8:0], 1'b0};
    end
  endfunction

  // ==========================================================================
  // Tags
  // ==========================================================================

  logic [1:0] valid_stage;
  logic [1:0] sof_stage;
  logic [1:0] sol_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= 2'd0;
    end else begin
      valid_stage <= {valid_stage[0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    sof_stage <= {sof_stage[0], in_sof};
    sol_stage <= {sol_stage[0], in_sol};
  end

  assign busy = |valid_stage | pix_out_valid;

  // ==========================================================================
  // Square root, both pixels
  // ==========================================================================

  logic [11:0] rate     [0:1];
  logic [3:0]  low_bits [0:1];
  logic [4:0]  remainder_stage1 [0:1];
  logic [3:0]  root_stage1      [0:1];
  logic [7:0]  remainder_stage2 [0:1];
  logic [6:0]  root_stage2      [0:1];
  logic [9:0]  root_final       [0:1];

  assign rate[0] = in_rate_even;
  assign rate[1] = in_rate_odd;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel

    logic [11:0] offset_rate;
    root_t       step_first [0:3];
    root_t       step_second [0:2];
    root_t       step_third [0:2];

    // first four digits (E50)
    assign offset_rate = rate[pixel] + 12'd96;

    always_comb begin
      step_first[0] = root_step('0, offset_rate[11:10]);
      step_first[1] = root_step(step_first[0], offset_rate[9:8]);
      step_first[2] = root_step(step_first[1], offset_rate[7:6]);
      step_first[3] = root_step(step_first[2], offset_rate[5:4]);
    end

    always_ff @(posedge clk) begin
      remainder_stage1[pixel] <= step_first[3].remainder[4:0];
      root_stage1[pixel]      <= step_first[3].root[3:0];
      low_bits[pixel]         <= offset_rate[3:0];
    end

    // last two pairs of Q + 96 and the first zero pair (E51)
    always_comb begin
      step_second[0] = root_step({13'(remainder_stage1[pixel]), 10'(root_stage1[pixel])}, low_bits[pixel][3:2]);
      step_second[1] = root_step(step_second[0], low_bits[pixel][1:0]);
      step_second[2] = root_step(step_second[1], 2'b00);
    end

    always_ff @(posedge clk) begin
      remainder_stage2[pixel] <= step_second[2].remainder[7:0];
      root_stage2[pixel]      <= step_second[2].root[6:0];
    end

    // remaining zero pairs (E52)
    always_comb begin
      step_third[0] = root_step({13'(remainder_stage2[pixel]), 10'(root_stage2[pixel])}, 2'b00);
      step_third[1] = root_step(step_third[0], 2'b00);
      step_third[2] = root_step(step_third[1], 2'b00);
    end

    assign root_final[pixel] = step_third[2].root;

  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // every output bit is zero when the slot holds no valid pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sof   <= 1'b0;
      pix_out_sol   <= 1'b0;
      pix_out_data  <= 20'd0;
    end else begin
      pix_out_valid <= valid_stage[1];
      pix_out_sof   <= valid_stage[1] & sof_stage[1];
      pix_out_sol   <= valid_stage[1] & sol_stage[1];
      pix_out_data  <= valid_stage[1] ? {root_final[1], root_final[0]} : 20'd0;
    end
  end

endmodule

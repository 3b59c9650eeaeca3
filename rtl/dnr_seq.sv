// ----------------------------------------------------------------------------
// dnr_seq.sv: input sequencer and pair addressing
// ----------------------------------------------------------------------------

module dnr_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic [7:0]  pix_in_data,
  input  logic        enable,
  input  logic        commit_pending,
  output logic        seq_valid,
  output logic [11:0] seq_index,
  output logic        seq_restart,
  output logic        seq_switch,
  output logic [7:0]  seq_count,
  output logic        seq_error,
  output logic        seq_done,
  output logic        restart_flag,
  output logic        busy
);

  // ==========================================================================
  // Input register (E0)
  // ==========================================================================

  logic       input_valid;
  logic       input_sof;
  logic       input_sol;
  logic [7:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_sof   <= 1'b0;
      input_sol   <= 1'b0;
    end else begin
      input_valid <= pix_in_valid;
      input_sof   <= pix_in_sof;
      input_sol   <= pix_in_sol;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= pix_in_data;
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_WAIT = 2'd0,
    STATE_RUN  = 2'd1,
    STATE_DONE = 2'd2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [11:0] next_index;
  logic        start;
  logic        in_order;
  logic        last;
  logic        accept;
  logic        error;
  logic        done;

  assign start    = input_valid && input_sof && input_sol;
  assign in_order = input_valid && !input_sof && (input_sol == (next_index[4:0] == 5'd0));
  assign last     = next_index == 12'd4095;

  always_comb begin
    state_next = state;
    accept     = 1'b0;
    error      = 1'b0;
    done       = 1'b0;
    if (enable) begin
      case (state)
        STATE_RUN: begin
          accept = start || in_order;
          error  = !in_order;
          if (in_order && last) begin
            state_next = STATE_DONE;
            done       = 1'b1;
          end else if (!start && !in_order) begin
            state_next = STATE_WAIT;
          end
        end
        STATE_DONE: begin
          accept = start;
          error  = input_valid && !start;
          if (start) begin
            state_next = STATE_RUN;
          end else if (input_valid) begin
            state_next = STATE_WAIT;
          end
        end
        default: begin
          accept = start;
          error  = input_valid && input_sof && !input_sol;
          if (start) begin
            state_next = STATE_RUN;
          end
        end
      endcase
    end else begin
      state_next = STATE_WAIT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_WAIT;
      next_index <= 12'd0;
    end else begin
      state <= state_next;
      if (accept) begin
        next_index <= (start ? 12'd0 : next_index) + 12'd1;
      end
    end
  end

  // ==========================================================================
  // Restart flag and switch tag
  // ==========================================================================

  logic enable_last;
  logic enable_rise;
  logic restart_now;
  logic switch_issued;
  logic switch_now;

  assign enable_rise = enable && !enable_last;
  assign restart_now = restart_flag || enable_rise || error;
  assign switch_now  = accept && start && commit_pending && !switch_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last   <= 1'b0;
      restart_flag  <= 1'b1;
      switch_issued <= 1'b0;
    end else begin
      enable_last <= enable;
      if (enable_rise || error) begin
        restart_flag <= 1'b1;
      end else if (done) begin
        restart_flag <= 1'b0;
      end
      if (!commit_pending) begin
        switch_issued <= 1'b0;
      end else if (switch_now) begin
        switch_issued <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sequencer register (E1)
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid  <= 1'b0;
      seq_switch <= 1'b0;
      seq_error  <= 1'b0;
      seq_done   <= 1'b0;
    end else begin
      seq_valid  <= accept;
      seq_switch <= switch_now;
      seq_error  <= error;
      seq_done   <= done;
    end
  end

  always_ff @(posedge clk) begin
    seq_index   <= start ? 12'd0 : next_index;
    seq_restart <= restart_now;
    seq_count   <= input_data;
  end

  assign busy = seq_valid;

endmodule

// ============================================================================
// segment_control.sv : bank states and segment sequencing
// ============================================================================

module segment_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  cfg_threshold,
  input  logic [3:0]  cfg_shift,
  input  logic [2:0]  cfg_neighbours,
  input  logic [1:0]  cfg_passes,
  output logic        sts_busy,

  output logic        target_valid,
  output logic        target_bank,
  output logic [7:0]  load_limit_0,
  output logic [7:0]  load_limit_1,
  input  logic        load_begin,
  input  logic        load_done,
  input  logic        load_bank,
  input  logic [2:0]  load_antenna,
  input  logic        load_flagged,

  output logic        seg_start,
  output logic        engine_bank,
  output logic [2:0]  seg_antenna,
  output logic        seg_flagged,
  output logic [7:0]  seg_threshold,
  output logic [3:0]  seg_shift,
  output logic [2:0]  seg_neighbours,
  output logic [1:0]  seg_passes,
  input  logic        engine_done,
  input  logic        tap_done,
  input  logic [15:0] seg_floor,

  output logic        drain_start,
  output logic        drain_start_bank,
  output logic [15:0] drain_start_floor,
  input  logic        drain_idle,
  input  logic        drain_release,
  input  logic [7:0]  drain_count
);

  typedef enum logic [2:0] {
    FREE,
    LOADING,
    LOADED,
    PROCESSING,
    DONE,
    DRAINING
  } bank_state_t;

  bank_state_t state [2];
  logic        refill [2];
  logic [2:0]  antenna [2];
  logic        flagged [2];
  logic [15:0] floor_value [2];
  logic        draining_bank;

  // ==========================================================================
  // Next segment for the engine and the transmitter
  // ==========================================================================

  logic engine_idle;
  logic start_ready;
  logic start_choice;
  logic drain_ready;
  logic drain_choice;

  // at most one bank is loaded and one done at a time, which keeps the order
  assign engine_idle  = state[0] != PROCESSING && state[1] != PROCESSING && !seg_start;
  assign start_choice = state[1] == LOADED;
  assign start_ready  = engine_idle && (state[0] == LOADED || state[1] == LOADED);
  assign drain_choice = state[1] == DONE;
  assign drain_ready  = drain_idle && !drain_start && (state[0] == DONE || state[1] == DONE);

  // ==========================================================================
  // Bank states
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        state[bank]  <= FREE;
        refill[bank] <= 1'b0;
      end
      seg_start     <= 1'b0;
      drain_start   <= 1'b0;
      engine_bank   <= 1'b0;
      draining_bank <= 1'b0;
      sts_busy      <= 1'b0;
    end else begin
      seg_start   <= start_ready;
      drain_start <= drain_ready;

      if (start_ready) begin
        state[start_choice] <= PROCESSING;
        engine_bank         <= start_choice;
      end

      if (engine_done) begin
        state[engine_bank] <= DONE;
      end

      if (drain_ready) begin
        state[drain_choice] <= DRAINING;
        draining_bank       <= drain_choice;
      end

      // A block may begin in a bank that is still draining, behind the
      // transmitter, and the release then hands the bank to the receiver.
      for (int bank = 0; bank < 2; bank++) begin
        if (drain_release && draining_bank == 1'(bank)) begin
          if (refill[bank] || (load_begin && load_bank == 1'(bank))) begin
            state[bank] <= LOADING;
          end else begin
            state[bank] <= FREE;
          end
          refill[bank] <= 1'b0;
        end else if (load_begin && load_bank == 1'(bank)) begin
          if (state[bank] == DRAINING) begin
            refill[bank] <= 1'b1;
          end else begin
            state[bank] <= LOADING;
          end
        end
      end

      if (load_done) begin
        state[load_bank] <= LOADED;
      end

      sts_busy <= state[0] != FREE || state[1] != FREE || load_begin;
    end
  end

  // ==========================================================================
  // Receiver target
  // ==========================================================================

  logic open [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      open[bank] = state[bank] == FREE || (state[bank] == DRAINING && !refill[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_bank  <= 1'b0;
    end else begin
      target_valid <= open[0] || open[1];
      if (state[0] == FREE) begin
        target_bank <= 1'b0;
      end else if (state[1] == FREE) begin
        target_bank <= 1'b1;
      end else begin
        target_bank <= open[1];
      end
    end
  end

  assign load_limit_0 = (state[0] == DRAINING) ? drain_count : 8'd128;
  assign load_limit_1 = (state[1] == DRAINING) ? drain_count : 8'd128;

  // ==========================================================================
  // Segment fields
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load_done) begin
      antenna[load_bank] <= load_antenna;
      flagged[load_bank] <= load_flagged;
    end
    if (tap_done) begin
      floor_value[engine_bank] <= seg_floor;
    end
    if (start_ready) begin
      seg_antenna    <= antenna[start_choice];
      seg_flagged    <= flagged[start_choice];
      seg_threshold  <= cfg_threshold;
      seg_shift      <= cfg_shift;
      seg_neighbours <= cfg_neighbours;
      seg_passes     <= cfg_passes;
    end
    if (drain_ready) begin
      drain_start_bank  <= drain_choice;
      drain_start_floor <= floor_value[drain_choice];
    end
  end

endmodule

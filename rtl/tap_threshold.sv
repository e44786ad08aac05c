// ============================================================================
// tap_threshold.sv : noise floor passes, tap mask and widening
// ============================================================================

module tap_threshold
  import power_float::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic                     seg_start,
  input  logic                     seg_flagged,
  input  logic [7:0]               seg_threshold,
  input  logic [2:0]               seg_neighbours,
  input  logic [1:0]               seg_passes,

  input  logic                     sample_valid,
  input  logic                     sample_compare,
  input  logic [6:0]               sample_word,
  input  logic [4*POWER_WIDTH-1:0] sample_power,
  output logic                     sweep_start,

  output logic                     tap_done,
  output logic [15:0]              seg_floor,
  input  logic [6:0]               mask_word,
  output logic [3:0]               mask_bits
);

  // --------------------------------------------------------------------------
  // Segment settings
  // --------------------------------------------------------------------------

  logic       flagged;
  logic [7:0] threshold;
  logic [2:0] neighbours;
  logic [1:0] passes;

  always_ff @(posedge clk) begin
    if (seg_start) begin
      flagged    <= seg_flagged;
      threshold  <= seg_threshold;
      neighbours <= seg_neighbours;
      passes     <= seg_passes;
    end
  end

  // --------------------------------------------------------------------------
  // Compare stage
  // --------------------------------------------------------------------------

  logic [49:0]            product;
  logic [45:0]            threshold_level;
  logic [3:0]             keep;
  logic                   lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic [POWER_WIDTH-1:0] lane_power  [4];
  logic [3:0]             lane_reject;

  assign threshold_level = product[49:4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      keep[j] = 46'(sample_power[POWER_WIDTH*j +: POWER_WIDTH]) > threshold_level;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_first <= sample_word == 7'd0;
    lane_last  <= sample_word == 7'd127;
    for (int j = 0; j < 4; j++) begin
      if (sample_compare && keep[j]) begin
        lane_power[j] <= '0;
      end else begin
        lane_power[j] <= sample_power[POWER_WIDTH*j +: POWER_WIDTH];
      end
      lane_reject[j] <= sample_compare && !keep[j];
    end
  end

  // --------------------------------------------------------------------------
  // Sum and count of rejected taps
  // --------------------------------------------------------------------------

  logic                   pair_valid;
  logic                   pair_first;
  logic                   pair_last;
  logic [POWER_WIDTH:0]   pair_power [2];
  logic [1:0]             pair_count [2];
  logic                   quad_valid;
  logic                   quad_first;
  logic                   quad_last;
  logic [POWER_WIDTH+1:0] quad_power;
  logic [2:0]             quad_count;
  logic [50:0]            sweep_sum;
  logic [9:0]             sweep_count;
  logic                   sum_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      sum_ready  <= 1'b0;
    end else begin
      pair_valid <= lane_valid;
      quad_valid <= pair_valid;
      sum_ready  <= quad_valid && quad_last;
    end
  end

  always_ff @(posedge clk) begin
    pair_first    <= lane_first;
    pair_last     <= lane_last;
    pair_power[0] <= lane_power[0] + lane_power[1];
    pair_power[1] <= lane_power[2] + lane_power[3];
    pair_count[0] <= lane_reject[0] + lane_reject[1];
    pair_count[1] <= lane_reject[2] + lane_reject[3];

    quad_first <= pair_first;
    quad_last  <= pair_last;
    quad_power <= pair_power[0] + pair_power[1];
    quad_count <= pair_count[0] + pair_count[1];
  end

  // word 0 of every sweep restarts the sums
  always_ff @(posedge clk) begin
    if (quad_valid && quad_first) begin
      sweep_sum   <= 51'(quad_power);
      sweep_count <= 10'(quad_count);
    end else if (quad_valid) begin
      sweep_sum   <= sweep_sum + 51'(quad_power);
      sweep_count <= sweep_count + 10'(quad_count);
    end
  end

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    UPDATE,
    MULTIPLY,
    SWEEP,
    DIVIDE,
    NEXT,
    ENCODE,
    REPORT
  } state_t;

  state_t     state;
  logic [1:0] pass;
  logic [2:0] multiply_step;
  logic [4:0] divide_step;
  logic [2:0] widen_count;
  logic       final_pass;
  logic       mask_fill;
  logic       widen_start;
  logic       divide_start;
  logic       divide_end;

  // sweep_start is raised at MULTIPLY step 3 so that the first sample
  // reaches the compare stage in the cycle after the product is complete.
  assign final_pass   = flagged || pass == passes;
  assign sweep_start  = state == MULTIPLY && multiply_step == 3'd3;
  assign mask_fill    = state == UPDATE && sum_ready && (flagged || passes == 2'd0);
  assign widen_start  = state == SWEEP && sum_ready && final_pass;
  assign divide_start = state == SWEEP && sum_ready && sweep_count != 10'd0;
  assign divide_end   = state == DIVIDE && divide_step == 5'd20;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      tap_done <= 1'b0;
    end else begin
      tap_done <= 1'b0;
      case (state)
        IDLE: begin
          if (seg_start) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (sum_ready) begin
            state <= NEXT;
          end
        end
        MULTIPLY: begin
          if (multiply_step == 3'd7) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (divide_start) begin
            state <= DIVIDE;
          end else if (sum_ready) begin
            state <= NEXT;
          end
        end
        DIVIDE: begin
          if (divide_end) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          if (final_pass) begin
            state <= ENCODE;
          end else begin
            state <= MULTIPLY;
          end
        end
        ENCODE: begin
          state <= REPORT;
        end
        REPORT: begin
          if (widen_count == 3'd0) begin
            state    <= IDLE;
            tap_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      pass <= 2'd0;
    end else if (state == NEXT && !final_pass) begin
      pass <= pass + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      widen_count <= '0;
    end else if (widen_start) begin
      widen_count <= neighbours;
    end else if (widen_count != 3'd0) begin
      widen_count <= widen_count - 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Threshold level
  // --------------------------------------------------------------------------

  // Shift-and-add over the bits of thr, most significant first. The product
  // is complete after the eighth MULTIPLY cycle and holds through the sweep.
  logic [POWER_WIDTH-1:0] floor_level;

  always_ff @(posedge clk) begin
    if (state == NEXT) begin
      multiply_step <= '0;
      product       <= '0;
    end else if (state == MULTIPLY) begin
      multiply_step <= multiply_step + 3'd1;
      if (threshold[3'd7 - multiply_step]) begin
        product <= {product[48:0], 1'b0} + 50'(floor_level);
      end else begin
        product <= {product[48:0], 1'b0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  // Radix-4 restoring division, two quotient bits a cycle, with the three
  // divisor multiples compared in parallel. Every rejected power is below
  // 2^42, so the quotient fits 42 bits and the remainder starts from the
  // top nine bits of the sum.
  logic [8:0]             remainder;
  logic [POWER_WIDTH-1:0] quotient;
  logic [10:0]            divisor_double;
  logic [11:0]            divisor_triple;
  logic [10:0]            trial;
  logic [11:0]            difference [1:3];
  logic [1:0]             digit;

  always_comb begin
    trial         = {remainder, quotient[POWER_WIDTH-1 -: 2]};
    difference[1] = 12'(trial) - 12'(sweep_count);
    difference[2] = 12'(trial) - 12'(divisor_double);
    difference[3] = 12'(trial) - 12'(divisor_triple);
    if (!difference[3][11]) begin
      digit = 2'd3;
    end else if (!difference[2][11]) begin
      digit = 2'd2;
    end else if (!difference[1][11]) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      remainder      <= sweep_sum[50:42];
      quotient       <= sweep_sum[41:0];
      divisor_double <= {sweep_count, 1'b0};
      divisor_triple <= {sweep_count, 1'b0} + 12'(sweep_count);
      divide_step    <= '0;
    end else if (state == DIVIDE) begin
      case (digit)
        2'd3:    remainder <= difference[3][8:0];
        2'd2:    remainder <= difference[2][8:0];
        2'd1:    remainder <= difference[1][8:0];
        default: remainder <= trial[8:0];
      endcase
      quotient    <= {quotient[POWER_WIDTH-3:0], digit};
      divide_step <= divide_step + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Floor
  // --------------------------------------------------------------------------

  logic [5:0]    floor_lead;
  logic [43:0]   floor_value;
  power_normal_t floor_normal;

  always_ff @(posedge clk) begin
    if (state == UPDATE && sum_ready) begin
      floor_level <= flagged ? '0 : sweep_sum[50:9];
    end else if (divide_end) begin
      floor_level <= {quotient[POWER_WIDTH-3:0], digit};
    end
  end

  // encode over the NEXT and ENCODE cycles
  always_ff @(posedge clk) begin
    floor_lead   <= power_lead(44'(floor_level));
    floor_value  <= 44'(floor_level);
    floor_normal <= power_align(floor_value, floor_lead);
    if (state == REPORT) begin
      seg_floor <= power_round(floor_normal);
    end
  end

  // --------------------------------------------------------------------------
  // Tap mask
  // --------------------------------------------------------------------------

  // The mask is held in natural tap order. Tap bitrev9(4w + j) of sample
  // word w is mask bit {j[0], j[1], bitrev7(w)}. A compare sample is written
  // a cycle after its compare, through a registered one-hot row enable, to
  // keep the 512-bit write decode off the compare path. The last write of a
  // sweep still lands three cycles before the widening can start.
  logic         mask_clk;
  logic         mask_enable;
  logic         mask_write;
  logic [127:0] mask_row;
  logic [3:0]   mask_keep;
  logic [511:0] mask;
  logic [6:0]   sample_group;
  logic [6:0]   mask_group;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      sample_group[i] = sample_word[6-i];
      mask_group[i]   = mask_word[6-i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_write <= 1'b0;
    end else begin
      mask_write <= sample_valid && sample_compare;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 128; row++) begin
      mask_row[row] <= sample_valid && sample_compare && sample_group == 7'(row);
    end
    mask_keep <= keep;
  end

  assign mask_enable = mask_fill || widen_count != 3'd0 || mask_write;

  clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (mask_enable),
    .test_mode (test_mode),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (mask_fill) begin
      mask <= '1;
    end else if (widen_count != 3'd0) begin
      mask <= mask | {mask[510:0], mask[511]} | {mask[0], mask[511:1]};
    end else begin
      for (int q = 0; q < 512; q++) begin
        if (mask_row[q % 128]) begin
          mask[q] <= mask_keep[{q[7], q[8]}];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    mask_bits <= {mask[{2'b11, mask_group}], mask[{2'b01, mask_group}],
                  mask[{2'b10, mask_group}], mask[{2'b00, mask_group}]};
  end

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------

  // Checks start at the first reset, because a random start state can show
  // any request pattern before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(seg_start && state != IDLE))
        else $error("tap_threshold: seg_start before tap_done");
      assert (!(sample_valid && sample_compare && state != SWEEP))
        else $error("tap_threshold: sweep sample before the threshold is final");
      assert (!(divide_start && 10'(sweep_sum[50:42]) >= sweep_count))
        else $error("tap_threshold: rejected mean above 2^42");
    end
  end

endmodule

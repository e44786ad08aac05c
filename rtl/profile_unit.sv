// ============================================================================
// profile_unit.sv : delay power profile update and sweeps
// ============================================================================

module profile_unit
  import power_float::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         seg_start,
  input  logic [2:0]   seg_antenna,
  input  logic         seg_flagged,
  input  logic [7:0]   seg_threshold,
  input  logic [3:0]   seg_shift,
  input  logic [2:0]   seg_neighbours,
  input  logic [1:0]   seg_passes,

  input  logic         pw_valid,
  input  logic [6:0]   pw_word,
  input  logic [127:0] pw_data,

  output logic         tap_done,
  output logic [15:0]  seg_floor,
  input  logic [6:0]   mask_word,
  output logic [3:0]   mask_bits,

  input  logic [7:0]   cfg_clear,
  output logic [7:0]   sts_clear_ack
);

  // --------------------------------------------------------------------------
  // Segment settings
  // --------------------------------------------------------------------------

  logic       update_active;
  logic [7:0] profile_valid;
  logic [2:0] antenna;
  logic       use_profile;
  logic       write_profile;
  logic [3:0] shift;
  logic       update_last;

  // A flagged segment and the first update after a clear store the tap power
  // unchanged. The stored value then reads as zero and the shift as 0.
  logic [7:0] clear_take;
  logic       use_next;

  assign use_next = !seg_flagged && profile_valid[seg_antenna] && !clear_take[seg_antenna];

  always_ff @(posedge clk) begin
    if (seg_start) begin
      antenna       <= seg_antenna;
      write_profile <= !seg_flagged;
      use_profile   <= use_next;
      shift         <= use_next ? seg_shift : 4'd0;
    end else if (clear_take[antenna]) begin
      use_profile   <= 1'b0;
      shift         <= 4'd0;
    end
  end

  // An update runs from the first tap power beat of an unflagged segment to
  // its last profile write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_active <= 1'b0;
    end else if (pw_valid && write_profile) begin
      update_active <= 1'b1;
    end else if (update_last) begin
      update_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Valid flags and clear handshake
  // --------------------------------------------------------------------------

  // A clear waits while an update runs, from its first tap power beat to its
  // last profile write, since the update has read the profile and sets the
  // flag again at its end. A clear of the segment's antenna taken before the
  // first beat makes the update store the tap power unchanged.
  logic clear_allowed;

  assign clear_allowed = !update_active && !(pw_valid && write_profile);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      clear_take[k] = cfg_clear[k] && !sts_clear_ack[k] && clear_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_valid <= '0;
      sts_clear_ack <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (clear_take[k]) begin
          profile_valid[k] <= 1'b0;
          sts_clear_ack[k] <= 1'b1;
        end else if (!cfg_clear[k]) begin
          sts_clear_ack[k] <= 1'b0;
        end
      end

      if (update_last && write_profile) begin
        profile_valid[antenna] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compare sweep addresses
  // --------------------------------------------------------------------------

  logic       sweep_start;
  logic       sweep_active;
  logic [6:0] sweep_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
    end else if (sweep_word == 7'd127) begin
      sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_word <= '0;
    end else if (sweep_active) begin
      sweep_word <= sweep_word + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Profile memory
  // --------------------------------------------------------------------------

  logic        read_enable;
  logic [6:0]  read_word;
  logic [63:0] read_data;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [63:0] write_data;

  assign read_enable = sweep_active || (pw_valid && use_profile);
  assign read_word   = sweep_active ? sweep_word : pw_word;

  profile_ram u_profile_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable),
    .read_address  ({antenna, read_word}),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // Read pipeline, stages 1 to 4
  // --------------------------------------------------------------------------

  // Stage n holds the beat or sweep word requested n cycles earlier. The
  // read data of a request is registered in profile_ram in stage 3.
  logic         beat_valid [1:4];
  logic         beat_sweep [1:4];
  logic [6:0]   beat_word  [1:4];
  logic [127:0] tap_power  [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 1; n <= 4; n++) begin
        beat_valid[n] <= 1'b0;
      end
    end else begin
      beat_valid[1] <= pw_valid || sweep_active;
      for (int n = 2; n <= 4; n++) begin
        beat_valid[n] <= beat_valid[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_sweep[1] <= sweep_active;
    beat_word[1]  <= read_word;
    tap_power[1]  <= pw_data;
    for (int n = 2; n <= 4; n++) begin
      beat_sweep[n] <= beat_sweep[n-1];
      beat_word[n]  <= beat_word[n-1];
      tap_power[n]  <= tap_power[n-1];
    end
  end

  // decode stored profile
  logic [POWER_WIDTH-1:0] profile_power [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (use_profile) begin
        profile_power[j] <= power_decode(read_data[16*j +: 16]);
      end else begin
        profile_power[j] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update pipeline, stages 5 to 10
  // --------------------------------------------------------------------------

  logic                   update_valid    [5:10];
  logic [6:0]             update_word     [5:10];
  logic signed [44:0]     update_step     [4];
  logic signed [44:0]     update_scaled   [4];
  logic [3:0]             update_round;
  logic [POWER_WIDTH-1:0] profile_old     [4];
  logic [POWER_WIDTH-1:0] profile_hold    [4];
  logic [43:0]            profile_next    [4];
  logic [43:0]            profile_value   [4];
  logic [5:0]             profile_lead    [4];
  power_normal_t          profile_normal  [4];
  logic [63:0]            profile_float;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 5; n <= 10; n++) begin
        update_valid[n] <= 1'b0;
      end
    end else begin
      update_valid[5] <= beat_valid[4] && !beat_sweep[4];
      for (int n = 6; n <= 10; n++) begin
        update_valid[n] <= update_valid[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    update_word[5] <= beat_word[4];
    for (int n = 6; n <= 10; n++) begin
      update_word[n] <= update_word[n-1];
    end
  end

  // difference, scaling and sum
  // The rounding offset of the shift is applied as the carry into the sum,
  // because (d + 2^(s-1)) >>> s equals (d >>> s) plus bit s-1 of d.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      update_step[j]   <= $signed({2'b00, tap_power[4][32*j +: 32], 11'd0})
                        - $signed({3'b000, profile_power[j]});
      profile_old[j]   <= profile_power[j];

      update_scaled[j] <= update_step[j] >>> shift;
      update_round[j]  <= shift != 4'd0 && update_step[j][{2'b00, shift} - 6'd1];
      profile_hold[j]  <= profile_old[j];

      profile_next[j]  <= 44'($signed({3'b000, profile_hold[j]}) + update_scaled[j] + 45'(update_round[j]));
    end
  end

  // encode
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      profile_lead[j]   <= power_lead(profile_next[j]);
      profile_value[j]  <= profile_next[j];
      profile_normal[j] <= power_align(profile_value[j], profile_lead[j]);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_data[16*j +: 16] = power_round(profile_normal[j]);
    end
  end

  // The write request follows its read by nine cycles. An odd distance
  // keeps the read and the write of any cycle on different macros.
  assign write_enable  = update_valid[9] && write_profile;
  assign write_address = {antenna, update_word[9]};
  assign update_last   = update_valid[9] && update_word[9] == 7'd127;

  always_ff @(posedge clk) begin
    profile_float <= write_data;
  end

  // --------------------------------------------------------------------------
  // Threshold samples
  // --------------------------------------------------------------------------

  // A compare beat is sampled from the read in stage 4 and an update beat as
  // its stored value in stage 11. Both are chosen a stage early into one set
  // of registers, so that the threshold compare and the mask write start
  // from registers.
  logic                     compare_next;
  logic                     sample_valid;
  logic                     sample_compare;
  logic [6:0]               sample_word;
  logic [4*POWER_WIDTH-1:0] sample_power;

  assign compare_next = beat_valid[3] && beat_sweep[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid   <= 1'b0;
      sample_compare <= 1'b0;
    end else begin
      sample_valid   <= compare_next || update_valid[10];
      sample_compare <= compare_next;
    end
  end

  always_ff @(posedge clk) begin
    sample_word <= compare_next ? beat_word[3] : update_word[10];
    for (int j = 0; j < 4; j++) begin
      if (compare_next) begin
        sample_power[POWER_WIDTH*j +: POWER_WIDTH] <= power_decode(read_data[16*j +: 16]);
      end else begin
        sample_power[POWER_WIDTH*j +: POWER_WIDTH] <= power_decode(profile_float[16*j +: 16]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Threshold
  // --------------------------------------------------------------------------

  tap_threshold u_tap_threshold (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .seg_start      (seg_start),
    .seg_flagged    (seg_flagged),
    .seg_threshold  (seg_threshold),
    .seg_neighbours (seg_neighbours),
    .seg_passes     (seg_passes),
    .sample_valid   (sample_valid),
    .sample_compare (sample_compare),
    .sample_word    (sample_word),
    .sample_power   (sample_power),
    .sweep_start    (sweep_start),
    .tap_done       (tap_done),
    .seg_floor      (seg_floor),
    .mask_word      (mask_word),
    .mask_bits      (mask_bits)
  );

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
      assert (!(compare_next && update_valid[10]))
        else $error("profile_unit: update and compare samples in one cycle");
      assert (!(sweep_active && pw_valid))
        else $error("profile_unit: tap power beat during a compare sweep");
    end
  end

endmodule

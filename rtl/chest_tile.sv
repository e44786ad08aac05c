// ============================================================================
// chest_tile.sv : delay-domain denoising partition for eight antennas
// ============================================================================

module chest_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_user,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_floor,

  input  logic [7:0]   cfg_threshold,
  input  logic [3:0]   cfg_shift,
  input  logic [2:0]   cfg_neighbours,
  input  logic [1:0]   cfg_passes,
  input  logic [7:0]   cfg_clear,
  output logic [7:0]   sts_clear_ack,
  output logic         sts_busy
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic         target_valid;
  logic         target_bank;
  logic [7:0]   load_limit_0;
  logic [7:0]   load_limit_1;
  logic         load_begin;
  logic         load_done;
  logic [2:0]   load_antenna;
  logic         load_flagged;
  logic         load_bank;
  logic         load_write;
  logic [6:0]   load_address;
  logic [63:0]  load_data_0;
  logic [63:0]  load_data_1;

  logic         seg_start;
  logic         engine_bank;
  logic [2:0]   seg_antenna;
  logic         seg_flagged;
  logic [7:0]   seg_threshold;
  logic [3:0]   seg_shift;
  logic [2:0]   seg_neighbours;
  logic [1:0]   seg_passes;
  logic         engine_done;
  logic         tap_done;
  logic [15:0]  seg_floor;

  logic         ram_bank;
  logic         ram_read;
  logic [6:0]   ram_read_address_0;
  logic [6:0]   ram_read_address_1;
  logic [63:0]  ram_read_data_0;
  logic [63:0]  ram_read_data_1;
  logic         ram_write_0;
  logic         ram_write_1;
  logic [6:0]   ram_write_address_0;
  logic [6:0]   ram_write_address_1;
  logic [63:0]  ram_write_data_0;
  logic [63:0]  ram_write_data_1;

  logic         pw_valid;
  logic [6:0]   pw_word;
  logic [127:0] pw_data;
  logic [6:0]   mask_word;
  logic [3:0]   mask_bits;

  logic         drain_start;
  logic         drain_start_bank;
  logic [15:0]  drain_start_floor;
  logic         drain_idle;
  logic         drain_release;
  logic [7:0]   drain_count;
  logic         drain_bank;
  logic         drain_read;
  logic [6:0]   drain_address;
  logic [63:0]  drain_data_0;
  logic [63:0]  drain_data_1;

  link_receiver u_link_receiver (
    .clk          (clk),
    .rst_n        (reset_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_user      (in_user),
    .target_valid (target_valid),
    .target_bank  (target_bank),
    .load_limit_0 (load_limit_0),
    .load_limit_1 (load_limit_1),
    .load_begin   (load_begin),
    .load_done    (load_done),
    .load_antenna (load_antenna),
    .load_flagged (load_flagged),
    .load_bank    (load_bank),
    .load_write   (load_write),
    .load_address (load_address),
    .load_data_0  (load_data_0),
    .load_data_1  (load_data_1)
  );

  segment_control u_segment_control (
    .clk               (clk),
    .rst_n             (reset_n),
    .cfg_threshold     (cfg_threshold),
    .cfg_shift         (cfg_shift),
    .cfg_neighbours    (cfg_neighbours),
    .cfg_passes        (cfg_passes),
    .sts_busy          (sts_busy),
    .target_valid      (target_valid),
    .target_bank       (target_bank),
    .load_limit_0      (load_limit_0),
    .load_limit_1      (load_limit_1),
    .load_begin        (load_begin),
    .load_done         (load_done),
    .load_bank         (load_bank),
    .load_antenna      (load_antenna),
    .load_flagged      (load_flagged),
    .seg_start         (seg_start),
    .engine_bank       (engine_bank),
    .seg_antenna       (seg_antenna),
    .seg_flagged       (seg_flagged),
    .seg_threshold     (seg_threshold),
    .seg_shift         (seg_shift),
    .seg_neighbours    (seg_neighbours),
    .seg_passes        (seg_passes),
    .engine_done       (engine_done),
    .tap_done          (tap_done),
    .seg_floor         (seg_floor),
    .drain_start       (drain_start),
    .drain_start_bank  (drain_start_bank),
    .drain_start_floor (drain_start_floor),
    .drain_idle        (drain_idle),
    .drain_release     (drain_release),
    .drain_count       (drain_count)
  );

  fft_engine u_fft_engine (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_mode           (test_mode),
    .start               (seg_start),
    .start_bank          (engine_bank),
    .done                (engine_done),
    .ram_bank            (ram_bank),
    .ram_read            (ram_read),
    .ram_read_address_0  (ram_read_address_0),
    .ram_read_address_1  (ram_read_address_1),
    .ram_read_data_0     (ram_read_data_0),
    .ram_read_data_1     (ram_read_data_1),
    .ram_write_0         (ram_write_0),
    .ram_write_1         (ram_write_1),
    .ram_write_address_0 (ram_write_address_0),
    .ram_write_address_1 (ram_write_address_1),
    .ram_write_data_0    (ram_write_data_0),
    .ram_write_data_1    (ram_write_data_1),
    .pw_valid            (pw_valid),
    .pw_word             (pw_word),
    .pw_data             (pw_data),
    .tap_done            (tap_done),
    .mask_word           (mask_word),
    .mask_bits           (mask_bits)
  );

  profile_unit u_profile_unit (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .seg_start      (seg_start),
    .seg_antenna    (seg_antenna),
    .seg_flagged    (seg_flagged),
    .seg_threshold  (seg_threshold),
    .seg_shift      (seg_shift),
    .seg_neighbours (seg_neighbours),
    .seg_passes     (seg_passes),
    .pw_valid       (pw_valid),
    .pw_word        (pw_word),
    .pw_data        (pw_data),
    .tap_done       (tap_done),
    .seg_floor      (seg_floor),
    .mask_word      (mask_word),
    .mask_bits      (mask_bits),
    .cfg_clear      (cfg_clear),
    .sts_clear_ack  (sts_clear_ack)
  );

  buffer_ram u_buffer_ram (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .engine_bank            (ram_bank),
    .engine_read            (ram_read),
    .engine_read_address_0  (ram_read_address_0),
    .engine_read_address_1  (ram_read_address_1),
    .engine_read_data_0     (ram_read_data_0),
    .engine_read_data_1     (ram_read_data_1),
    .engine_write_0         (ram_write_0),
    .engine_write_1         (ram_write_1),
    .engine_write_address_0 (ram_write_address_0),
    .engine_write_address_1 (ram_write_address_1),
    .engine_write_data_0    (ram_write_data_0),
    .engine_write_data_1    (ram_write_data_1),
    .load_bank              (load_bank),
    .load_write             (load_write),
    .load_address           (load_address),
    .load_data_0            (load_data_0),
    .load_data_1            (load_data_1),
    .drain_bank             (drain_bank),
    .drain_read             (drain_read),
    .drain_address          (drain_address),
    .drain_data_0           (drain_data_0),
    .drain_data_1           (drain_data_1)
  );

  link_transmitter u_link_transmitter (
    .clk               (clk),
    .rst_n             (reset_n),
    .drain_start       (drain_start),
    .drain_start_bank  (drain_start_bank),
    .drain_start_floor (drain_start_floor),
    .drain_idle        (drain_idle),
    .drain_release     (drain_release),
    .drain_count       (drain_count),
    .drain_bank        (drain_bank),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .drain_data_0      (drain_data_0),
    .drain_data_1      (drain_data_1),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_floor         (out_floor)
  );

endmodule

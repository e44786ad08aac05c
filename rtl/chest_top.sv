// ============================================================================
// chest_top.sv : channel estimator top level
// ============================================================================

module chest_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk_en,

  input  logic         pilot_valid,
  output logic         pilot_ready,
  input  logic [255:0] pilot_data,
  input  logic         pilot_first,
  input  logic         pilot_last,
  input  logic [29:0]  pilot_user,

  output logic         det_valid,
  input  logic         det_ready,
  output logic [255:0] det_data,
  output logic         det_last,
  output logic [46:0]  det_user,

  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic axi_clk;
  logic core_rst_n;
  logic far_rst_n;

  clock_divider u_clock_divider (
    .clk        (clk),
    .axi_clk_en (axi_clk_en),
    .test_mode  (test_mode),
    .axi_clk    (axi_clk)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic       configured;
  logic [15:0] nid0;
  logic [15:0] nid1;
  logic [7:0] cfg_threshold;
  logic [3:0] cfg_shift;
  logic [2:0] cfg_neighbours;
  logic [1:0] cfg_passes;
  logic [7:0] cfg_clear [8];
  logic [7:0] sts_clear_ack [8];
  logic [7:0] sts_busy;
  logic       tag_write;
  logic [30:0] tag_value;
  logic       segment_sent;

  control_registers u_control_registers (
    .axi_clk        (axi_clk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .configured     (configured),
    .nid0           (nid0),
    .nid1           (nid1),
    .cfg_threshold  (cfg_threshold),
    .cfg_shift      (cfg_shift),
    .cfg_neighbours (cfg_neighbours),
    .cfg_passes     (cfg_passes),
    .cfg_clear      (cfg_clear),
    .sts_clear_ack  (sts_clear_ack),
    .sts_busy       (sts_busy),
    .block_done     (tag_write),
    .block_flagged  (tag_value[30]),
    .segment_sent   (segment_sent)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic         advance;
  logic         advance_next;
  logic         beat_valid;
  logic         beat_pad;
  logic         beat_last;
  logic [2:0]   beat_tile;
  logic [2:0]   beat_local;
  logic         beat_flagged;
  logic [255:0] beat_data;
  logic [15:0]  beat_signs [4];
  logic [7:0]   tag_space;
  logic         tag_reserve;
  logic [2:0]   tag_reserve_tile;
  logic [2:0]   tag_write_tile;

  pilot_ingress u_pilot_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (rst_n),
    .configured       (configured),
    .nid0             (nid0),
    .nid1             (nid1),
    .pilot_valid      (pilot_valid),
    .pilot_ready      (pilot_ready),
    .pilot_data       (pilot_data),
    .pilot_first      (pilot_first),
    .pilot_last       (pilot_last),
    .pilot_user       (pilot_user),
    .advance          (advance),
    .advance_next     (advance_next),
    .beat_valid       (beat_valid),
    .beat_pad         (beat_pad),
    .beat_last        (beat_last),
    .beat_tile        (beat_tile),
    .beat_local       (beat_local),
    .beat_flagged     (beat_flagged),
    .beat_data        (beat_data),
    .beat_signs       (beat_signs),
    .tag_space        (tag_space),
    .tag_reserve      (tag_reserve),
    .tag_reserve_tile (tag_reserve_tile),
    .tag_write        (tag_write),
    .tag_write_tile   (tag_write_tile),
    .tag_value        (tag_value)
  );

  logic         estimate_valid;
  logic         estimate_last;
  logic [2:0]   estimate_tile;
  logic [2:0]   estimate_local;
  logic         estimate_flagged;
  logic [127:0] estimate_data;

  cdm_separator u_cdm_separator (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .advance          (advance),
    .beat_valid       (beat_valid),
    .beat_pad         (beat_pad),
    .beat_last        (beat_last),
    .beat_tile        (beat_tile),
    .beat_local       (beat_local),
    .beat_flagged     (beat_flagged),
    .beat_data        (beat_data),
    .beat_signs       (beat_signs),
    .estimate_valid   (estimate_valid),
    .estimate_last    (estimate_last),
    .estimate_tile    (estimate_tile),
    .estimate_local   (estimate_local),
    .estimate_flagged (estimate_flagged),
    .estimate_data    (estimate_data)
  );

  logic [7:0]   bus_valid;
  logic [7:0]   bus_ready;
  logic [127:0] bus_data;
  logic [3:0]   bus_user;

  link_dispatch u_link_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .estimate_valid   (estimate_valid),
    .estimate_last    (estimate_last),
    .estimate_tile    (estimate_tile),
    .estimate_local   (estimate_local),
    .estimate_flagged (estimate_flagged),
    .estimate_data    (estimate_data),
    .advance          (advance),
    .advance_next     (advance_next),
    .link_valid       (bus_valid),
    .link_ready       (bus_ready),
    .link_data        (bus_data),
    .link_user        (bus_user)
  );

  // ==========================================================================
  // Spine station
  // ==========================================================================

  logic [3:0]   far_in_valid;
  logic [3:0]   far_in_ready;
  logic [127:0] far_in_data;
  logic [3:0]   far_in_user;
  logic [3:0]   far_out_valid;
  logic [3:0]   far_out_ready;
  logic [127:0] far_out_data [4];
  logic [15:0]  far_out_floor [4];
  logic [7:0]   far_cfg_threshold;
  logic [3:0]   far_cfg_shift;
  logic [2:0]   far_cfg_neighbours;
  logic [1:0]   far_cfg_passes;
  logic [7:0]   far_cfg_clear [4];
  logic [7:0]   far_clear_ack [4];
  logic [3:0]   far_busy;
  logic [7:0]   station_clear [4];
  logic [7:0]   station_clear_ack [4];
  logic [127:0] station_data [4];
  logic [15:0]  station_floor [4];

  logic [7:0]   link_valid;
  logic [7:0]   link_ready;
  logic [127:0] link_data [8];
  logic [15:0]  link_floor [8];

  spine_station u_spine_station (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .tile_rst_n        (far_rst_n),
    .bus_valid         (bus_valid[7:4]),
    .bus_ready         (bus_ready[7:4]),
    .bus_data          (bus_data),
    .bus_user          (bus_user),
    .in_valid          (far_in_valid),
    .in_ready          (far_in_ready),
    .in_data           (far_in_data),
    .in_user           (far_in_user),
    .out_valid         (far_out_valid),
    .out_ready         (far_out_ready),
    .out_data          (far_out_data),
    .out_floor         (far_out_floor),
    .link_valid        (link_valid[7:4]),
    .link_ready        (link_ready[7:4]),
    .link_data         (station_data),
    .link_floor        (station_floor),
    .cfg_threshold_in  (cfg_threshold),
    .cfg_shift_in      (cfg_shift),
    .cfg_neighbours_in (cfg_neighbours),
    .cfg_passes_in     (cfg_passes),
    .cfg_clear_in      (station_clear),
    .cfg_threshold     (far_cfg_threshold),
    .cfg_shift         (far_cfg_shift),
    .cfg_neighbours    (far_cfg_neighbours),
    .cfg_passes        (far_cfg_passes),
    .cfg_clear         (far_cfg_clear),
    .sts_clear_ack_in  (far_clear_ack),
    .sts_busy_in       (far_busy),
    .sts_clear_ack     (station_clear_ack),
    .sts_busy          (sts_busy[7:4])
  );

  for (genvar t = 0; t < 4; t++) begin : g_station
    assign station_clear[t]     = cfg_clear[t + 4];
    assign sts_clear_ack[t + 4] = station_clear_ack[t];
    assign link_data[t + 4]     = station_data[t];
    assign link_floor[t + 4]    = station_floor[t];
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Tiles 0 to 3 sit next to the front end and take the bus directly
  chest_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .in_valid       (bus_valid[0]),
    .in_ready       (bus_ready[0]),
    .in_data        (bus_data),
    .in_user        (bus_user),
    .out_valid      (link_valid[0]),
    .out_ready      (link_ready[0]),
    .out_data       (link_data[0]),
    .out_floor      (link_floor[0]),
    .cfg_threshold  (cfg_threshold),
    .cfg_shift      (cfg_shift),
    .cfg_neighbours (cfg_neighbours),
    .cfg_passes     (cfg_passes),
    .cfg_clear      (cfg_clear[0]),
    .sts_clear_ack  (sts_clear_ack[0]),
    .sts_busy       (sts_busy[0])
  );

  chest_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .in_valid       (bus_valid[1]),
    .in_ready       (bus_ready[1]),
    .in_data        (bus_data),
    .in_user        (bus_user),
    .out_valid      (link_valid[1]),
    .out_ready      (link_ready[1]),
    .out_data       (link_data[1]),
    .out_floor      (link_floor[1]),
    .cfg_threshold  (cfg_threshold),
    .cfg_shift      (cfg_shift),
    .cfg_neighbours (cfg_neighbours),
    .cfg_passes     (cfg_passes),
    .cfg_clear      (cfg_clear[1]),
    .sts_clear_ack  (sts_clear_ack[1]),
    .sts_busy       (sts_busy[1])
  );

  chest_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .in_valid       (bus_valid[2]),
    .in_ready       (bus_ready[2]),
    .in_data        (bus_data),
    .in_user        (bus_user),
    .out_valid      (link_valid[2]),
    .out_ready      (link_ready[2]),
    .out_data       (link_data[2]),
    .out_floor      (link_floor[2]),
    .cfg_threshold  (cfg_threshold),
    .cfg_shift      (cfg_shift),
    .cfg_neighbours (cfg_neighbours),
    .cfg_passes     (cfg_passes),
    .cfg_clear      (cfg_clear[2]),
    .sts_clear_ack  (sts_clear_ack[2]),
    .sts_busy       (sts_busy[2])
  );

  chest_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .in_valid       (bus_valid[3]),
    .in_ready       (bus_ready[3]),
    .in_data        (bus_data),
    .in_user        (bus_user),
    .out_valid      (link_valid[3]),
    .out_ready      (link_ready[3]),
    .out_data       (link_data[3]),
    .out_floor      (link_floor[3]),
    .cfg_threshold  (cfg_threshold),
    .cfg_shift      (cfg_shift),
    .cfg_neighbours (cfg_neighbours),
    .cfg_passes     (cfg_passes),
    .cfg_clear      (cfg_clear[3]),
    .sts_clear_ack  (sts_clear_ack[3]),
    .sts_busy       (sts_busy[3])
  );

  // Tiles 4 to 7 take every signal through the spine station
  chest_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (far_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .in_valid       (far_in_valid[0]),
    .in_ready       (far_in_ready[0]),
    .in_data        (far_in_data),
    .in_user        (far_in_user),
    .out_valid      (far_out_valid[0]),
    .out_ready      (far_out_ready[0]),
    .out_data       (far_out_data[0]),
    .out_floor      (far_out_floor[0]),
    .cfg_threshold  (far_cfg_threshold),
    .cfg_shift      (far_cfg_shift),
    .cfg_neighbours (far_cfg_neighbours),
    .cfg_passes     (far_cfg_passes),
    .cfg_clear      (far_cfg_clear[0]),
    .sts_clear_ack  (far_clear_ack[0]),
    .sts_busy       (far_busy[0])
  );

  chest_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (far_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .in_valid       (far_in_valid[1]),
    .in_ready       (far_in_ready[1]),
    .in_data        (far_in_data),
    .in_user        (far_in_user),
    .out_valid      (far_out_valid[1]),
    .out_ready      (far_out_ready[1]),
    .out_data       (far_out_data[1]),
    .out_floor      (far_out_floor[1]),
    .cfg_threshold  (far_cfg_threshold),
    .cfg_shift      (far_cfg_shift),
    .cfg_neighbours (far_cfg_neighbours),
    .cfg_passes     (far_cfg_passes),
    .cfg_clear      (far_cfg_clear[1]),
    .sts_clear_ack  (far_clear_ack[1]),
    .sts_busy       (far_busy[1])
  );

  chest_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (far_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .in_valid       (far_in_valid[2]),
    .in_ready       (far_in_ready[2]),
    .in_data        (far_in_data),
    .in_user        (far_in_user),
    .out_valid      (far_out_valid[2]),
    .out_ready      (far_out_ready[2]),
    .out_data       (far_out_data[2]),
    .out_floor      (far_out_floor[2]),
    .cfg_threshold  (far_cfg_threshold),
    .cfg_shift      (far_cfg_shift),
    .cfg_neighbours (far_cfg_neighbours),
    .cfg_passes     (far_cfg_passes),
    .cfg_clear      (far_cfg_clear[2]),
    .sts_clear_ack  (far_clear_ack[2]),
    .sts_busy       (far_busy[2])
  );

  chest_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (far_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .in_valid       (far_in_valid[3]),
    .in_ready       (far_in_ready[3]),
    .in_data        (far_in_data),
    .in_user        (far_in_user),
    .out_valid      (far_out_valid[3]),
    .out_ready      (far_out_ready[3]),
    .out_data       (far_out_data[3]),
    .out_floor      (far_out_floor[3]),
    .cfg_threshold  (far_cfg_threshold),
    .cfg_shift      (far_cfg_shift),
    .cfg_neighbours (far_cfg_neighbours),
    .cfg_passes     (far_cfg_passes),
    .cfg_clear      (far_cfg_clear[3]),
    .sts_clear_ack  (far_clear_ack[3]),
    .sts_busy       (far_busy[3])
  );

  // ==========================================================================
  // Collector
  // ==========================================================================

  result_collector u_result_collector (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (rst_n),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_data        (link_data),
    .link_floor       (link_floor),
    .tag_reserve      (tag_reserve),
    .tag_reserve_tile (tag_reserve_tile),
    .tag_write        (tag_write),
    .tag_write_tile   (tag_write_tile),
    .tag_value        (tag_value),
    .tag_space        (tag_space),
    .det_valid        (det_valid),
    .det_ready        (det_ready),
    .det_data         (det_data),
    .det_last         (det_last),
    .det_user         (det_user),
    .segment_sent     (segment_sent)
  );

endmodule

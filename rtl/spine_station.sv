// ============================================================================
// spine_station.sv : register stage for tiles 4 to 7
// ============================================================================

module spine_station (
  input  logic         clk,
  input  logic         rst_n,
  output logic         tile_rst_n,

  // Shared input bus
  input  logic [3:0]   bus_valid,
  output logic [3:0]   bus_ready,
  input  logic [127:0] bus_data,
  input  logic [3:0]   bus_user,
  output logic [3:0]   in_valid,
  input  logic [3:0]   in_ready,
  output logic [127:0] in_data,
  output logic [3:0]   in_user,

  // Output links
  input  logic [3:0]   out_valid,
  output logic [3:0]   out_ready,
  input  logic [127:0] out_data [4],
  input  logic [15:0]  out_floor [4],
  output logic [3:0]   link_valid,
  input  logic [3:0]   link_ready,
  output logic [127:0] link_data [4],
  output logic [15:0]  link_floor [4],

  // Configuration and status
  input  logic [7:0]   cfg_threshold_in,
  input  logic [3:0]   cfg_shift_in,
  input  logic [2:0]   cfg_neighbours_in,
  input  logic [1:0]   cfg_passes_in,
  input  logic [7:0]   cfg_clear_in [4],
  output logic [7:0]   cfg_threshold,
  output logic [3:0]   cfg_shift,
  output logic [2:0]   cfg_neighbours,
  output logic [1:0]   cfg_passes,
  output logic [7:0]   cfg_clear [4],
  input  logic [7:0]   sts_clear_ack_in [4],
  input  logic [3:0]   sts_busy_in,
  output logic [7:0]   sts_clear_ack [4],
  output logic [3:0]   sts_busy
);

  // ==========================================================================
  // Reset and configuration
  // ==========================================================================

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_threshold  <= 8'h40;
      cfg_shift      <= 4'd4;
      cfg_neighbours <= 3'd1;
      cfg_passes     <= 2'd3;
      sts_busy       <= 4'd0;
      for (int t = 0; t < 4; t++) begin
        cfg_clear[t]     <= 8'd0;
        sts_clear_ack[t] <= 8'd0;
      end
    end else begin
      cfg_threshold  <= cfg_threshold_in;
      cfg_shift      <= cfg_shift_in;
      cfg_neighbours <= cfg_neighbours_in;
      cfg_passes     <= cfg_passes_in;
      sts_busy       <= sts_busy_in;
      for (int t = 0; t < 4; t++) begin
        cfg_clear[t]     <= cfg_clear_in[t];
        sts_clear_ack[t] <= sts_clear_ack_in[t];
      end
    end
  end

  // ==========================================================================
  // Input bus skid buffer
  // ==========================================================================

  logic         bus_spare_valid;
  logic [127:0] bus_spare_data;
  logic [3:0]   bus_spare_user;
  logic [3:0]   bus_spare_target;
  logic         bus_take;
  logic         in_load;

  assign bus_ready = {4{!bus_spare_valid}};
  assign bus_take  = |bus_valid && !bus_spare_valid;
  assign in_load   = |(in_valid & in_ready) || in_valid == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid        <= 4'd0;
      bus_spare_valid <= 1'b0;
    end else if (in_load) begin
      in_valid        <= bus_spare_valid ? bus_spare_target : (bus_take ? bus_valid : 4'd0);
      bus_spare_valid <= 1'b0;
    end else if (bus_take) begin
      bus_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_load) begin
      in_data <= bus_spare_valid ? bus_spare_data : bus_data;
      in_user <= bus_spare_valid ? bus_spare_user : bus_user;
    end
    if (!bus_spare_valid) begin
      bus_spare_data   <= bus_data;
      bus_spare_user   <= bus_user;
      bus_spare_target <= bus_valid;
    end
  end

  // ==========================================================================
  // Output link skid buffers
  // ==========================================================================

  for (genvar t = 0; t < 4; t++) begin : g_link
    logic         spare_valid;
    logic [127:0] spare_data;
    logic [15:0]  spare_floor;
    logic         take;
    logic         load;

    assign out_ready[t] = !spare_valid;
    assign take         = out_valid[t] && !spare_valid;
    assign load         = (link_valid[t] && link_ready[t]) || !link_valid[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_valid[t] <= 1'b0;
        spare_valid   <= 1'b0;
      end else if (load) begin
        link_valid[t] <= spare_valid || take;
        spare_valid   <= 1'b0;
      end else if (take) begin
        spare_valid   <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        link_data[t]  <= spare_valid ? spare_data : out_data[t];
        link_floor[t] <= spare_valid ? spare_floor : out_floor[t];
      end
      if (!spare_valid) begin
        spare_data  <= out_data[t];
        spare_floor <= out_floor[t];
      end
    end
  end

endmodule

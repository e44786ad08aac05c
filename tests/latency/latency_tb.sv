// ============================================================================
// latency_tb.sv : port-to-tile and tile-to-port latency of chest_top
// ============================================================================

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int LINE_BITS    = 320;
  localparam int MAX_LINES    = 8192;
  localparam int MAX_BLOCKS   = 64;
  localparam int TILES        = 8;
  localparam int LINK_BEATS   = 128;

  localparam realtime DRIVE_DELAY = 0.1ns;

  localparam logic [7:0] ADDR_CTRL    = 8'h04;
  localparam logic [7:0] ADDR_NID0    = 8'h08;
  localparam logic [7:0] ADDR_NID1    = 8'h0C;
  localparam logic [7:0] ADDR_TILECFG = 8'h10;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         pilot_valid = 1'b0;
  logic         pilot_ready;
  logic [255:0] pilot_data = '0;
  logic         pilot_first = 1'b0;
  logic         pilot_last = 1'b0;
  logic [29:0]  pilot_user = '0;
  logic         det_valid;
  logic         det_ready = 1'b1;
  logic [255:0] det_data;
  logic         det_last;
  logic [46:0]  det_user;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [7:0]   scan_out;

  chest_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk_en    (axi_clk_en),
    .pilot_valid   (pilot_valid),
    .pilot_ready   (pilot_ready),
    .pilot_data    (pilot_data),
    .pilot_first   (pilot_first),
    .pilot_last    (pilot_last),
    .pilot_user    (pilot_user),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .det_last      (det_last),
    .det_user      (det_user),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Tile ports
  // ==========================================================================

  logic [TILES-1:0] in_valid;
  logic [TILES-1:0] in_ready;
  logic [TILES-1:0] out_valid;
  logic [TILES-1:0] out_ready;

  assign in_valid[0]  = dut.u_tile_0.in_valid;
  assign in_valid[1]  = dut.u_tile_1.in_valid;
  assign in_valid[2]  = dut.u_tile_2.in_valid;
  assign in_valid[3]  = dut.u_tile_3.in_valid;
  assign in_valid[4]  = dut.u_tile_4.in_valid;
  assign in_valid[5]  = dut.u_tile_5.in_valid;
  assign in_valid[6]  = dut.u_tile_6.in_valid;
  assign in_valid[7]  = dut.u_tile_7.in_valid;

  assign in_ready[0]  = dut.u_tile_0.in_ready;
  assign in_ready[1]  = dut.u_tile_1.in_ready;
  assign in_ready[2]  = dut.u_tile_2.in_ready;
  assign in_ready[3]  = dut.u_tile_3.in_ready;
  assign in_ready[4]  = dut.u_tile_4.in_ready;
  assign in_ready[5]  = dut.u_tile_5.in_ready;
  assign in_ready[6]  = dut.u_tile_6.in_ready;
  assign in_ready[7]  = dut.u_tile_7.in_ready;

  assign out_valid[0] = dut.u_tile_0.out_valid;
  assign out_valid[1] = dut.u_tile_1.out_valid;
  assign out_valid[2] = dut.u_tile_2.out_valid;
  assign out_valid[3] = dut.u_tile_3.out_valid;
  assign out_valid[4] = dut.u_tile_4.out_valid;
  assign out_valid[5] = dut.u_tile_5.out_valid;
  assign out_valid[6] = dut.u_tile_6.out_valid;
  assign out_valid[7] = dut.u_tile_7.out_valid;

  assign out_ready[0] = dut.u_tile_0.out_ready;
  assign out_ready[1] = dut.u_tile_1.out_ready;
  assign out_ready[2] = dut.u_tile_2.out_ready;
  assign out_ready[3] = dut.u_tile_3.out_ready;
  assign out_ready[4] = dut.u_tile_4.out_ready;
  assign out_ready[5] = dut.u_tile_5.out_ready;
  assign out_ready[6] = dut.u_tile_6.out_ready;
  assign out_ready[7] = dut.u_tile_7.out_ready;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  bind clock_gate clock_gate_check u_gate_check (
    .clk       (clk),
    .enable    (enable),
    .gated_clk (gated_clk)
  );

  initial begin
    clock_gate_check_pkg::func_mode = 1'b1;
  end

  // ==========================================================================
  // Clocks and AXI4-Lite
  // ==========================================================================

  int unsigned cycle = 0;

  initial begin
    forever begin
      #0.4705ns clk = 1'b1;
      #0.4705ns clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    axi_clk_en = !axi_clk_en;
  end

  // Inputs change just after an edge, and outputs are read in the middle of
  // the cycle that the next edge closes. This keeps the harness free of
  // races between its own processes and the design's in either simulator.
  bit          axi_edge_seen;
  bit          pilot_ready_seen;
  bit          awready_seen;
  bit          wready_seen;
  bit          bvalid_seen;

  always @(negedge clk) begin
    axi_edge_seen    = axi_clk_en;
    pilot_ready_seen = pilot_ready;
    awready_seen     = s_axi_awready;
    wready_seen      = s_axi_wready;
    bvalid_seen      = s_axi_bvalid;
  end

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_step();
    do begin
      step();
    end while (!axi_edge_seen);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done = 0;
    data_done    = 0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    while (!(address_done && data_done)) begin
      axi_step();
      if (s_axi_awvalid && awready_seen) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && wready_seen) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
      end
    end
    do begin
      axi_step();
    end while (!bvalid_seen);
  endtask

  // ==========================================================================
  // Block records
  // ==========================================================================

  int          block_tile     [MAX_BLOCKS];
  int          block_antenna  [MAX_BLOCKS];
  int          block_wait     [MAX_BLOCKS];
  int          block_transfer [MAX_BLOCKS];
  int          block_input    [MAX_BLOCKS];
  bit          block_stalled  [MAX_BLOCKS];
  int          block_present  [MAX_BLOCKS];
  bit          block_idle     [MAX_BLOCKS];
  int          block_output   [MAX_BLOCKS];

  // Blocks of one tile in arrival order, with the next one at each point
  int          tile_block     [TILES][MAX_BLOCKS];
  int unsigned tile_sent      [TILES];
  int unsigned tile_arrived   [TILES];
  int unsigned tile_presented [TILES];
  int unsigned tile_delivered [TILES];
  int unsigned in_beats       [TILES];
  int unsigned out_beats      [TILES];
  bit          first_waiting  [TILES];

  int unsigned blocks_sent = 0;
  int unsigned segments_seen = 0;
  int          offer_cycle = -1;
  bit          segment_open = 0;
  int unsigned overflow = 0;

  initial begin
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_wait[b]    = -1;
      block_input[b]   = -1;
      block_present[b] = -1;
      block_output[b]  = -1;
      block_stalled[b] = 0;
      block_idle[b]    = 0;
    end
    for (int t = 0; t < TILES; t++) begin
      tile_sent[t]      = 0;
      tile_arrived[t]   = 0;
      tile_presented[t] = 0;
      tile_delivered[t] = 0;
      in_beats[t]       = 0;
      out_beats[t]      = 0;
      first_waiting[t]  = 0;
    end
  end

  // ==========================================================================
  // Measurement
  // ==========================================================================

  always @(negedge clk) begin
    bit pending;
    int starting;

    // Block start at the pilot port
    if (pilot_valid && pilot_first && offer_cycle < 0) begin
      offer_cycle = cycle;
    end
    if (pilot_valid && pilot_ready && pilot_first) begin
      if (blocks_sent < MAX_BLOCKS) begin
        int t;
        t = pilot_user[2:0];
        block_tile[blocks_sent]     = t;
        block_antenna[blocks_sent]  = pilot_user[5:0];
        block_wait[blocks_sent]     = cycle - offer_cycle;
        block_transfer[blocks_sent] = cycle;
        tile_block[t][tile_sent[t]] = blocks_sent;
        tile_sent[t]++;
      end else begin
        overflow++;
      end
      blocks_sent++;
      offer_cycle = -1;
    end

    // Collector idle: nothing presented by a tile is still on its way out,
    // and no two tiles present a segment in the same cycle
    pending  = segment_open || det_valid;
    starting = 0;
    for (int t = 0; t < TILES; t++) begin
      if (tile_presented[t] != tile_delivered[t]) begin
        pending = 1;
      end
      if (out_valid[t] && out_beats[t] % LINK_BEATS == 0 && !first_waiting[t]) begin
        starting++;
      end
    end
    if (starting > 1) begin
      pending = 1;
    end

    for (int t = 0; t < TILES; t++) begin
      // First link beat held at the tile's input, and its capture
      if (in_valid[t] && in_beats[t] % LINK_BEATS == 0 && tile_arrived[t] < tile_sent[t]) begin
        int b;
        b = tile_block[t][tile_arrived[t]];
        if (!in_ready[t]) begin
          block_stalled[b] = 1;
        end else begin
          block_input[b] = cycle + 1 - block_transfer[b];
          tile_arrived[t]++;
        end
      end
      if (in_valid[t] && in_ready[t]) begin
        in_beats[t]++;
      end

      // First beat of a segment in the tile's output register
      if (out_valid[t] && out_beats[t] % LINK_BEATS == 0 && !first_waiting[t]) begin
        if (tile_presented[t] < tile_sent[t]) begin
          int b;
          b = tile_block[t][tile_presented[t]];
          block_present[b] = cycle;
          block_idle[b]    = !pending;
        end
        tile_presented[t]++;
        first_waiting[t] = 1;
      end
      if (out_valid[t] && out_ready[t]) begin
        out_beats[t]++;
        first_waiting[t] = 0;
      end
    end

    // First beat of a segment at the detector port
    if (det_valid && !segment_open) begin
      int t;
      t = det_user[2:0];
      if (tile_delivered[t] < tile_presented[t] && tile_delivered[t] < tile_sent[t]) begin
        int b;
        b = tile_block[t][tile_delivered[t]];
        block_output[b] = cycle - block_present[b];
      end
      tile_delivered[t]++;
      segment_open = 1;
    end
    if (det_valid && det_ready && det_last) begin
      segment_open = 0;
      segments_seen++;
    end
  end

  // ==========================================================================
  // Pilot traffic
  // ==========================================================================

  logic [31:0]          config_lines [5];
  logic [LINE_BITS-1:0] beats [MAX_LINES];
  int unsigned          limit_cycles;

  task automatic wait_for_segments();
    while (segments_seen < blocks_sent && cycle < limit_cycles) begin
      step();
    end
  endtask

  task automatic send_case();
    for (int line = 0; line < int'(config_lines[3]); line++) begin
      logic [LINE_BITS-1:0] beat;
      beat = beats[line];
      if (beat[296]) begin
        pilot_valid = 1'b0;
        wait_for_segments();
      end
      repeat (beat[295:288]) begin
        pilot_valid = 1'b0;
        step();
      end
      pilot_valid = 1'b1;
      pilot_data  = beat[255:0];
      pilot_user  = beat[285:256];
      pilot_first = beat[286];
      pilot_last  = beat[287];
      do begin
        step();
      end while (!pilot_ready_seen);
    end
    pilot_valid = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string       case_dir;
  int          wait_limit;
  int          near_input_limit;
  int          far_input_limit;
  int          output_limit;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/small";
    end
    if (!$value$plusargs("wait_limit=%d", wait_limit)) begin
      wait_limit = 32;
    end
    if (!$value$plusargs("near_input_limit=%d", near_input_limit)) begin
      near_input_limit = 5;
    end
    if (!$value$plusargs("far_input_limit=%d", far_input_limit)) begin
      far_input_limit = 6;
    end
    if (!$value$plusargs("output_limit=%d", output_limit)) begin
      output_limit = 5;
    end
    if (!$value$plusargs("limit=%d", limit_cycles)) begin
      limit_cycles = 40000;
    end

    config_lines[3] = '0;
    $readmemh({case_dir, "/cfg.hex"}, config_lines);
    if (config_lines[3] == 0 || config_lines[3] > MAX_LINES) begin
      $display("LATENCY FAIL: cannot read %s/cfg.hex", case_dir);
      $fatal(1);
    end
    beats[0] = '0;
    $readmemh({case_dir, "/in.hex"}, beats, 0, int'(config_lines[3]) - 1);
    if (beats[0] == '0) begin
      $display("LATENCY FAIL: cannot read %s/in.hex", case_dir);
      $fatal(1);
    end
    for (int line = 0; line < int'(config_lines[3]); line++) begin
      if (beats[line][297] || beats[line][298]) begin
        $display("LATENCY FAIL: %s has profile clears, which this harness does not drive", case_dir);
        $fatal(1);
      end
    end

    fork
      begin
        repeat (RESET_CYCLES) step();
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) axi_step();
        s_axi_aresetn = 1'b1;
      end
    join
    repeat (8) step();

    axi_step();
    axi_write(ADDR_NID0, config_lines[0]);
    axi_write(ADDR_NID1, config_lines[1]);
    axi_write(ADDR_TILECFG, config_lines[2]);
    axi_write(ADDR_CTRL, 32'd1);
    $display("registers written by cycle %0d", cycle);

    send_case();
    wait_for_segments();
    repeat (16) step();
    report();
  end

  always @(posedge clk) begin
    if (cycle > limit_cycles) begin
      $display("LATENCY FAIL: %0d of %0d segments out after %0d cycles", segments_seen, blocks_sent, cycle);
      $fatal(1);
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    int misses;
    int wait_max;
    int wait_count;
    int input_max [2];
    int input_count [2];
    int output_max [2];
    int output_count [2];
    int input_limit [2];

    misses         = 0;
    wait_max       = -1;
    wait_count     = 0;
    input_limit[0] = near_input_limit;
    input_limit[1] = far_input_limit;
    for (int side = 0; side < 2; side++) begin
      input_max[side]    = -1;
      input_count[side]  = 0;
      output_max[side]   = -1;
      output_count[side] = 0;
    end

    $display("");
    $display("%5s %4s %7s %5s %6s %7s %7s", "block", "tile", "antenna", "wait", "input", "output", "note");
    for (int b = 0; b < int'(blocks_sent) && b < MAX_BLOCKS; b++) begin
      int    side;
      string note;
      side = block_tile[b] >= 4;
      note = "";

      if (block_wait[b] > wait_limit) begin
        note = {note, " wait"};
        misses++;
      end
      wait_count++;
      if (block_wait[b] > wait_max) begin
        wait_max = block_wait[b];
      end

      // A tile without a free bank holds its first beat, which the limit allows
      if (block_stalled[b]) begin
        note = {note, " stalled"};
      end else if (block_input[b] >= 0) begin
        input_count[side]++;
        if (block_input[b] > input_max[side]) begin
          input_max[side] = block_input[b];
        end
        if (block_input[b] > input_limit[side]) begin
          note = {note, " input"};
          misses++;
        end
      end

      // Only a segment that found the collector idle is judged
      if (!block_idle[b]) begin
        note = {note, " busy"};
      end else if (block_output[b] >= 0) begin
        output_count[side]++;
        if (block_output[b] > output_max[side]) begin
          output_max[side] = block_output[b];
        end
        if (block_output[b] > output_limit) begin
          note = {note, " output"};
          misses++;
        end
      end

      $display("%5d %4d %7d %5d %6d %7d  %s", b, block_tile[b], block_antenna[b], block_wait[b],
               block_input[b], block_output[b], note);
    end

    $display("");
    $display("%-26s %6s %6s %6s", "measure", "blocks", "max", "limit");
    $display("%-26s %6d %6d %6d", "block-start wait", wait_count, wait_max, wait_limit);
    $display("%-26s %6d %6d %6d", "port to tiles 0-3", input_count[0], input_max[0], near_input_limit);
    $display("%-26s %6d %6d %6d", "port to tiles 4-7", input_count[1], input_max[1], far_input_limit);
    $display("%-26s %6d %6d %6d", "tiles 0-3 to port", output_count[0], output_max[0], output_limit);
    $display("%-26s %6d %6d %6d", "tiles 4-7 to port", output_count[1], output_max[1], output_limit);
    $display("");
    $display("FIGURE latency_wait_max %0d", wait_max);
    $display("FIGURE latency_input_near_max %0d", input_max[0]);
    $display("FIGURE latency_input_far_max %0d", input_max[1]);
    $display("FIGURE latency_output_near_max %0d", output_max[0]);
    $display("FIGURE latency_output_far_max %0d", output_max[1]);

    if (overflow != 0) begin
      $display("LATENCY FAIL: %0d blocks beyond the record of %0d", overflow, MAX_BLOCKS);
      $fatal(1);
    end
    for (int side = 0; side < 2; side++) begin
      if (input_count[side] == 0) begin
        $display("LATENCY FAIL: no input latency measured for tiles %0d to %0d", 4 * side, 4 * side + 3);
        $fatal(1);
      end
      if (output_count[side] == 0) begin
        $display("LATENCY FAIL: no output latency measured for tiles %0d to %0d", 4 * side, 4 * side + 3);
        $fatal(1);
      end
    end
    if (misses != 0) begin
      $display("LATENCY FAIL: %0d measures over their limits", misses);
      $fatal(1);
    end
    $display("LATENCY PASS: %0d blocks in %0d cycles", blocks_sent, cycle);

    // every gate must have been closed for the gate check to mean anything
    if (clock_gate_check_pkg::gates == 0 || clock_gate_check_pkg::closed != clock_gate_check_pkg::gates) begin
      $display("GATE FAIL: %0d of %0d clock gates seen closed", clock_gate_check_pkg::closed,
               clock_gate_check_pkg::gates);
      $fatal(1);
    end
    $display("GATE PASS: %0d clock gates passed no edge in %0d closed cycles", clock_gate_check_pkg::gates,
             clock_gate_check_pkg::closed_edges);
    $finish;
  endtask

endmodule

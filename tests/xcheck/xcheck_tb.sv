// ============================================================================
// xcheck_tb.sv : four-state check of chest_top control outputs
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int OUTPUTS      = 12;
  localparam int LINE_BITS    = 320;
  localparam int MAX_LINES    = 8192;

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CTRL     = 8'h04;
  localparam logic [7:0] ADDR_NID0     = 8'h08;
  localparam logic [7:0] ADDR_NID1     = 8'h0C;
  localparam logic [7:0] ADDR_TILECFG  = 8'h10;
  localparam logic [7:0] ADDR_STATUS   = 8'h1C;
  localparam logic [7:0] ADDR_BLOCKS   = 8'h20;
  localparam logic [7:0] ADDR_SEGMENTS = 8'h28;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         pilot_valid = 1'b0;
  logic         pilot_ready;
  logic [255:0] pilot_data = 'x;
  logic         pilot_first = 1'bx;
  logic         pilot_last = 1'bx;
  logic [29:0]  pilot_user = 'x;
  logic         det_valid;
  logic         det_ready = 1'b0;
  logic [255:0] det_data;
  logic         det_last;
  logic [46:0]  det_user;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = 'x;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = 'x;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 'x;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int unsigned cycle = 0;

  always #0.4705ns clk = !clk;

  // axi_clk rises on the clk edges that close a cycle with axi_clk_en high
  always @(posedge clk) begin
    cycle      <= cycle + 1;
    axi_clk_en <= !axi_clk_en;
  end

  task automatic axi_step();
    do begin
      @(posedge clk);
    end while (!axi_clk_en);
  endtask

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // Ready and valid outputs must be low from the edge at which their reset
  // acts. Sideband outputs are judged from the edge that releases it.
  int core_acted   = -1;
  int core_release = -1;
  int axi_acted    = -1;
  int axi_release  = -1;

  always @(posedge clk) begin
    if (!rst_n && core_acted < 0) begin
      core_acted <= cycle + 1;
    end
    if (rst_n && core_acted >= 0 && core_release < 0) begin
      core_release <= cycle + 1;
    end
    if (axi_clk_en && !s_axi_aresetn && axi_acted < 0) begin
      axi_acted <= cycle + 1;
    end
    if (axi_clk_en && s_axi_aresetn && axi_acted >= 0 && axi_release < 0) begin
      axi_release <= cycle + 1;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  string       names [OUTPUTS];
  bit          unknown [OUTPUTS];
  bit          axi_domain [OUTPUTS];
  bit          handshake [OUTPUTS];
  int unsigned misses [OUTPUTS];
  int unsigned valid_misses [OUTPUTS];
  bit          paired [OUTPUTS];
  bit          valid_high [OUTPUTS];
  int          first_miss [OUTPUTS];
  int          known_from [OUTPUTS];
  int unsigned judged = 0;

  initial begin
    names = '{"pilot_ready", "det_valid", "det_last", "det_user[30]",
              "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
              "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp", "scan_out"};
    axi_domain = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 0};
    handshake  = '{1, 1, 0, 0, 1, 1, 1, 1, 1, 0, 0, 0};
    paired     = '{0, 0, 1, 1, 0, 0, 0, 0, 0, 1, 1, 0};
    for (int i = 0; i < OUTPUTS; i++) begin
      misses[i]       = 0;
      valid_misses[i] = 0;
      first_miss[i]   = -1;
      known_from[i]   = -1;
    end
  end

  // Sampled mid-cycle, after every register output has settled
  always @(negedge clk) begin
    unknown[0]  = $isunknown(pilot_ready);
    unknown[1]  = $isunknown(det_valid);
    unknown[2]  = $isunknown(det_last);
    unknown[3]  = $isunknown(det_user[30]);
    unknown[4]  = $isunknown(s_axi_awready);
    unknown[5]  = $isunknown(s_axi_wready);
    unknown[6]  = $isunknown(s_axi_bvalid);
    unknown[7]  = $isunknown(s_axi_arready);
    unknown[8]  = $isunknown(s_axi_rvalid);
    unknown[9]  = $isunknown(s_axi_bresp);
    unknown[10] = $isunknown(s_axi_rresp);
    unknown[11] = $isunknown(scan_out);

    // Sideband misses are also counted apart where their valid is high
    foreach (valid_high[i]) begin
      valid_high[i] = 1'b0;
    end
    valid_high[2]  = det_valid === 1'b1;
    valid_high[3]  = det_valid === 1'b1;
    valid_high[9]  = s_axi_bvalid === 1'b1;
    valid_high[10] = s_axi_rvalid === 1'b1;

    for (int i = 0; i < OUTPUTS; i++) begin
      int start;
      if (axi_domain[i]) begin
        start = handshake[i] ? axi_acted : axi_release;
      end else begin
        start = handshake[i] ? core_acted : core_release;
      end
      if (unknown[i]) begin
        known_from[i] = -1;
      end else if (known_from[i] < 0) begin
        known_from[i] = cycle;
      end
      if (start >= 0 && cycle >= start) begin
        judged++;
        if (unknown[i]) begin
          if (misses[i] == 0) begin
            first_miss[i] = cycle;
            $display("MISS %s is unknown in cycle %0d", names[i], cycle);
          end
          misses[i]++;
          if (valid_high[i]) begin
            valid_misses[i]++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite access
  // ==========================================================================

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done = 0;
    data_done    = 0;
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= address;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    while (!(address_done && data_done)) begin
      axi_step();
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1;
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr  <= 'x;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1;
        s_axi_wvalid <= 1'b0;
        s_axi_wdata  <= 'x;
        s_axi_wstrb  <= 'x;
      end
    end
    do begin
      axi_step();
    end while (!s_axi_bvalid);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;
    do begin
      axi_step();
    end while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    s_axi_araddr  <= 'x;
    do begin
      axi_step();
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    $display("read 0x%02h = 0x%08h in cycle %0d", address, data, cycle);
  endtask

  // ==========================================================================
  // Pilot traffic
  // ==========================================================================

  logic [31:0]          config_lines [5];
  logic [LINE_BITS-1:0] beats [MAX_LINES];
  int unsigned          blocks_sent = 0;
  int unsigned          segments_seen = 0;

  task automatic send_blocks(input int unsigned count);
    int unsigned line;
    bit          done;
    line = 0;
    done = 0;
    while (!done) begin
      logic [LINE_BITS-1:0] beat;
      beat = beats[line];
      repeat (beat[295:288]) begin
        pilot_valid <= 1'b0;
        pilot_data  <= 'x;
        pilot_user  <= 'x;
        pilot_first <= 1'bx;
        pilot_last  <= 1'bx;
        @(posedge clk);
      end
      pilot_valid <= 1'b1;
      pilot_data  <= beat[255:0];
      pilot_user  <= beat[285:256];
      pilot_first <= beat[286];
      pilot_last  <= beat[287];
      do begin
        @(posedge clk);
      end while (!pilot_ready);
      if (beat[286]) begin
        blocks_sent++;
      end
      line++;
      done = line >= config_lines[3] || line >= MAX_LINES
             || (beats[line][286] && blocks_sent == count);
    end
    pilot_valid <= 1'b0;
    pilot_data  <= 'x;
    pilot_user  <= 'x;
    pilot_first <= 1'bx;
    pilot_last  <= 1'bx;
  endtask

  always @(posedge clk) begin
    if (det_valid && det_ready && det_last) begin
      segments_seen++;
    end
  end

  // Backpressure on the detector stream, one stall cycle in five
  always @(posedge clk) begin
    det_ready <= (cycle % 5) != 3;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string       case_dir;
  int unsigned block_count;
  int unsigned idle_cycles;
  int unsigned limit_cycles;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/small";
    end
    if (!$value$plusargs("blocks=%d", block_count)) begin
      block_count = 3;
    end
    if (!$value$plusargs("idle=%d", idle_cycles)) begin
      idle_cycles = 200;
    end
    if (!$value$plusargs("limit=%d", limit_cycles)) begin
      limit_cycles = 20000;
    end

    config_lines[3] = 'x;
    $readmemh({case_dir, "/cfg.hex"}, config_lines);
    if ($isunknown(config_lines[3]) || config_lines[3] == 0) begin
      $display("XCHECK FAIL: cannot read %s/cfg.hex", case_dir);
      $fatal(1);
    end
    beats[0] = 'x;
    $readmemh({case_dir, "/in.hex"}, beats, 0, config_lines[3] - 1);
    if ($isunknown(beats[0])) begin
      $display("XCHECK FAIL: cannot read %s/in.hex", case_dir);
      $fatal(1);
    end

    // Both resets at their minimum length
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES) axi_step();
        s_axi_aresetn <= 1'b1;
      end
    join

    // Idle
    repeat (idle_cycles) @(posedge clk);
    $display("rst_n acted at edge %0d, released at edge %0d", core_acted, core_release);
    $display("s_axi_aresetn acted at edge %0d, released at edge %0d", axi_acted, axi_release);

    // Configuration
    axi_step();
    axi_read(ADDR_ID, value);
    axi_write(ADDR_NID0, config_lines[0]);
    axi_write(ADDR_NID1, config_lines[1]);
    axi_write(ADDR_TILECFG, config_lines[2]);
    axi_write(ADDR_CTRL, 32'd1);

    // Traffic with register reads alongside
    fork
      send_blocks(block_count);
      begin
        repeat (100) @(posedge clk);
        axi_step();
        axi_read(ADDR_STATUS, value);
        axi_read(ADDR_BLOCKS, value);
      end
    join
    $display("%0d blocks sent by cycle %0d", blocks_sent, cycle);

    while (segments_seen < blocks_sent && cycle < limit_cycles) begin
      @(posedge clk);
    end
    if (segments_seen < blocks_sent) begin
      $display("XCHECK FAIL: %0d of %0d segments out by cycle %0d", segments_seen, blocks_sent, cycle);
      $fatal(1);
    end
    axi_step();
    axi_read(ADDR_SEGMENTS, value);
    repeat (idle_cycles) @(posedge clk);

    report();
  end

  initial begin
    #(1ms);
    $display("XCHECK FAIL: watchdog");
    $fatal(1);
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic report();
    int unsigned total;
    total = 0;
    $display("");
    $display("%-14s %-6s %-10s %8s %12s %10s %10s", "output", "domain", "judged", "misses",
             "while valid", "first miss", "known from");
    for (int i = 0; i < OUTPUTS; i++) begin
      int    start;
      string column;
      start = axi_domain[i] ? (handshake[i] ? axi_acted : axi_release)
                            : (handshake[i] ? core_acted : core_release);
      column = "-";
      if (paired[i]) begin
        column = $sformatf("%0d", valid_misses[i]);
      end
      $display("%-14s %-6s from %-5d %8d %12s %10d %10d", names[i], axi_domain[i] ? "axi" : "core",
               start, misses[i], column, first_miss[i], known_from[i]);
      total += misses[i];
    end
    $display("");
    $display("FIGURE xcheck_cycles %0d", cycle);
    $display("FIGURE xcheck_segments %0d", segments_seen);
    $display("FIGURE xcheck_unknown %0d", total);
    if (total != 0 || judged == 0 || segments_seen == 0) begin
      $display("XCHECK FAIL: %0d unknown output cycles", total);
      $fatal(1);
    end
    $display("XCHECK PASS: no control output unknown in %0d cycles", cycle - core_acted);
    $finish;
  endtask

endmodule

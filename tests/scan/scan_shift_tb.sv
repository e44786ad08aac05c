// ============================================================================
// scan_shift_tb.sv : shift test through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif

  localparam realtime PERIOD = 8.0;

  logic              clk      = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  // axi_clk_en is held low to show that test_mode alone opens axi_clk
`ifdef SCAN_TOP
  chest_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk_en    (1'b0),
    .pilot_valid   (1'b0),
    .pilot_ready   (),
    .pilot_data    (256'd0),
    .pilot_first   (1'b0),
    .pilot_last    (1'b0),
    .pilot_user    (30'd0),
    .det_valid     (),
    .det_ready     (1'b0),
    .det_data      (),
    .det_last      (),
    .det_user      (),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  chest_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_data        (128'd0),
    .in_user        (4'd0),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_data       (),
    .out_floor      (),
    .cfg_threshold  (8'd0),
    .cfg_shift      (4'd0),
    .cfg_neighbours (3'd0),
    .cfg_passes     (2'd0),
    .cfg_clear      (8'd0),
    .sts_clear_ack  (),
    .sts_busy       ()
  );
`endif

  // --------------------------------------------------------------------------
  // Shift and record
  // --------------------------------------------------------------------------

  // Chain k, bit t at k * cycles + t
  bit sent [];
  bit seen [];

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // scan_in changes on the falling edge and scan_out is sampled a quarter
  // period later. A chain of length L then returns bit t at sample t + L.
  task automatic shift(input int unsigned seed, input int cycles);
    int unsigned state [CHAINS];

    sent = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];

    // One stream per chain
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = (seed * 32'h9e3779b9) ^ ((k + 1) * 32'h85ebca6b);
      if (state[k] == 0) begin
        state[k] = 32'h1;
      end
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        state[k]             = next_random(state[k]);
        scan_in[k]           = state[k][16];
        sent[k * cycles + t] = state[k][16];
      end
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k * cycles + t] = scan_out[k];
      end
    end
  endtask

  // Shortest delay that matches every bit
  function automatic int find_length(int chain, int cycles, int limit, output bit inverted);
    int base;
    bit polarity;
    bit match;

    base     = chain * cycles;
    inverted = 1'b0;
    for (int length = 0; length <= limit && length < cycles; length++) begin
      polarity = seen[base + length] ^ sent[base];
      match    = 1'b1;
      for (int t = 0; t + length < cycles; t++) begin
        if ((seen[base + t + length] ^ sent[base + t]) != polarity) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        inverted = polarity;
        return length;
      end
    end
    return -1;
  endfunction

  // Stuck or toggling output
  function automatic string describe_miss(int chain, int cycles);
    int ones;

    ones = 0;
    for (int t = 0; t < cycles; t++) begin
      ones += seen[chain * cycles + t];
    end
    if (ones == 0) begin
      return "stream not found, scan_out stuck at 0";
    end else if (ones == cycles) begin
      return "stream not found, scan_out stuck at 1";
    end
    return $sformatf("stream not found, scan_out toggles (%0d ones in %0d)", ones, cycles);
  endfunction

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  int          scan_flops;
  int          multiple_drivers;
  int unsigned seeds [2];
  int          length   [2][CHAINS];
  bit          inverted [2][CHAINS];
  string       miss     [2][CHAINS];

  initial begin
    int    cycles;
    int    total;
    bit    failed;
    string verdict;
    string reasons;

    // Arguments
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $display("SCAN FAIL: +scan_flops=N with the netlist's scan flop count is required");
      $fatal(1);
    end
    if (!$value$plusargs("multiple_drivers=%d", multiple_drivers)) begin
      $display("SCAN FAIL: +multiple_drivers=N with the count of nets with two drivers is required");
      $fatal(1);
    end
    seeds[0] = 32'd1;
    seeds[1] = 32'd2;
    void'($value$plusargs("seed=%d", seeds[0]));
    void'($value$plusargs("second_seed=%d", seeds[1]));
    if (seeds[0] == seeds[1]) begin
      $display("SCAN FAIL: both passes use seed %0d", seeds[0]);
      $fatal(1);
    end

    // No chain can be longer than all scan flops together, and every bit of
    // a stream longer than that is checked
    cycles = 2 * scan_flops + 1;
    $display("chains %0d, scan flops %0d, %0d cycles a pass", CHAINS, scan_flops, cycles);

    // Two passes, two seeds
    for (int pass = 0; pass < 2; pass++) begin
      shift(seeds[pass], cycles);
      for (int k = 0; k < CHAINS; k++) begin
        length[pass][k] = find_length(k, cycles, scan_flops, inverted[pass][k]);
        if (length[pass][k] < 0) begin
          miss[pass][k] = describe_miss(k, cycles);
        end
      end
    end

    // Report
    failed = 1'b0;
    total  = 0;
    $display("chain    length  polarity  second seed");
    for (int k = 0; k < CHAINS; k++) begin
      if (length[0][k] < 0) begin
        failed = 1'b1;
        $display("%5d  %8s  %s  %s", k, "none", "-       ", miss[0][k]);
        continue;
      end
      total += length[0][k];
      if (length[1][k] == length[0][k] && inverted[1][k] == inverted[0][k]) begin
        verdict = "same";
      end else begin
        failed  = 1'b1;
        verdict = (length[1][k] < 0) ? miss[1][k] : $sformatf("length %0d, %s", length[1][k], inverted[1][k] ? "inverted" : "true");
      end
      $display("%5d  %8d  %s  %s", k, length[0][k], inverted[0][k] ? "inverted" : "true    ", verdict);
    end
    $display("chain total %0d, scan flops in netlist %0d", total, scan_flops);

    // Verdict
    reasons = "";
    if (failed) begin
      reasons = "a chain does not shift its stream intact in both passes";
    end else if (total != scan_flops) begin
      reasons = $sformatf("chains hold %0d flops, the netlist %0d", total, scan_flops);
    end
    if (multiple_drivers != 0) begin
      reasons = {reasons, (reasons == "") ? "" : ", and ", $sformatf("%0d net bits have more than one driver", multiple_drivers)};
    end
    failed = (reasons != "");
    if (failed) begin
      $display("SCAN FAIL: %s", reasons);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    end

    if (failed) begin
      $fatal(1);
    end
    $finish;
  end

endmodule

// ============================================================================
// axi_lite_master.sv : checking AXI4-Lite master for the testbench
// ============================================================================

module axi_lite_master (
  input  logic        clk,
  input  logic        axi_clk_en,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 0.05ns;
  localparam int      EDGE_LIMIT  = 256;

  bit          failed;
  bit          gate_open;
  bit          reset_acted;
  bit          in_reset;
  bit          reset_at_edge;
  bit          aw_fire;
  bit          w_fire;
  bit          b_fire;
  bit          ar_fire;
  bit          r_fire;
  int unsigned aw_count;
  int unsigned w_count;
  int unsigned b_count;
  int unsigned ar_count;
  int unsigned r_count;
  bit          hold_b;
  bit          hold_r;
  logic [1:0]  held_bresp;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;

  initial begin
    failed        = 0;
    gate_open     = 0;
    reset_acted   = 0;
    in_reset      = 0;
    reset_at_edge = 0;
    aw_fire       = 0;
    w_fire        = 0;
    b_fire        = 0;
    ar_fire       = 0;
    r_fire        = 0;
    aw_count      = 0;
    w_count       = 0;
    b_count       = 0;
    ar_count      = 0;
    r_count       = 0;
    hold_b        = 0;
    hold_r        = 0;
    held_bresp    = 0;
    held_rdata    = 0;
    held_rresp    = 0;
    awvalid       = 0;
    wvalid        = 0;
    bready        = 0;
    arvalid       = 0;
    rready        = 0;
    awaddr        = 0;
    wdata         = 0;
    wstrb         = 0;
    araddr        = 0;
  end

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL axi: %s at %0.3f ns", reason, $realtime);
    end
    failed = 1;
    $finish;
  endfunction

  // ==========================================================================
  // Slave checks, sampled ahead of each axi_clk edge
  // ==========================================================================

  // axi_clk_en is stable in the low phase of clk, and the gate latches it
  // there, so the falling edge tells whether the next rising edge is an
  // axi_clk edge.
  function automatic void sample_edge();
    gate_open = axi_clk_en;
    if (axi_clk_en) begin
      if (in_reset) begin
        if (awready || wready || arready) begin
          fail($sformatf("ready high during s_axi_aresetn (aw %b w %b ar %b)", awready, wready, arready));
        end
        if (bvalid || rvalid) begin
          fail($sformatf("response valid during s_axi_aresetn (b %b r %b)", bvalid, rvalid));
        end
      end else if (reset_acted) begin
        if (bvalid && b_count >= ((aw_count < w_count) ? aw_count : w_count)) begin
          fail("s_axi_bvalid with no write outstanding");
        end
        if (rvalid && r_count >= ar_count) begin
          fail("s_axi_rvalid with no read outstanding");
        end
        if (bvalid && bresp != 2'b00) begin
          fail($sformatf("write response %b, expected OKAY", bresp));
        end
        if (rvalid && rresp != 2'b00) begin
          fail($sformatf("read response %b, expected OKAY", rresp));
        end
        if (hold_b && (!bvalid || bresp != held_bresp)) begin
          fail("write response withdrawn or changed before s_axi_bready");
        end
        if (hold_r && (!rvalid || rdata != held_rdata || rresp != held_rresp)) begin
          fail("read response withdrawn or changed before s_axi_rready");
        end
      end

      // handshakes at the coming edge
      reset_at_edge = !aresetn;
      aw_fire       = aresetn && awvalid && awready;
      w_fire        = aresetn && wvalid && wready;
      b_fire        = aresetn && bvalid && bready;
      ar_fire       = aresetn && arvalid && arready;
      r_fire        = aresetn && rvalid && rready;
      hold_b        = aresetn && bvalid && !bready;
      hold_r        = aresetn && rvalid && !rready;
      held_bresp    = bresp;
      held_rdata    = rdata;
      held_rresp    = rresp;
      if (aresetn) begin
        aw_count += aw_fire;
        w_count  += w_fire;
        b_count  += b_fire;
        ar_count += ar_fire;
        r_count  += r_fire;
      end else begin
        aw_count    = 0;
        w_count     = 0;
        b_count     = 0;
        ar_count    = 0;
        r_count     = 0;
        reset_acted = 1;
      end
      in_reset = !aresetn;
    end
  endfunction

  always @(negedge clk) begin
    sample_edge();
  end

  // ==========================================================================
  // Request port
  // ==========================================================================

  // Callers post one request at a time here, so the transaction code exists
  // once rather than inlined at every call site. A request holds one access,
  // or two of one kind, where the second address is offered while the first
  // response is held back by a low ready.
  bit          request          = 0;
  bit          request_write    = 0;
  int          request_count    = 1;
  logic [7:0]  request_address  [2];
  logic [31:0] request_data     [2];
  logic [3:0]  request_strobes  [2];
  logic [31:0] response_data    [2];
  bit          response_done    = 0;

  initial begin
    forever begin
      wait (request);
      if (request_write) begin
        write();
      end else begin
        read();
      end
      request = 0;
    end
  end

  // ==========================================================================
  // Transactions
  // ==========================================================================

  task automatic axi_edge();
    do begin
      @(posedge clk);
    end while (!gate_open);
    #(DRIVE_DELAY);
  endtask

  // Address and data are offered in a random order, with random delays and a
  // random s_axi_bready, so every legal arrival order is seen. A write cut by
  // s_axi_aresetn ends with response_done clear.
  task automatic write();
    int aw_sent;
    int w_sent;
    int b_seen;
    int aw_delay;
    int w_delay;
    int b_hold;
    int edges;

    aw_sent  = 0;
    w_sent   = 0;
    b_seen   = 0;
    aw_delay = $urandom_range(0, 3);
    w_delay  = $urandom_range(0, 3);
    b_hold   = (request_count > 1) ? $urandom_range(2, 6) : 0;
    edges    = 0;
    response_done = 0;
    axi_edge();

    while (b_seen < request_count) begin
      if (aw_sent < request_count && aw_delay == 0) begin
        awvalid = 1;
        awaddr  = request_address[aw_sent];
      end
      if (w_sent < request_count && w_delay == 0) begin
        wvalid = 1;
        wdata  = request_data[w_sent];
        wstrb  = request_strobes[w_sent];
      end
      bready = (b_hold == 0) && ($urandom_range(0, 3) != 0);
      axi_edge();

      if (reset_at_edge) begin
        awvalid = 0;
        wvalid  = 0;
        bready  = 0;
        return;
      end
      if (aw_fire) begin
        aw_sent++;
        aw_delay = $urandom_range(0, 1);
        awvalid  = 0;
        awaddr   = 8'($urandom());
      end
      if (w_fire) begin
        w_sent++;
        w_delay = $urandom_range(0, 1);
        wvalid  = 0;
        wdata   = $urandom();
        wstrb   = 4'($urandom());
      end
      if (b_fire) begin
        b_seen++;
      end
      if (aw_delay > 0) begin
        aw_delay--;
      end
      if (w_delay > 0) begin
        w_delay--;
      end
      if (b_hold > 0 && aw_sent > 0 && w_sent > 0) begin
        b_hold--;
      end
      edges++;
      if (edges > EDGE_LIMIT) begin
        fail($sformatf("write to 0x%02h not answered in %0d axi_clk cycles", request_address[0], EDGE_LIMIT));
      end
    end

    bready        = 0;
    response_done = 1;
  endtask

  task automatic read();
    int ar_sent;
    int r_seen;
    int ar_delay;
    int r_hold;
    int edges;

    ar_sent  = 0;
    r_seen   = 0;
    ar_delay = $urandom_range(0, 2);
    r_hold   = (request_count > 1) ? $urandom_range(2, 6) : 0;
    edges    = 0;
    response_done = 0;
    axi_edge();

    while (r_seen < request_count) begin
      if (ar_sent < request_count && ar_delay == 0) begin
        arvalid = 1;
        araddr  = request_address[ar_sent];
      end
      rready = (r_hold == 0) && ($urandom_range(0, 3) != 0);
      axi_edge();

      if (reset_at_edge) begin
        arvalid = 0;
        rready  = 0;
        return;
      end
      if (ar_fire) begin
        ar_sent++;
        ar_delay = 0;
        arvalid  = 0;
        araddr   = 8'($urandom());
      end
      if (r_fire) begin
        response_data[r_seen] = held_rdata;
        r_seen++;
      end
      if (ar_delay > 0) begin
        ar_delay--;
      end
      if (r_hold > 0 && ar_sent > 0) begin
        r_hold--;
      end
      edges++;
      if (edges > EDGE_LIMIT) begin
        fail($sformatf("read of 0x%02h not answered in %0d axi_clk cycles", request_address[0], EDGE_LIMIT));
      end
    end

    rready        = 0;
    response_done = 1;
  endtask

endmodule

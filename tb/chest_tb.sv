// ============================================================================
// chest_tb.sv : self-checking top-level testbench of chest_top
// ============================================================================

module chest_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          IN_DEPTH       = 16384;
  localparam int          EXP_DEPTH      = 8192;
  localparam int          SEGMENT_DEPTH  = EXP_DEPTH / 64;
  localparam int          HISTORY_DEPTH  = 256;
  localparam int          TAG_DEPTH      = 8;
  localparam int          BLOCK_BEATS    = 128;
  localparam int          SEGMENT_BEATS  = 64;
  localparam int          SEGMENT_CYCLES = 3300;
  localparam int          SEGMENT_SPAN   = 2 * (SEGMENT_BEATS - 1);
  localparam int          START_WAIT     = 32;
  localparam int          RESET_CYCLES   = 16;
  localparam int          SETTLE_CYCLES  = 16;
  localparam int          QUIET_CYCLES   = 200;
  localparam int          TAIL_BEATS_MIN = 56;
  localparam int          TAIL_BEATS_MAX = 62;
  localparam int          SWEEP_POINTS   = 22;
  localparam int          SWEEP_STEP     = 150;
  localparam int          CLEAR_LIMIT    = 20000;
  localparam int          INVERSE_CYCLES = 25 + 1233;
  localparam int          PASS_CYCLES    = 162;
  localparam int          SWEEP_CYCLES   = 128;
  localparam int          FORWARD_CYCLES = 19 + 1233 + 25;
  localparam int          CLEAR_TAKEN    = 64;
  localparam int          UPDATE_FIRST   = 25 + 8 * 137;
  localparam int          UPDATE_LAST    = UPDATE_FIRST + 127;
  localparam int          UPDATE_CLEAR   = UPDATE_FIRST + CLEAR_TAKEN;
  localparam int          CUT_OFF_BEAT   = 40;
  localparam int          HELD_WAIT      = 3600;
  localparam int          STALL_LIMIT    = 40000;
  localparam longint      CYCLE_LIMIT    = 400000;
  localparam longint      NEVER          = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam realtime     DRIVE_DELAY    = 0.05ns;

  localparam int          PASSES_CLEAR_IDLE     = 0;
  localparam int          PASSES_CLEAR_WRITING  = 1;
  localparam int          PASSES_CLEAR_CHECKING = 2;

  // Clear delays from a block's last beat: early, mid-transform, and with the
  // handshake bound ending where the last inverse pass can begin; then a few
  // cycles ahead of that beat, so that with the AXI4-Lite channel delays some
  // clears reach their tile in the cycle in which the segment starts.
  localparam int          TRANSFORM_DELAYS [3] = '{64, 300, UPDATE_FIRST - CLEAR_TAKEN};
  localparam int          START_DELAYS     [3] = '{-5, -6, -7};

  localparam logic [31:0] ID_VALUE       = 32'h4348_0100;
  localparam logic [31:0] TILECFG_RESET  = 32'h0003_1440;
  localparam logic [31:0] TILECFG_MASK   = 32'h0003_7FFF;
  localparam logic [31:0] NID_MASK       = 32'h0000_FFFF;

  localparam logic [7:0]  REG_ID         = 8'h00;
  localparam logic [7:0]  REG_CTRL       = 8'h04;
  localparam logic [7:0]  REG_NID0       = 8'h08;
  localparam logic [7:0]  REG_NID1       = 8'h0C;
  localparam logic [7:0]  REG_TILECFG    = 8'h10;
  localparam logic [7:0]  REG_CLEAR0     = 8'h14;
  localparam logic [7:0]  REG_CLEAR1     = 8'h18;
  localparam logic [7:0]  REG_STATUS     = 8'h1C;
  localparam logic [7:0]  REG_BLOCKS     = 8'h20;
  localparam logic [7:0]  REG_ERRORS     = 8'h24;
  localparam logic [7:0]  REG_SEGMENTS   = 8'h28;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk           = 0;
  logic         rst_n         = 0;
  logic         axi_clk_en    = 0;
  logic         pilot_valid   = 0;
  logic         pilot_ready;
  logic [255:0] pilot_data    = 0;
  logic         pilot_first   = 0;
  logic         pilot_last    = 0;
  logic [29:0]  pilot_user    = 0;
  logic         det_valid;
  logic         det_ready     = 0;
  logic [255:0] det_data;
  logic         det_last;
  logic [46:0]  det_user;
  logic         s_axi_aresetn = 0;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en       = 0;
  logic         test_mode     = 0;
  logic [7:0]   scan_in       = 0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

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

  axi_lite_master master (
    .clk        (clk),
    .axi_clk_en (axi_clk_en),
    .aresetn    (s_axi_aresetn),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .awaddr     (s_axi_awaddr),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bresp      (s_axi_bresp),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .araddr     (s_axi_araddr),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name           = "";
  string       case_root           = "tests/cases";
  int unsigned seed                = 1;
  real         period_ns           = 0.0;
  int          det_mode            = 0;
  bit          random_gaps         = 0;
  bit          check_group_latency = 0;
  bit          poll_wanted         = 0;
  bit          noise_wanted        = 0;
  bit          poll_enable         = 0;
  bit          clear_noise         = 0;
  bit          clear_timed         = 0;
  bit          update_clear        = 0;
  bit          failed              = 0;
  string       standard_cases [0:2];
  int          standard_count      = 0;

  // ==========================================================================
  // Case data
  // ==========================================================================

  string        case_name         = "";
  logic [31:0]  case_cfg   [0:4];
  logic [319:0] in_line    [0:IN_DEPTH-1];
  logic [319:0] exp_line   [0:EXP_DEPTH-1];
  int           in_count          = 0;
  int           segment_total     = 0;
  int           error_total       = 0;
  int           tile_queue [0:7][0:SEGMENT_DEPTH-1];
  int           queue_length [0:7];
  int           case_blocks  [0:63];
  int           case_passes_clears = 0;
  int           case_clears        = 0;

  // ==========================================================================
  // Traffic state since the last rst_n
  // ==========================================================================

  longint       cycle              = 0;
  int           blocks_started     = 0;
  int           segments_received  = 0;
  int           errors_received    = 0;
  int           lines_played       = 0;
  int           queue_head      [0:7];
  int           tile_blocks     [0:7];
  int           tile_segments   [0:7];
  int           antenna_blocks  [0:63];
  int           antenna_leaving [0:63];
  longint       antenna_leave_cycle [0:63];
  int           tag_count       [0:63];
  logic [29:0]  tag_seen        [0:63][0:TAG_DEPTH-1];
  longint       block_start_cycle [0:7][0:HISTORY_DEPTH-1];
  longint       done_first      [0:7];
  longint       done_last       [0:7];
  int           done_count      [0:7];
  int           det_tile           = -1;
  int           det_beat           = 0;
  int           det_segment        = 0;
  longint       det_first_cycle    = 0;
  bit           det_stalled        = 0;
  int           full_rate_segments = 0;
  bit           block_open         = 0;
  int           block_beats        = 0;
  bit           last_block_cut     = 0;
  bit           last_block_free    = 1;
  longint       block_end_cycle    = 0;
  int           pad_left           = 0;
  int           group_start_blocks = 0;
  longint       last_input_cycle   = 0;
  longint       last_output_cycle  = 0;
  longint       last_segment_cycle = 0;
  longint       last_progress      = 0;
  longint       rst_release_cycle  = NEVER;
  int           reset_epoch        = 0;
  longint       first_block_cycle  = 0;
  longint       segment_start   [0:SEGMENT_DEPTH-1];
  longint       reference_start [0:SEGMENT_DEPTH-1];
  int           reference_count    = 0;
  string        reference_case     = "";

  // ==========================================================================
  // Monitor state
  // ==========================================================================

  bit           gate_open;
  bit           core_seen;
  bit           core_reset_acted;
  bit           pilot_fired;
  bit           det_fired;
  bit           det_hold;
  logic [303:0] det_held;
  bit           quiet              = 0;
  bit           offer_active       = 0;
  int           offer_stalls       = 0;
  bit           offer_bounded      = 0;
  int           start_wait_max     = 0;
  bit           cfg_off            = 1;
  longint       cfg_off_from       = 0;
  longint       cfg_on_from        = NEVER;
  int           busy_run    [0:7];
  int           idle_run    [0:7];
  bit           window_busy [0:7];
  bit           window_idle [0:7];
  bit           play_abort         = 0;
  bit           axi_locked         = 0;
  logic [63:0]  clear_outstanding  = 0;
  int           pressure_kind      = 0;
  int           pressure_left      = 0;
  int           tail_beat          = TAIL_BEATS_MIN;
  int           tail_done_segment  = -1;
  longint       tail_from          = NEVER;
  bit           tail_pending       = 0;
  int           tail_stalls        = 0;
  int           passes_clear_state = PASSES_CLEAR_IDLE;
  int           passes_clear_antenna;
  int           passes_clear_block;
  int           passes_clears_done = 0;
  bit           timed_clear_busy   = 0;
  int           timed_delays [3];
  int           timed_clear_antenna;
  int           timed_clear_block;
  int           timed_clears_done  = 0;
  int           held_antenna       = -1;

  // register file as written
  logic [31:0]  reg_ctrl           = 0;
  logic [31:0]  reg_nid0           = 0;
  logic [31:0]  reg_nid1           = 0;
  logic [31:0]  reg_tilecfg        = TILECFG_RESET;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s at cycle %0d", test_name, reason, cycle);
    end
    failed = 1;
    $finish;
  endfunction

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic align(bit after_axi_edge);
    do begin
      step();
    end while (gate_open != after_axi_edge);
  endtask

  function automatic int in_flight(int tile);
    return tile_blocks[tile] - tile_segments[tile];
  endfunction

  function automatic void scramble_pilot();
    for (int word = 0; word < 8; word++) begin
      pilot_data[32*word +: 32] = $urandom();
    end
    pilot_user  = 30'($urandom());
    pilot_first = 1'($urandom());
    pilot_last  = 1'($urandom());
  endfunction

  function automatic string beat_difference(logic [303:0] got, logic [303:0] want);
    string text;
    text = "";
    if (got[303] !== want[303]) begin
      text = {text, $sformatf(" det_last %b, expected %b;", got[303], want[303])};
    end
    if (got[302:256] !== want[302:256]) begin
      text = {text, $sformatf(" det_user %h, expected %h;", got[302:256], want[302:256])};
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (got[32*lane +: 32] !== want[32*lane +: 32]) begin
        text = {text, $sformatf(" lane %0d (%0d, %0d), expected (%0d, %0d);", lane,
                                $signed(got[32*lane +: 16]), $signed(got[32*lane+16 +: 16]),
                                $signed(want[32*lane +: 16]), $signed(want[32*lane+16 +: 16]))};
      end
    end
    return text;
  endfunction

  // ==========================================================================
  // Clocks and free-running inputs
  // ==========================================================================

  task automatic run_clock();
    realtime high_time;
    realtime low_time;
    // whole picoseconds, so that the period is exact
    high_time = real'($rtoi(period_ns * 500.0)) * 1ps;
    low_time  = real'($rtoi(period_ns * 1000.0 + 0.5)) * 1ps - high_time;
    /* verilator lint_off ZERODLY */
    forever begin
      #(low_time);
      clk = 1;
      cycle++;
      #(high_time);
      clk = 0;
    end
    /* verilator lint_on ZERODLY */
  endtask

  function automatic logic next_det_ready();
    if (det_mode == 0) begin
      return 1;
    end
    if (det_mode == 1) begin
      return $urandom_range(0, 7) != 0;
    end
    if (det_mode == 3) begin
      return next_tail_ready();
    end

    // long stalls mixed with random and open stretches
    if (pressure_left == 0) begin
      pressure_kind = $urandom_range(0, 3);
      pressure_left = (pressure_kind == 0) ? $urandom_range(300, 3000) : $urandom_range(50, 1500);
    end
    pressure_left--;
    case (pressure_kind)
      0:       return 0;
      1:       return 1'($urandom());
      2:       return 1;
      default: return $urandom_range(0, 9) != 0;
    endcase
  endfunction

  // The detector is held off until a tile has both banks done, then takes
  // one beat in four. Near the end of a segment whose tile holds another,
  // it stalls until that tile has finished a third, so that drains start
  // with the tail of the previous segment still queued in the tile.
  function automatic logic next_tail_ready();
    if (cycle < tail_from) begin
      return 0;
    end
    if (pressure_left > 0) begin
      pressure_left--;
      return 0;
    end
    if (det_tile >= 0 && det_beat == tail_beat && tail_done_segment != segments_received
        && in_flight(det_tile) >= 2) begin
      tail_done_segment = segments_received;
      tail_stalls++;
      tail_beat         = $urandom_range(TAIL_BEATS_MIN, TAIL_BEATS_MAX);
      pressure_left     = $urandom_range(SEGMENT_CYCLES - 400, SEGMENT_CYCLES + 300);
      return 0;
    end
    return cycle % 4 == 0;
  endfunction

  task automatic drive_free_inputs();
    forever begin
      step();
      axi_clk_en = !axi_clk_en;
      det_ready  = next_det_ready();
      scan_in    = 8'($urandom());
    end
  endtask

  // ==========================================================================
  // Monitor, sampled in the low phase ahead of each clk edge
  // ==========================================================================

  function automatic bit must_be_busy(int tile, longint edge_number);
    int     flight;
    int     remaining;
    longint oldest;
    flight = in_flight(tile);
    if (flight <= 0) begin
      return 0;
    end
    oldest    = block_start_cycle[tile][tile_segments[tile] % HISTORY_DEPTH];
    remaining = flight * SEGMENT_BEATS - ((det_tile == tile) ? det_beat : 0);
    return (edge_number - oldest >= longint'(SETTLE_CYCLES)) && (remaining >= SETTLE_CYCLES);
  endfunction

  // The wait of a block's first beat is bounded only while the target tile
  // and the tile of the block before it each have a free bank, because a
  // block loading behind a draining bank may stall the shared dispatch bus.
  // No bound holds for a first beat that cuts the open block short, or for
  // the first beat after such a block. The count restarts whenever the
  // bound lapses, for example while CTRL.configured is clear.
  function automatic void track_offer(longint edge_number);
    int tile;
    if (!rst_n || core_reset_acted || !pilot_valid || !pilot_first) begin
      offer_active = 0;
      return;
    end
    tile = int'(pilot_user[2:0]);
    if (!offer_active) begin
      offer_active  = 1;
      offer_stalls  = 0;
      offer_bounded = !block_open && !last_block_cut;
    end
    if (pilot_ready) begin
      offer_active = 0;
      if (offer_stalls > start_wait_max) begin
        start_wait_max = offer_stalls;
      end
      return;
    end
    if (offer_bounded && edge_number >= cfg_on_from && edge_number >= rst_release_cycle + longint'(SETTLE_CYCLES)
        && in_flight(tile) <= 1 && last_block_free) begin
      offer_stalls++;
      if (offer_stalls > START_WAIT) begin
        fail($sformatf("first beat of a block to tile %0d waited over %0d cycles with a free bank",
                       tile, START_WAIT));
      end
    end else begin
      offer_stalls = 0;
    end
  endfunction

  function automatic void take_pilot(longint edge_number);
    int tile;
    int antenna;
    last_input_cycle = edge_number;
    last_progress    = edge_number;
    if (pilot_first) begin
      tile    = int'(pilot_user[2:0]);
      antenna = int'(pilot_user[5:0]);
      last_block_cut = block_open;
      if (block_open) begin
        pad_left = BLOCK_BEATS - block_beats;
      end
      if (block_open && cfg_off && edge_number >= cfg_off_from) begin
        held_antenna = antenna;
      end
      block_start_cycle[tile][tile_blocks[tile] % HISTORY_DEPTH] = edge_number;
      if (blocks_started == 0) begin
        first_block_cycle = edge_number;
        if (tail_pending) begin
          tail_from    = edge_number + 2 * SEGMENT_CYCLES;
          tail_pending = 0;
        end
      end
      tile_blocks[tile]++;
      antenna_blocks[antenna]++;
      blocks_started++;
      last_block_free = in_flight(tile) <= 2;
      block_open      = !pilot_last;
      block_beats     = 1;
      if (pilot_last) begin
        pad_left        = BLOCK_BEATS - 1;
        block_end_cycle = edge_number;
      end
    end else if (block_open) begin
      block_beats++;
      if (pilot_last || block_beats == BLOCK_BEATS) begin
        block_open      = 0;
        pad_left        = BLOCK_BEATS - block_beats;
        block_end_cycle = edge_number;
      end
    end
  endfunction

  function automatic void take_det(longint edge_number, logic [303:0] beat);
    logic [303:0] want;
    logic [46:0]  user;
    int           antenna;
    last_output_cycle = edge_number;
    last_progress     = edge_number;

    // segment start picks the queue of the tile named in the tag
    if (det_beat == 0) begin
      det_tile = int'(beat[258:256]);
      if (held_antenna >= 0 && int'(beat[261:256]) == held_antenna) begin
        fail($sformatf("segment of antenna %0d left before CTRL.configured was set again, so its block started while the bit was clear",
                       held_antenna));
        return;
      end
      if (queue_head[det_tile] >= queue_length[det_tile]) begin
        fail($sformatf("segment with det_user %h arrived, but no segment of tile %0d is due",
                       beat[302:256], det_tile));
        return;
      end
      det_segment = tile_queue[det_tile][queue_head[det_tile]];
      antenna     = int'(exp_line[det_segment * SEGMENT_BEATS][261:256]);
      antenna_leaving[antenna]++;
      antenna_leave_cycle[antenna] = edge_number;
      segment_start[segments_received] = edge_number - first_block_cycle;
      det_first_cycle = edge_number;
      det_stalled     = 0;
    end

    want = exp_line[det_segment * SEGMENT_BEATS + det_beat][303:0];
    if (beat !== want) begin
      fail($sformatf("tile %0d segment %0d (case segment %0d) beat %0d:%s", det_tile, queue_head[det_tile],
                     det_segment, det_beat, beat_difference(beat, want)));
    end
    det_beat++;

    // segment end
    if (det_beat == SEGMENT_BEATS) begin
      user    = want[302:256];
      antenna = int'(user[5:0]);

      // The tile sends one link beat a cycle and the collector packs two
      // into each beat, so a segment that det_ready never held back ends at
      // most SEGMENT_SPAN cycles after its first beat.
      if (!det_stalled) begin
        full_rate_segments++;
        if (edge_number - det_first_cycle > longint'(SEGMENT_SPAN)) begin
          fail($sformatf("segment of tile %0d took %0d cycles from its first beat to its last with det_ready high, limit %0d",
                         det_tile, edge_number - det_first_cycle, SEGMENT_SPAN));
        end
      end
      queue_head[det_tile]++;
      tile_segments[det_tile]++;
      segments_received++;
      errors_received   += user[30];
      last_segment_cycle = edge_number;
      if (done_count[det_tile] == 0) begin
        done_first[det_tile] = edge_number;
      end
      done_last[det_tile] = edge_number;
      done_count[det_tile]++;
      if (tag_count[antenna] < TAG_DEPTH) begin
        bit known;
        known = 0;
        for (int index = 0; index < tag_count[antenna]; index++) begin
          known |= (tag_seen[antenna][index] == user[29:0]);
        end
        if (!known) begin
          tag_seen[antenna][tag_count[antenna]] = user[29:0];
          tag_count[antenna]++;
        end
      end
      det_beat = 0;
      det_tile = -1;
    end
  endfunction

  function automatic void track_status(longint edge_number);
    bit busy;
    bit idle;
    for (int tile = 0; tile < 8; tile++) begin
      busy = must_be_busy(tile, edge_number);
      idle = in_flight(tile) == 0;
      busy_run[tile]    = busy ? busy_run[tile] + 1 : 0;
      idle_run[tile]    = idle ? idle_run[tile] + 1 : 0;
      window_busy[tile] = window_busy[tile] && busy;
      window_idle[tile] = window_idle[tile] && idle;
    end
  endfunction

  function automatic void sample_cycle();
    longint       edge_number;
    logic [303:0] det_now;
    edge_number = cycle + 1;
    det_now     = {det_last, det_user, det_data};
    gate_open   = axi_clk_en;

    // outputs under rst_n
    if (core_reset_acted) begin
      if (pilot_ready) begin
        fail("pilot_ready high during rst_n");
      end
      if (det_valid) begin
        fail("det_valid high during rst_n");
      end
    end else if (core_seen) begin
      if (det_hold && (!det_valid || det_now !== det_held)) begin
        fail("det beat withdrawn or changed while det_ready was low");
      end
      if (quiet && det_valid) begin
        fail($sformatf("det_valid high with every expected segment received (det_user %h)", det_user));
      end
      if (cfg_off && edge_number >= cfg_off_from && !block_open && pilot_ready) begin
        fail("pilot_ready high with CTRL.configured clear and no block open");
      end
      // A block whose first beat cut the one before short, taken while
      // CTRL.configured was clear, starts only when the bit is set again.
      if (!cfg_off) begin
        held_antenna = -1;
      end
      if (held_antenna >= 0 && pilot_ready) begin
        fail($sformatf("pilot_ready high with CTRL.configured clear while the block of antenna %0d, which cut the one before short, waits to start",
                       held_antenna));
      end
      // Zero beats take a cycle each with pilot_ready low. Only the header
      // of the next block may be taken meanwhile, and it is held.
      if (pad_left > 0) begin
        if (pilot_ready && !(pilot_valid && pilot_first)) begin
          fail($sformatf("pilot_ready high while zero beats are still due (%0d left)", pad_left));
        end
        pad_left--;
      end
    end

    // transfers at the coming edge
    if (core_seen) begin
      track_offer(edge_number);
    end
    if (det_tile >= 0 && !det_ready) begin
      det_stalled = 1;
    end
    pilot_fired = rst_n && pilot_valid && pilot_ready && core_seen;
    det_fired   = rst_n && det_valid && det_ready && core_seen;
    det_hold    = rst_n && det_valid && !det_ready;
    det_held    = det_now;
    if (pilot_fired) begin
      take_pilot(edge_number);
    end
    if (det_fired) begin
      take_det(edge_number, det_now);
    end
    track_status(edge_number);

    // watchdogs
    if (edge_number > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
    end
    if (edge_number - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("watchdog: no pilot or det transfer for %0d cycles (%0d of %0d segments received)",
                     STALL_LIMIT, segments_received, segment_total));
    end

    if (!rst_n) begin
      core_seen = 1;
    end
    core_reset_acted = !rst_n;
  endfunction

  initial begin
    gate_open        = 0;
    core_seen        = 0;
    core_reset_acted = 0;
    pilot_fired      = 0;
    det_fired        = 0;
    det_hold         = 0;
    det_held         = 0;
    forever begin
      @(negedge clk);
      sample_cycle();
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic open_check(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(fd);
  endtask

  task automatic load_case(string name);
    string       folder;
    int          exp_count;
    int          firsts;
    logic [46:0] user;
    int          tile;

    case_name = name;
    folder    = {case_root, "/", name};
    open_check({folder, "/cfg.hex"});
    open_check({folder, "/in.hex"});
    open_check({folder, "/exp.hex"});

    // counts first, with marks to find a short file
    for (int index = 0; index < 5; index++) begin
      case_cfg[index] = '1;
    end
    $readmemh({folder, "/cfg.hex"}, case_cfg);
    in_count  = int'(case_cfg[3]);
    exp_count = int'(case_cfg[4]);
    if (case_cfg[0] > NID_MASK || case_cfg[1] > NID_MASK || (case_cfg[2] & ~TILECFG_MASK) != 0) begin
      fail($sformatf("%s/cfg.hex holds NID0 %h, NID1 %h, TILECFG %h", folder, case_cfg[0], case_cfg[1], case_cfg[2]));
    end
    if (in_count < 1 || in_count >= IN_DEPTH || exp_count < SEGMENT_BEATS || exp_count >= EXP_DEPTH
        || exp_count % SEGMENT_BEATS != 0) begin
      fail($sformatf("%s/cfg.hex gives %0d input and %0d expected lines", folder, in_count, exp_count));
    end

    for (int index = 0; index <= in_count; index++) begin
      in_line[index] = '1;
    end
    for (int index = 0; index <= exp_count; index++) begin
      exp_line[index] = '1;
    end
    $readmemh({folder, "/in.hex"}, in_line);
    $readmemh({folder, "/exp.hex"}, exp_line);
    if (in_line[in_count] != '1 || in_line[in_count - 1][319:299] != 0) begin
      fail($sformatf("%s/in.hex does not hold exactly %0d lines", folder, in_count));
    end
    if (exp_line[exp_count] != '1 || exp_line[exp_count - 1][319:304] != 0) begin
      fail($sformatf("%s/exp.hex does not hold exactly %0d lines", folder, exp_count));
    end

    // input lines
    firsts             = 0;
    case_passes_clears = 0;
    passes_clears_done = 0;
    case_clears        = 0;
    timed_clears_done  = 0;
    for (int antenna = 0; antenna < 64; antenna++) begin
      case_blocks[antenna] = 0;
    end
    for (int index = 0; index < in_count; index++) begin
      if (in_line[index][319:299] != 0) begin
        fail($sformatf("%s/in.hex line %0d has reserved bits set", folder, index + 1));
      end
      if (in_line[index][286]) begin
        firsts++;
        case_blocks[in_line[index][261:256]]++;
      end
      case_passes_clears += int'(in_line[index][298]);
      case_clears        += int'(in_line[index][297]);
    end

    // expected segments, queued per tile
    segment_total = exp_count / SEGMENT_BEATS;
    error_total   = 0;
    for (tile = 0; tile < 8; tile++) begin
      queue_length[tile] = 0;
    end
    for (int segment = 0; segment < segment_total; segment++) begin
      user = exp_line[segment * SEGMENT_BEATS][302:256];
      for (int beat = 0; beat < SEGMENT_BEATS; beat++) begin
        logic [319:0] line;
        line = exp_line[segment * SEGMENT_BEATS + beat];
        if (line[319:304] != 0 || line[302:256] != user || line[303] != (beat == SEGMENT_BEATS - 1)) begin
          fail($sformatf("%s/exp.hex line %0d breaks the segment format", folder, segment * SEGMENT_BEATS + beat + 1));
        end
      end
      tile = int'(user[2:0]);
      tile_queue[tile][queue_length[tile]] = segment;
      queue_length[tile]++;
      error_total += user[30];
    end
    if (firsts != segment_total) begin
      fail($sformatf("%s starts %0d blocks but expects %0d segments", folder, firsts, segment_total));
    end
    $display("case %s: %0d input beats, %0d blocks, %0d flagged", name, in_count, segment_total, error_total);
  endtask

  // ==========================================================================
  // Bench state after rst_n
  // ==========================================================================

  function automatic void forget_traffic();
    blocks_started     = 0;
    segments_received  = 0;
    errors_received    = 0;
    lines_played       = 0;
    det_tile           = -1;
    det_beat           = 0;
    det_stalled        = 0;
    block_open         = 0;
    block_beats        = 0;
    last_block_cut     = 0;
    last_block_free    = 1;
    pad_left           = 0;
    group_start_blocks = 0;
    offer_active       = 0;
    det_hold           = 0;
    clear_outstanding  = 0;
    passes_clear_state = PASSES_CLEAR_IDLE;
    timed_clear_busy   = 0;
    held_antenna       = -1;
    last_progress      = cycle;
    last_input_cycle   = cycle;
    last_output_cycle  = cycle;
    last_segment_cycle = cycle;
    reset_epoch++;
    for (int tile = 0; tile < 8; tile++) begin
      queue_head[tile]    = 0;
      tile_blocks[tile]   = 0;
      tile_segments[tile] = 0;
      done_count[tile]    = 0;
      done_first[tile]    = 0;
      done_last[tile]     = 0;
      busy_run[tile]      = 0;
      idle_run[tile]      = 0;
      window_busy[tile]   = 0;
      window_idle[tile]   = 0;
    end
    for (int antenna = 0; antenna < 64; antenna++) begin
      antenna_blocks[antenna]  = 0;
      antenna_leaving[antenna] = 0;
      tag_count[antenna]       = 0;
    end
  endfunction

  function automatic void forget_registers();
    reg_ctrl     = 0;
    reg_nid0     = 0;
    reg_nid1     = 0;
    reg_tilecfg  = TILECFG_RESET;
    cfg_off      = 1;
    cfg_off_from = cycle + 8;
    cfg_on_from  = NEVER;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic axi_acquire();
    while (axi_locked) begin
      step();
    end
    axi_locked = 1;
  endtask

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobes, logic [31:0] mask);
    logic [31:0] result;
    result = old;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobes[lane]) begin
        result[8*lane +: 8] = data[8*lane +: 8];
      end
    end
    return result & mask;
  endfunction

  function automatic void model_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes);
    case (address & 8'hFC)
      REG_CTRL:    reg_ctrl    = merge(reg_ctrl, data, strobes, 32'h1);
      REG_NID0:    reg_nid0    = merge(reg_nid0, data, strobes, NID_MASK);
      REG_NID1:    reg_nid1    = merge(reg_nid1, data, strobes, NID_MASK);
      REG_TILECFG: reg_tilecfg = merge(reg_tilecfg, data, strobes, TILECFG_MASK);
      default:     ;
    endcase
  endfunction

  task automatic axi_transfer(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] strobes,
                              output logic [31:0] value, output bit done);
    master.request_write      = write;
    master.request_count      = 1;
    master.request_address[0] = address;
    master.request_data[0]    = data;
    master.request_strobes[0] = strobes;
    master.request            = 1;
    wait (!master.request);
    value = master.response_data[0];
    done  = master.response_done;
  endtask

  // Two accesses of one kind, the second offered while the first response
  // waits on a low ready
  task automatic axi_pair(bit write, logic [7:0] first, logic [7:0] second, logic [31:0] first_data,
                          logic [31:0] second_data, output logic [31:0] first_value,
                          output logic [31:0] second_value);
    axi_acquire();
    master.request_write      = write;
    master.request_count      = 2;
    master.request_address[0] = first;
    master.request_address[1] = second;
    master.request_data[0]    = first_data;
    master.request_data[1]    = second_data;
    master.request_strobes[0] = 4'hF;
    master.request_strobes[1] = 4'hF;
    master.request            = 1;
    wait (!master.request);
    axi_locked   = 0;
    first_value  = master.response_data[0];
    second_value = master.response_data[1];
    if (!master.response_done) begin
      fail($sformatf("pair of accesses to 0x%02h and 0x%02h cut short", first, second));
    end
    if (write) begin
      model_write(first, first_data, 4'hF);
      model_write(second, second_data, 4'hF);
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    logic [31:0] value;
    bit          done;
    axi_acquire();
    axi_transfer(1, address, data, strobes, value, done);
    axi_locked = 0;
    if (!done) begin
      fail($sformatf("write to 0x%02h cut short", address));
    end
    model_write(address, data, strobes);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit done;
    axi_acquire();
    axi_transfer(0, address, 0, 0, data, done);
    axi_locked = 0;
    if (!done) begin
      fail($sformatf("read of 0x%02h cut short", address));
    end
  endtask

  function automatic void check_pending(logic [7:0] address, logic [31:0] value);
    logic [31:0] allowed;
    allowed = ((address & 8'hFC) == REG_CLEAR0) ? clear_outstanding[31:0] : clear_outstanding[63:32];
    if ((value & ~allowed) != 0) begin
      fail($sformatf("CLEAR at 0x%02h reads %h with only %h requested", address, value, allowed));
    end
  endfunction

  // Registers whose value the bench knows at any time
  task automatic reg_expect(logic [7:0] address);
    logic [31:0] value;
    logic [31:0] want;
    reg_read(address, value);
    case (address & 8'hFC)
      REG_ID:      want = ID_VALUE;
      REG_CTRL:    want = reg_ctrl;
      REG_NID0:    want = reg_nid0;
      REG_NID1:    want = reg_nid1;
      REG_TILECFG: want = reg_tilecfg;
      REG_CLEAR0, REG_CLEAR1: begin
        check_pending(address, value);
        return;
      end
      REG_STATUS, REG_BLOCKS, REG_ERRORS, REG_SEGMENTS: begin
        fail($sformatf("no fixed value for 0x%02h", address));
      end
      default:     want = 0;
    endcase
    if (value != want) begin
      fail($sformatf("register 0x%02h reads %h, expected %h", address, value, want));
    end
  endtask

  task automatic reg_expect_value(logic [7:0] address, logic [31:0] want);
    logic [31:0] value;
    reg_read(address, value);
    if (value != want) begin
      fail($sformatf("register 0x%02h reads %h, expected %h", address, value, want));
    end
  endtask

  // STATUS is judged per tile over the whole read, so that the bit is only
  // required where the tile was busy, or idle, for the entire access.
  task automatic check_status();
    logic [31:0] value;
    int          epoch;
    epoch = reset_epoch;
    for (int tile = 0; tile < 8; tile++) begin
      window_busy[tile] = busy_run[tile] >= SETTLE_CYCLES;
      window_idle[tile] = idle_run[tile] >= SETTLE_CYCLES;
    end
    reg_read(REG_STATUS, value);
    if (epoch != reset_epoch) begin
      return;
    end
    if (value[31:8] != 0) begin
      fail($sformatf("STATUS reads %h", value));
    end
    for (int tile = 0; tile < 8; tile++) begin
      if (window_busy[tile] && !value[tile]) begin
        fail($sformatf("STATUS busy bit %0d low while tile %0d holds a segment (STATUS %h)", tile, tile, value));
      end
      if (window_idle[tile] && value[tile]) begin
        fail($sformatf("STATUS busy bit %0d high while tile %0d is empty (STATUS %h)", tile, tile, value));
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    int          epoch;
    int          low;
    int          high;
    epoch = reset_epoch;

    low = segments_received;
    reg_read(REG_BLOCKS, value);
    high = blocks_started;
    if (epoch == reset_epoch && (int'(value) < low || int'(value) > high)) begin
      fail($sformatf("BLOCKS reads %0d, expected %0d to %0d", value, low, high));
    end

    low = segments_received - ((cycle - last_segment_cycle < longint'(SETTLE_CYCLES)) ? 1 : 0);
    reg_read(REG_SEGMENTS, value);
    high = segments_received;
    if (epoch == reset_epoch && (int'(value) < low || int'(value) > high)) begin
      fail($sformatf("SEGMENTS reads %0d, expected %0d to %0d", value, low, high));
    end

    low = errors_received - ((cycle - last_segment_cycle < longint'(SETTLE_CYCLES)) ? 1 : 0);
    reg_read(REG_ERRORS, value);
    high = error_total;
    if (epoch == reset_epoch && (int'(value) < low || int'(value) > high)) begin
      fail($sformatf("ERRORS reads %0d, expected %0d to %0d", value, low, high));
    end

    reg_read(REG_CLEAR0, value);
    if (epoch == reset_epoch) begin
      check_pending(REG_CLEAR0, value);
    end
    reg_read(REG_CLEAR1, value);
    if (epoch == reset_epoch) begin
      check_pending(REG_CLEAR1, value);
    end
  endtask

  task automatic set_configured(bit on);
    if (on) begin
      cfg_off     = 0;
      cfg_on_from = NEVER;
      reg_write(REG_CTRL, 32'h1);
      cfg_on_from = cycle + 4;
    end else begin
      reg_write(REG_CTRL, 32'h0);
      cfg_off      = 1;
      cfg_off_from = cycle + 8;
      cfg_on_from  = NEVER;
    end
  endtask

  task automatic clear_antenna(int antenna);
    logic [7:0]  address;
    logic [31:0] value;
    longint      start;
    address = (antenna < 32) ? REG_CLEAR0 : REG_CLEAR1;
    clear_outstanding[antenna] = 1;
    reg_write(address, 32'h1 << (antenna % 32));
    start = cycle;
    do begin
      if (cycle - start > longint'(CLEAR_LIMIT)) begin
        fail($sformatf("profile clear of antenna %0d still pending after %0d cycles", antenna, CLEAR_LIMIT));
      end
      reg_read(address, value);
      check_pending(address, value);
    end while (value[antenna % 32]);
    clear_outstanding[antenna] = 0;
  endtask

  // ==========================================================================
  // Register checks ahead of traffic
  // ==========================================================================

  task automatic register_test_body();
    logic [31:0] value;
    logic [31:0] first_value;

    // identity and reset values
    reg_expect(REG_ID);
    reg_expect(REG_CTRL);
    reg_expect(REG_NID0);
    reg_expect(REG_NID1);
    reg_expect(REG_TILECFG);
    reg_expect(REG_CLEAR0);
    reg_expect(REG_CLEAR1);
    reg_expect_value(REG_STATUS, 0);
    reg_expect_value(REG_BLOCKS, 0);
    reg_expect_value(REG_ERRORS, 0);
    reg_expect_value(REG_SEGMENTS, 0);
    reg_expect(8'h2C);
    reg_expect(8'h30);
    reg_expect(8'h80);
    reg_expect(8'hFC);
    reg_expect(8'h03);

    // byte strobes and ignored address bits
    reg_write(REG_NID0, $urandom(), 4'b0001);
    reg_expect(REG_NID0);
    reg_write(REG_NID0, $urandom(), 4'b0010);
    reg_expect(REG_NID0);
    reg_write(REG_NID1 | 8'h01, $urandom(), 4'hF);
    reg_expect(REG_NID1 | 8'h02);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(REG_TILECFG | 8'(lane), $urandom(), 4'b0001 << lane);
      reg_expect(REG_TILECFG);
    end
    reg_write(REG_CTRL, $urandom() & 32'hFFFF_FFFE, 4'hF);
    reg_expect(REG_CTRL);

    // second access offered while the first response is held
    axi_pair(1, REG_NID0, REG_NID1, $urandom(), $urandom(), value, value);
    axi_pair(0, REG_NID0, REG_NID1, 0, 0, first_value, value);
    if (first_value != reg_nid0 || value != reg_nid1) begin
      fail($sformatf("NID0 and NID1 read back in a pair as %h and %h, expected %h and %h",
                     first_value, value, reg_nid0, reg_nid1));
    end
    axi_pair(0, REG_ID, REG_TILECFG, 0, 0, first_value, value);
    if (first_value != ID_VALUE || value != reg_tilecfg) begin
      fail($sformatf("ID and TILECFG read back in a pair as %h and %h", first_value, value));
    end

    // read-only and unmapped addresses
    reg_write(REG_ID, $urandom(), 4'hF);
    reg_write(REG_STATUS, '1, 4'hF);
    reg_write(REG_BLOCKS, '1, 4'hF);
    reg_write(REG_ERRORS, '1, 4'hF);
    reg_write(REG_SEGMENTS, '1, 4'hF);
    reg_write(8'h2C, '1, 4'hF);
    reg_write(8'hF0, '1, 4'hF);
    reg_expect(REG_ID);
    reg_expect_value(REG_STATUS, 0);
    reg_expect_value(REG_BLOCKS, 0);
    reg_expect_value(REG_ERRORS, 0);
    reg_expect_value(REG_SEGMENTS, 0);
    reg_expect(8'h2C);
    reg_expect(8'hF0);
    reg_expect(REG_NID0);
    reg_expect(REG_NID1);
    reg_expect(REG_TILECFG);
    reg_expect(REG_CTRL);

    // profile clears on idle tiles, with strobes
    clear_outstanding = {$urandom(), $urandom()};
    reg_write(REG_CLEAR0, clear_outstanding[31:0], 4'b0101);
    clear_outstanding[31:0] = clear_outstanding[31:0] & 32'h00FF_00FF;
    reg_write(REG_CLEAR1, clear_outstanding[63:32], 4'hF);
    value = 0;
    for (int poll = 0; poll < 64; poll++) begin
      reg_read(REG_CLEAR0, value);
      check_pending(REG_CLEAR0, value);
      clear_outstanding[31:0] = value;
      reg_read(REG_CLEAR1, value);
      check_pending(REG_CLEAR1, value);
      clear_outstanding[63:32] = value;
      if (clear_outstanding == 0) begin
        break;
      end
    end
    if (clear_outstanding != 0) begin
      fail($sformatf("profile clears %h still pending on idle tiles", clear_outstanding));
    end
  endtask

  task automatic configure_case();
    reg_write(REG_NID0, case_cfg[0]);
    reg_write(REG_NID1, case_cfg[1]);
    reg_write(REG_TILECFG, case_cfg[2]);
    reg_expect(REG_NID0);
    reg_expect(REG_NID1);
    reg_expect(REG_TILECFG);
  endtask

  // ==========================================================================
  // Pilot stream
  // ==========================================================================

  task automatic check_group();
    int     blocks;
    longint took;
    longint limit;
    blocks = blocks_started - group_start_blocks;
    if (blocks > 0) begin
      took  = last_output_cycle - last_input_cycle;
      limit = blocks * SEGMENT_CYCLES + 5;
      $display("group of %0d block(s) out %0d cycles after its last input beat (limit %0d)", blocks, took, limit);
      if (took > limit) begin
        fail($sformatf("group of %0d block(s) took %0d cycles after its last input beat", blocks, took));
      end
    end
    group_start_blocks = blocks_started;
  endtask

  task automatic wait_for_sync();
    while (segments_received < blocks_started) begin
      step();
      if (play_abort) begin
        return;
      end
    end
    if (check_group_latency) begin
      check_group();
    end
  endtask

  // A clear is written once every earlier block of its antenna has begun to
  // leave. Its profile update is then over, so the outcome equals a clear
  // after the sync, but the tile is still busy when the clear arrives.
  task automatic clear_before(int antenna);
    while (antenna_leaving[antenna] < antenna_blocks[antenna]) begin
      step();
      if (play_abort) begin
        return;
      end
    end
    clear_antenna(antenna);
  endtask

  task automatic play_body(int first, int last);
    logic [319:0] line;
    int           gap;
    for (int index = first; index < last; index++) begin
      line = in_line[index];
      gap  = int'(line[295:288]);
      if (random_gaps && $urandom_range(0, 7) == 0) begin
        gap += $urandom_range(1, 3);
      end

      pilot_valid = 0;
      repeat (gap) begin
        scramble_pilot();
        step();
        if (play_abort) begin
          return;
        end
      end

      // no block starts while a clear is timed against a block
      while (line[286] && (passes_clear_state == PASSES_CLEAR_WRITING || timed_clear_busy)) begin
        step();
        if (play_abort) begin
          return;
        end
      end
      if (line[297] && !clear_timed) begin
        clear_before(int'(line[261:256]));
        if (play_abort) begin
          return;
        end
      end
      if (line[296]) begin
        wait_for_sync();
        if (play_abort) begin
          return;
        end
      end
      if (line[297] && clear_timed) begin
        timed_clear_antenna = int'(line[261:256]);
        timed_clear_block   = blocks_started + 1;
        timed_clear_busy    = 1;
      end
      if (line[298]) begin
        while (passes_clear_state != PASSES_CLEAR_IDLE) begin
          step();
          if (play_abort) begin
            return;
          end
        end
        passes_clear_antenna = int'(line[261:256]);
        passes_clear_block   = blocks_started + 1;
        passes_clear_state   = PASSES_CLEAR_WRITING;
      end

      pilot_data  = line[255:0];
      pilot_user  = line[285:256];
      pilot_first = line[286];
      pilot_last  = line[287];
      pilot_valid = 1;
      do begin
        step();
        if (play_abort) begin
          return;
        end
      end while (!pilot_fired);
      lines_played = index + 1;
    end
    pilot_valid = 0;
    scramble_pilot();
  endtask

  task automatic play_case();
    fork
      play(0, in_count);
      begin
        step(64);
        set_configured(1);
      end
    join
  endtask

  task automatic wait_mid_traffic(int segments, int blocks = 0);
    while (!(segments_received >= segments && blocks_started >= blocks && block_open && block_beats >= 32)
           && lines_played < in_count) begin
      step();
    end
    if (!block_open) begin
      $display("note: input ended before the reset point, reset applied with no block open");
    end
  endtask

  task automatic wait_mid_segment();
    while (!(det_tile >= 0 && det_beat >= 8)) begin
      step();
    end
  endtask

  task automatic finish_case_body();
    logic [31:0] value;
    while (segments_received < segment_total || passes_clear_state != PASSES_CLEAR_IDLE || timed_clear_busy) begin
      step();
    end
    if (passes_clears_done != case_passes_clears) begin
      fail($sformatf("%0d of %0d clears in the threshold passes were judged", passes_clears_done,
                     case_passes_clears));
    end
    if (clear_timed && timed_clears_done != case_clears) begin
      fail($sformatf("%0d of %0d clears after a block's last beat were judged", timed_clears_done, case_clears));
    end
    if (check_group_latency) begin
      check_group();
    end
    poll_enable = 0;
    clear_noise = 0;
    if (blocks_started != segment_total) begin
      fail($sformatf("%0d blocks started for %0d expected segments", blocks_started, segment_total));
    end

    quiet = 1;
    step(QUIET_CYCLES);
    quiet = 0;

    reg_expect_value(REG_BLOCKS, blocks_started);
    reg_expect_value(REG_SEGMENTS, segments_received);
    reg_expect_value(REG_ERRORS, errors_received);
    check_status();
    reg_read(REG_CLEAR0, value);
    check_pending(REG_CLEAR0, value);
    reg_read(REG_CLEAR1, value);
    check_pending(REG_CLEAR1, value);
    reg_expect(REG_ID);
    if (det_mode == 0 && full_rate_segments == 0) begin
      fail("no segment left with det_ready high throughout, so the drain rate went unchecked");
    end
    $display("case %s: %0d segments checked, %0d flagged, longest block-start wait %0d cycles",
             case_name, segments_received, errors_received, start_wait_max);
    if (full_rate_segments > 0) begin
      $display("case %s: %0d segments of the run never held back, each out within %0d cycles",
               case_name, full_rate_segments, SEGMENT_SPAN);
    end
  endtask

  // ==========================================================================
  // Services
  // ==========================================================================

  // Every task that waits is inlined into each caller when built, so the
  // long sequences run in processes of their own and are called by request.
  localparam int SERVICE_REGISTERS = 1;
  localparam int SERVICE_FINISH    = 2;

  int play_first   = 0;
  int play_last    = 0;
  bit play_request = 0;
  int service      = 0;

  task automatic play(int first, int last);
    play_first   = first;
    play_last    = last;
    play_request = 1;
    wait (!play_request);
  endtask

  task automatic register_test();
    service = SERVICE_REGISTERS;
    wait (service == 0);
  endtask

  task automatic finish_case();
    service = SERVICE_FINISH;
    wait (service == 0);
  endtask

  task automatic serve_play();
    forever begin
      wait (play_request);
      play_body(play_first, play_last);
      play_request = 0;
    end
  endtask

  task automatic serve_sequences();
    forever begin
      wait (service != 0);
      if (service == SERVICE_REGISTERS) begin
        register_test_body();
      end else begin
        finish_case_body();
      end
      service = 0;
    end
  endtask

  // ==========================================================================
  // Background register traffic
  // ==========================================================================

  task automatic poll_registers();
    forever begin
      wait (poll_enable);
      step($urandom_range(200, 700));
      if (poll_enable) begin
        check_status();
        check_counters();
      end
    end
  endtask

  // Clears of antennas with at most one block in the case change no output,
  // because such a profile is never read while valid. They still make the
  // tiles defer clears around their own profile updates.
  task automatic make_clear_noise();
    int antenna;
    forever begin
      wait (clear_noise);
      step($urandom_range(300, 900));
      antenna = $urandom_range(0, 63);
      if (clear_noise && case_blocks[antenna] <= 1 && !clear_outstanding[antenna]) begin
        clear_antenna(antenna);
      end
    end
  endtask

  // ==========================================================================
  // Clear in the threshold passes
  // ==========================================================================

  // The marked block is sent alone, and the clear of its antenna is written
  // one sweep before the earliest end of the block's threshold passes,
  // counted from its last beat with the step times of a lone segment. The
  // clear is applied inside the passes when its pending bit reads 0 before
  // that earliest end, and when it was written after the latest end of the
  // profile update. The update ends before the second pass starts, so the
  // later passes, the widening, the forward DFT and the unwindow all lie
  // between it and the segment's first beat.
  //
  // With update_clear set, the clear is written while the block's update
  // runs instead. The last inverse pass, whose write-back carries the tap
  // powers, issues its last item no earlier than UPDATE_LAST cycles after
  // the block's last beat, so a pending bit that reads 0 by then was applied
  // inside the update.
  task automatic clear_in_passes();
    int          antenna;
    int          passes;
    int          number;
    int          epoch;
    longint      block_end;
    longint      passes_end;
    longint      update_lead;
    longint      write_at;
    longint      written;
    longint      applied;
    logic [7:0]  address;
    logic [31:0] value;
    forever begin
      wait (passes_clear_state == PASSES_CLEAR_WRITING);
      epoch   = reset_epoch;
      antenna = passes_clear_antenna;
      address = (antenna < 32) ? REG_CLEAR0 : REG_CLEAR1;
      passes  = int'(reg_tilecfg[17:16]);
      if (passes < 2) begin
        fail($sformatf("clear of antenna %0d in the threshold passes needs two passes or more, TILECFG has %0d",
                       antenna, passes));
      end

      // end of the marked block
      while (epoch == reset_epoch && (blocks_started < passes_clear_block || block_open)) begin
        step();
      end
      number      = antenna_blocks[antenna];
      block_end   = block_end_cycle;
      passes_end  = block_end + longint'(INVERSE_CYCLES + passes * PASS_CYCLES);
      update_lead = longint'((passes - 1) * PASS_CYCLES + FORWARD_CYCLES);

      // clear and its pending bit
      write_at = update_clear ? block_end + longint'(UPDATE_CLEAR) : passes_end - longint'(SWEEP_CYCLES);
      while (epoch == reset_epoch && cycle < write_at) begin
        step();
      end
      written = cycle;
      if (epoch == reset_epoch) begin
        clear_outstanding[antenna] = 1;
        reg_write(address, 32'h1 << (antenna % 32));
        do begin
          if (cycle - written > longint'(CLEAR_LIMIT)) begin
            fail($sformatf("profile clear of antenna %0d still pending after %0d cycles", antenna, CLEAR_LIMIT));
          end
          reg_read(address, value);
          check_pending(address, value);
        end while (epoch == reset_epoch && value[antenna % 32]);
        clear_outstanding[antenna] = 0;
      end
      applied = cycle;
      if (epoch == reset_epoch && update_clear && applied <= block_end + longint'(UPDATE_LAST)) begin
        fail($sformatf("profile clear of antenna %0d written %0d cycles after its block's last beat, during the update, read done by %0d, before the update's last tap power (%0d at the earliest)",
                       antenna, written - block_end, applied - block_end, UPDATE_LAST));
      end
      if (epoch == reset_epoch && applied > passes_end) begin
        fail($sformatf("profile clear of antenna %0d written %0d cycles after its block's last beat read pending until %0d, past the earliest end of its threshold passes at %0d",
                       antenna, written - block_end, applied - block_end, passes_end - block_end));
      end
      if (epoch == reset_epoch) begin
        passes_clear_state = PASSES_CLEAR_CHECKING;
      end

      // first beat of the segment
      while (epoch == reset_epoch && antenna_leaving[antenna] < number) begin
        step();
      end
      if (epoch == reset_epoch) begin
        if (!update_clear && antenna_leave_cycle[antenna] - written > update_lead) begin
          fail($sformatf("profile clear of antenna %0d written %0d cycles before its segment's first beat, when its update may still have run (at most %0d)",
                         antenna, antenna_leave_cycle[antenna] - written, update_lead));
        end
        if (update_clear) begin
          $display("clear of antenna %0d in the update: written %0d cycles after the block's last beat, read done by %0d (from %0d to %0d)",
                   antenna, written - block_end, applied - block_end, UPDATE_LAST + 1, passes_end - block_end);
        end else begin
          $display("clear of antenna %0d in the threshold passes: written %0d cycles after the block's last beat, read done by %0d (limit %0d), %0d cycles before the first beat (limit %0d)",
                   antenna, written - block_end, applied - block_end, passes_end - block_end,
                   antenna_leave_cycle[antenna] - written, update_lead);
        end
        passes_clears_done++;
        passes_clear_state = PASSES_CLEAR_IDLE;
      end
    end
  endtask

  // ==========================================================================
  // Clear after a block's last beat
  // ==========================================================================

  // With clear_timed set, the clear of a marked block's antenna is written a
  // set number of cycles from the block's last beat, at the latest while the
  // segment is still in its window pass and inverse DFT, and no later block
  // starts until it is judged. Processing starts after that beat, so the
  // last inverse pass, which carries the update, starts no earlier than
  // UPDATE_FIRST cycles after it. The pending bit must read 0 within
  // CLEAR_TAKEN cycles of the write, and no delay exceeds UPDATE_FIRST -
  // CLEAR_TAKEN, so every clear is seen done before the update begins.
  task automatic clear_after_block();
    int          antenna;
    int          epoch;
    int          delay;
    longint      block_end;
    longint      written;
    logic [7:0]  address;
    logic [31:0] value;
    forever begin
      wait (timed_clear_busy);
      epoch   = reset_epoch;
      antenna = timed_clear_antenna;
      address = (antenna < 32) ? REG_CLEAR0 : REG_CLEAR1;
      delay   = timed_delays[timed_clears_done % 3];

      // A negative delay counts back from the last beat of a block sent at
      // full rate, so the write starts while the block is still open.
      while (epoch == reset_epoch && (blocks_started < timed_clear_block
                                      || (block_open && (delay >= 0 || block_beats < BLOCK_BEATS + delay)))) begin
        step();
      end
      block_end = block_end_cycle;
      while (epoch == reset_epoch && !block_open && cycle < block_end + longint'(delay)) begin
        step();
      end

      // clear and its pending bit
      written = cycle;
      if (epoch == reset_epoch) begin
        clear_outstanding[antenna] = 1;
        reg_write(address, 32'h1 << (antenna % 32));
        do begin
          reg_read(address, value);
          check_pending(address, value);
          if (epoch == reset_epoch && cycle - written > longint'(CLEAR_TAKEN)) begin
            fail($sformatf("profile clear of antenna %0d written %0d cycles after its block's last beat still read pending %0d cycles later (limit %0d)",
                           antenna, delay, cycle - written, CLEAR_TAKEN));
          end
        end while (epoch == reset_epoch && value[antenna % 32]);
        clear_outstanding[antenna] = 0;
      end
      while (epoch == reset_epoch && block_open) begin
        step();
      end
      if (epoch == reset_epoch) begin
        block_end = block_end_cycle;
        $display("clear of antenna %0d ahead of the update: written %0d cycles after the block's last beat, read done %0d cycles later (limit %0d)",
                 antenna, written - block_end, cycle - written, CLEAR_TAKEN);
        timed_clears_done++;
        timed_clear_busy = 0;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic offer_first_line();
    pilot_data  = in_line[0][255:0];
    pilot_user  = in_line[0][285:256];
    pilot_first = in_line[0][286];
    pilot_last  = in_line[0][287];
    pilot_valid = 1;
  endtask

  task automatic assert_core_reset();
    rst_n      = 0;
    play_abort = 1;
    forget_traffic();
  endtask

  task automatic release_core_reset();
    rst_n             = 1;
    rst_release_cycle = cycle + 1;
    last_progress     = cycle;
  endtask

  task automatic power_on();
    assert_core_reset();
    s_axi_aresetn = 0;
    forget_registers();
    pilot_valid = 0;
    align(1);
    step(2 * RESET_CYCLES + 8);
    s_axi_aresetn = 1;
    step(4);
    release_core_reset();
    play_abort = 0;
    step(8);
  endtask

  // rst_n is asserted in the given clk cycle of an axi_clk period while a
  // register access is under way, and held for at least the given length.
  // A long reset also reads every counter and writes clears meanwhile.
  task automatic core_reset_in_access(bit read_access, bit after_axi_edge, int cycles);
    logic [31:0] value;
    bit          done;
    int          high;
    longint      asserted;

    poll_enable = 0;
    clear_noise = 0;
    axi_acquire();
    high     = segments_received;
    asserted = 0;
    fork
      axi_transfer(!read_access, read_access ? REG_SEGMENTS : REG_NID0, reg_nid0, 4'hF, value, done);
      begin
        wait (master.arvalid || master.awvalid || master.wvalid);
        if (gate_open != after_axi_edge) begin
          step();
        end
        assert_core_reset();
        asserted = cycle;
        $display("rst_n asserted %0s an axi_clk edge, access %0s", after_axi_edge ? "just after" : "one clk cycle after",
                 (master.arvalid || master.awvalid || master.wvalid || master.rready || master.bready) ? "open" : "closed");
      end
    join
    axi_locked = 0;
    if (!done) begin
      fail("register access cut short by rst_n");
    end
    if (read_access && value != 0 && int'(value) > high) begin
      fail($sformatf("SEGMENTS read across rst_n gives %0d, at most %0d sent", value, high));
    end
    step();
    offer_first_line();

    // the tiles see rst_n through a short pipeline, so STATUS is read late
    if (cycles > RESET_CYCLES) begin
      step(12);
      reg_expect(REG_ID);
      reg_expect_value(REG_BLOCKS, 0);
      reg_expect_value(REG_SEGMENTS, 0);
      reg_expect_value(REG_ERRORS, 0);
      reg_expect_value(REG_STATUS, 0);
      reg_expect_value(REG_CLEAR0, 0);
      reg_write(REG_CLEAR0, '1);
      reg_write(REG_CLEAR1, '1);
      reg_expect_value(REG_CLEAR0, 0);
      reg_expect_value(REG_CLEAR1, 0);
    end

    while (cycle - asserted < longint'(cycles) || gate_open != after_axi_edge) begin
      step();
    end
    release_core_reset();
    play_abort = 0;
  endtask

  // Straight after rst_n: the clears written in reset had no effect, and the
  // RW registers kept their values.
  task automatic access_after_core_reset();
    reg_expect_value(REG_CLEAR0, 0);
    reg_expect_value(REG_CLEAR1, 0);
    reg_expect(REG_CTRL);
    reg_expect(REG_NID0);
    reg_expect(REG_NID1);
    reg_expect(REG_TILECFG);
    check_counters();
  endtask

  // s_axi_aresetn is asserted during a write, held for the minimum of 16
  // axi_clk edges and released just after an axi_clk edge. A clear of a free
  // antenna is left pending across it.
  task automatic axi_reset_in_write(bit after_axi_edge, int spare_antenna);
    logic [31:0] value;
    bit          done;
    int          edges;

    axi_acquire();
    clear_outstanding[spare_antenna] = 1;
    axi_transfer(1, (spare_antenna < 32) ? REG_CLEAR0 : REG_CLEAR1, 32'h1 << (spare_antenna % 32), 4'hF, value, done);
    if (!done) begin
      fail("profile clear write cut short");
    end
    fork
      axi_transfer(1, REG_TILECFG, reg_tilecfg, 4'hF, value, done);
      begin
        wait (master.awvalid || master.wvalid);
        if (gate_open != after_axi_edge) begin
          step();
        end
        s_axi_aresetn = 0;
        forget_registers();
      end
    join

    edges = 0;
    while (edges < RESET_CYCLES) begin
      step();
      edges += gate_open;
    end
    s_axi_aresetn = 1;
    axi_locked    = 0;
  endtask

  // First access in the first axi_clk cycle after s_axi_aresetn, then no new
  // block may start until the registers are written again.
  task automatic recover_registers(int spare_antenna);
    logic [31:0] value;
    longint      start;
    reg_expect(REG_CTRL);
    reg_expect(REG_NID0);
    reg_expect(REG_NID1);
    reg_expect(REG_TILECFG);

    while (block_open) begin
      step();
    end
    step(200);

    start = cycle;
    do begin
      if (cycle - start > longint'(CLEAR_LIMIT)) begin
        fail($sformatf("clear of antenna %0d lost across s_axi_aresetn", spare_antenna));
      end
      reg_read((spare_antenna < 32) ? REG_CLEAR0 : REG_CLEAR1, value);
    end while (value[spare_antenna % 32]);
    clear_outstanding[spare_antenna] = 0;

    configure_case();
    set_configured(1);
  endtask

  // s_axi_aresetn alone for 16 axi_clk edges, with no access open
  task automatic axi_reset_idle();
    int edges;
    axi_acquire();
    s_axi_aresetn = 0;
    forget_registers();
    edges = 0;
    while (edges < RESET_CYCLES) begin
      step();
      edges += gate_open;
    end
    s_axi_aresetn = 1;
    axi_locked    = 0;
  endtask

  task automatic both_resets_minimum();
    int edges;
    align(1);
    assert_core_reset();
    s_axi_aresetn = 0;
    forget_registers();
    offer_first_line();
    edges = 0;
    for (int count = 1; count <= 2 * RESET_CYCLES; count++) begin
      if (count == RESET_CYCLES + 1) begin
        release_core_reset();
      end
      step();
      edges += gate_open;
    end
    if (edges != RESET_CYCLES) begin
      fail($sformatf("s_axi_aresetn held for %0d axi_clk edges", edges));
    end
    s_axi_aresetn = 1;
    play_abort    = 0;
    reg_expect(REG_CTRL);
    reg_expect(REG_ID);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_standard(string name);
    load_case(name);
    power_on();
    register_test();
    configure_case();
    poll_enable = poll_wanted;
    clear_noise = noise_wanted;
    play_case();
    finish_case();
  endtask

  task automatic report_segment_cycles();
    real total;
    int  tiles;
    total = 0.0;
    tiles = 0;
    for (int tile = 0; tile < 8; tile++) begin
      if (done_count[tile] >= 2) begin
        total += real'(done_last[tile] - done_first[tile]) / real'(done_count[tile] - 1);
        tiles++;
      end
    end
    if (tiles == 0) begin
      fail("no tile sent two segments, so segment_cycles cannot be measured");
    end
    $display("FIGURE segment_cycles %0d", $rtoi(total / tiles + 0.5));
    if (total / tiles > SEGMENT_CYCLES) begin
      fail($sformatf("%0.1f cycles per segment in steady state, limit %0d", total / tiles, SEGMENT_CYCLES));
    end
  endtask

  task automatic run_backpressure();
    det_mode    = 2;
    random_gaps = 1;
    load_case("small");
    power_on();
    register_test();
    configure_case();
    poll_enable = 1;
    clear_noise = 1;
    fork
      play(0, in_count);
      begin
        step(64);
        set_configured(1);
        wait (lines_played >= in_count / 2);
        set_configured(0);
        step(600);
        set_configured(1);
      end
    join
    finish_case();

    // tail stalls on three blocks in a row to one tile
    det_mode      = 3;
    pressure_left = 0;
    random_gaps   = 0;
    tail_from     = NEVER;
    tail_pending  = 1;
    run_standard("clear");
    if (tail_stalls == 0) begin
      fail("no detector stall at a segment tail");
    end
    $display("case clear: %0d detector stalls at segment tails", tail_stalls);

    // blocks cut short while CTRL.configured is clear
    run_cut("cut_full", 0);
    run_cut("cut_single", 0);
  endtask

  // Clears timed against a block of their antenna on an idle tile, ahead of
  // its update and during it
  task automatic run_clear_timing();
    poll_wanted  = 0;
    noise_wanted = 0;
    clear_timed  = 1;
    timed_delays = TRANSFORM_DELAYS;
    run_standard("clear_transforms");
    timed_delays = START_DELAYS;
    run_standard("clear_start");
    clear_timed  = 0;
    update_clear = 1;
    run_standard("clear_update");
    update_clear = 0;
  endtask

  // A block is cut short by the first beat of the next after CTRL.configured
  // was cleared, or after s_axi_aresetn. The next block must wait, with
  // pilot_ready low and no segment sent, until the registers are written
  // again HELD_WAIT cycles later, which is longer than a segment takes from
  // its last beat to its last detector beat. The new values differ from the
  // first ones in NID1 and TILECFG, so a block started early also shows in
  // its estimates.
  task automatic run_cut(string name, bit axi_reset);
    int cut_line;
    det_mode    = 1;
    random_gaps = 0;
    poll_enable = 0;
    clear_noise = 0;
    load_case(name);
    cut_line = 1;
    while (cut_line < in_count && !in_line[cut_line][286]) begin
      cut_line++;
    end
    power_on();
    reg_write(REG_NID0, case_cfg[0]);
    reg_write(REG_NID1, ~case_cfg[1] & NID_MASK);
    reg_expect(REG_NID1);
    reg_expect(REG_TILECFG);

    fork
      play(0, in_count);
      begin
        step(64);
        set_configured(1);
        wait (lines_played > CUT_OFF_BEAT);
        if (axi_reset) begin
          axi_reset_idle();
        end else begin
          set_configured(0);
        end
        wait (lines_played >= cut_line);
        $display("case %s: block cut short after %0d beats with CTRL.configured clear (%0s)", name, cut_line,
                 axi_reset ? "s_axi_aresetn" : "CTRL written 0");
        step(HELD_WAIT);
        configure_case();
        set_configured(1);
      end
    join
    finish_case();
  endtask

  // Segment start times, counted from the first block of the case, are
  // kept so that a replay under other settings can be held to them.
  function automatic void keep_timing();
    for (int segment = 0; segment < segments_received; segment++) begin
      reference_start[segment] = segment_start[segment];
    end
    reference_count = segments_received;
    reference_case  = case_name;
  endfunction

  function automatic void compare_timing();
    if (segments_received != reference_count) begin
      fail($sformatf("%s sent %0d segments, %s %0d", case_name, segments_received, reference_case,
                     reference_count));
    end
    for (int segment = 0; segment < segments_received; segment++) begin
      if (segment_start[segment] != reference_start[segment]) begin
        fail($sformatf("segment %0d of %s started %0d cycles after the first block, in %s after %0d",
                       segment, case_name, segment_start[segment], reference_case, reference_start[segment]));
      end
    end
    $display("case %s: %0d segment start times equal to those of %s", case_name, segments_received,
             reference_case);
  endfunction

  task automatic check_tags();
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (tag_count[antenna] != 4) begin
        fail($sformatf("antenna %0d carried %0d distinct tags, expected 4", antenna, tag_count[antenna]));
      end
    end
  endtask

  task automatic run_reset_core();
    det_mode = 1;
    load_case("small");
    power_on();
    register_test();
    configure_case();

    // long reset in mid-block, asserted in the first clk cycle of an
    // axi_clk period
    fork
      play(0, in_count);
      begin
        step(64);
        set_configured(1);
        wait_mid_traffic(0, in_count / BLOCK_BEATS / 2);
        core_reset_in_access(1, 0, 4 * RESET_CYCLES);
      end
    join

    // replay, offered in the first cycle after release; minimum reset in
    // mid-segment, asserted in the second clk cycle of an axi_clk period
    fork
      play(0, in_count);
      begin
        access_after_core_reset();
        wait_mid_segment();
        core_reset_in_access(0, 1, RESET_CYCLES);
      end
    join

    // Minimum resets swept over the processing of the first segments, so
    // that every stage of a tile sees rst_n. State that a reset leaves
    // behind shows up in the replay that follows.
    for (int point = 1; point <= SWEEP_POINTS; point++) begin
      fork
        play(0, in_count);
        begin
          wait (blocks_started > 0);
          step(point * SWEEP_STEP);
          align(1'(point % 2));
          assert_core_reset();
          step(RESET_CYCLES);
          release_core_reset();
          play_abort = 0;
        end
      join
    end

    // full replay and check
    fork
      play(0, in_count);
      access_after_core_reset();
    join
    finish_case();
  endtask

  task automatic run_reset_axi();
    int spare;
    det_mode = 1;
    load_case("nscid");
    spare = 63;
    while (case_blocks[spare] != 0 && spare > 0) begin
      spare--;
    end
    power_on();
    register_test();
    configure_case();

    // s_axi_aresetn alone, twice, each phase; profiles are kept
    fork
      play(0, in_count);
      begin
        step(64);
        set_configured(1);
        wait_mid_traffic(2);
        axi_reset_in_write(1, spare);
        recover_registers(spare);
        wait_mid_traffic(segments_received + 2);
        axi_reset_in_write(0, spare);
        recover_registers(spare);
      end
    join
    finish_case();

    // both at their minimum length, then a full replay
    both_resets_minimum();
    configure_case();
    play_case();
    finish_case();

    // blocks cut short after s_axi_aresetn alone
    run_cut("cut_full", 1);
    run_cut("cut_single", 1);
  endtask

  task automatic run_reset_random();
    int core_cycles;
    int axi_edges;
    int edges;
    bit release_phase;
    det_mode = 1;
    load_case("small");
    core_cycles   = $urandom_range(RESET_CYCLES, 4 * RESET_CYCLES);
    axi_edges     = $urandom_range(RESET_CYCLES, 3 * RESET_CYCLES);
    release_phase = 0;
    edges         = 0;
    $display("random start: rst_n low for %0d clk cycles, s_axi_aresetn for %0d axi_clk edges", core_cycles, axi_edges);

    // both resets from time zero, with junk on the pilot port
    assert_core_reset();
    s_axi_aresetn = 0;
    forget_registers();
    for (int count = 1; rst_n == 0 || s_axi_aresetn == 0; count++) begin
      pilot_valid = 1'($urandom());
      scramble_pilot();
      step();
      edges += (gate_open && !s_axi_aresetn);
      if (rst_n == 0 && count >= core_cycles) begin
        release_core_reset();
        release_phase = gate_open;
      end
      if (s_axi_aresetn == 0 && edges >= axi_edges && $urandom_range(0, 1) == 1) begin
        s_axi_aresetn = 1;
      end
    end
    $display("rst_n released with axi_clk_en %0s", release_phase ? "low" : "high");
    pilot_valid = 0;
    play_abort  = 0;
    reg_expect(REG_ID);
    register_test();
    configure_case();
    play_case();
    finish_case();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string period_text;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
    end
    if (!$value$plusargs("period_ns=%s", period_text)) begin
      fail("no +period_ns given");
    end
    period_ns = period_text.atoreal();
    if (period_ns <= 0.1 || period_ns > 100.0) begin
      fail($sformatf("+period_ns=%s is out of range", period_text));
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_root=%s", case_root));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      run_clock();
      drive_free_inputs();
      poll_registers();
      make_clear_noise();
      clear_in_passes();
      clear_after_block();
      serve_play();
      serve_sequences();
    join_none

    standard_cases[0] = test_name;
    standard_count    = 1;
    det_mode          = 1;
    case (test_name)
      "workload":     begin det_mode = 0; poll_wanted = 1; end
      "port_order":   ;
      "lone":         begin det_mode = 0; check_group_latency = 1; end
      "malformed":    poll_wanted = 1;
      "nscid":        poll_wanted = 1;
      "snr":          begin
                        poll_wanted       = 1;
                        standard_cases[1] = "profile_slow";
                        standard_cases[2] = "profile_slowest";
                        standard_count    = 3;
                      end
      "edges":        begin
                        standard_cases[0] = "fullscale";
                        standard_cases[1] = "carrier_edge";
                        standard_cases[2] = "first_re";
                        standard_count    = 3;
                      end
      "clear":        begin
                        poll_wanted       = 1;
                        noise_wanted      = 1;
                        standard_cases[1] = "clear_passes";
                        standard_count    = 2;
                      end
      "backpressure", "reset_core", "reset_axi", "reset_random": standard_count = 0;
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    for (int index = 0; index < standard_count; index++) begin
      run_standard(standard_cases[index]);
    end
    case (test_name)
      "workload":     report_segment_cycles();
      "lone":         begin
                        // With no passes every tap is kept and no widening
                        // runs, so neighbours must not change the timing.
                        run_standard("no_passes");
                        keep_timing();
                        run_standard("no_passes_wide");
                        compare_timing();
                      end
      "nscid":        check_tags();
      "clear":        run_clear_timing();
      "backpressure": run_backpressure();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "reset_random": run_reset_random();
      default:        ;
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (!failed && !master.failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// ============================================================================
// control_registers.sv : AXI4-Lite register file and counters
// ============================================================================

module control_registers (
  input  logic        axi_clk,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        clk,
  input  logic        rst_n,
  output logic        configured,
  output logic [15:0] nid0,
  output logic [15:0] nid1,
  output logic [7:0]  cfg_threshold,
  output logic [3:0]  cfg_shift,
  output logic [2:0]  cfg_neighbours,
  output logic [1:0]  cfg_passes,
  output logic [7:0]  cfg_clear [8],
  input  logic [7:0]  sts_clear_ack [8],
  input  logic [7:0]  sts_busy,
  input  logic        block_done,
  input  logic        block_flagged,
  input  logic        segment_sent
);

  localparam logic [31:0] ID_VALUE      = 32'h4348_0100;
  localparam logic [17:0] TILECFG_RESET = 18'h3_1440;

  localparam logic [5:0] ADDR_ID        = 6'h00;
  localparam logic [5:0] ADDR_CTRL      = 6'h01;
  localparam logic [5:0] ADDR_NID0      = 6'h02;
  localparam logic [5:0] ADDR_NID1      = 6'h03;
  localparam logic [5:0] ADDR_TILECFG   = 6'h04;
  localparam logic [5:0] ADDR_CLEAR0    = 6'h05;
  localparam logic [5:0] ADDR_CLEAR1    = 6'h06;
  localparam logic [5:0] ADDR_STATUS    = 6'h07;
  localparam logic [5:0] ADDR_BLOCKS    = 6'h08;
  localparam logic [5:0] ADDR_ERRORS    = 6'h09;
  localparam logic [5:0] ADDR_SEGMENTS  = 6'h0A;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        address_full;
  logic [5:0]  write_address;
  logic        data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        address_take;
  logic        data_take;
  logic        perform;

  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take    = s_axi_wvalid && s_axi_wready;
  assign perform      = address_full && data_full && !s_axi_bvalid;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      address_full  <= 1'b0;
      data_full     <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end else begin
      address_full  <= (address_full && !perform) || address_take;
      data_full     <= (data_full && !perform) || data_take;
      s_axi_awready <= !((address_full && !perform) || address_take);
      s_axi_wready  <= !((data_full && !perform) || data_take);
      if (perform) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      write_address <= s_axi_awaddr[7:2];
    end
    if (data_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // ==========================================================================
  // Read-write registers
  // ==========================================================================

  logic [31:0] byte_mask;
  logic [31:0] masked_data;
  logic [17:0] tilecfg;

  assign byte_mask   = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign masked_data = write_data & byte_mask;

  logic [31:0] ctrl_merged;
  logic [31:0] nid0_merged;
  logic [31:0] nid1_merged;
  logic [31:0] tilecfg_merged;

  assign ctrl_merged    = ({31'd0, configured} & ~byte_mask) | masked_data;
  assign nid0_merged    = ({16'd0, nid0} & ~byte_mask) | masked_data;
  assign nid1_merged    = ({16'd0, nid1} & ~byte_mask) | masked_data;
  assign tilecfg_merged = ({14'd0, tilecfg} & ~byte_mask) | masked_data;

  // TILECFG bit 15 is not used and reads as zero
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      configured <= 1'b0;
      nid0       <= 16'd0;
      nid1       <= 16'd0;
      tilecfg    <= TILECFG_RESET;
    end else if (perform) begin
      case (write_address)
        ADDR_CTRL:    configured <= ctrl_merged[0];
        ADDR_NID0:    nid0       <= nid0_merged[15:0];
        ADDR_NID1:    nid1       <= nid1_merged[15:0];
        ADDR_TILECFG: tilecfg    <= tilecfg_merged[17:0] & 18'h3_7fff;
        default:      ;
      endcase
    end
  end

  // ==========================================================================
  // Profile clear requests
  // ==========================================================================

  logic        clear_pulse;
  logic        clear_upper;
  logic [31:0] clear_mask;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      clear_pulse <= 1'b0;
    end else begin
      clear_pulse <= perform && (write_address == ADDR_CLEAR0 || write_address == ADDR_CLEAR1);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (perform) begin
      clear_upper <= write_address == ADDR_CLEAR1;
      clear_mask  <= masked_data;
    end
  end

  // The pulse spans two clk cycles, so only its rising edge sets bits. The
  // edge register has no reset, so that a write during rst_n is never seen.
  logic        clear_seen;
  logic [63:0] clear_set;
  logic [63:0] pending;
  logic [63:0] releasing;
  logic [63:0] acknowledge;

  always_ff @(posedge clk) begin
    clear_seen <= clear_pulse;
  end

  always_comb begin
    clear_set = 64'd0;
    if (clear_pulse && !clear_seen) begin
      clear_set = clear_upper ? {clear_mask, 32'd0} : {32'd0, clear_mask};
    end
  end

  // Antenna a is local antenna a >> 3 of tile a mod 8
  for (genvar a = 0; a < 64; a++) begin : g_antenna
    assign acknowledge[a]          = sts_clear_ack[a % 8][a / 8];
    assign cfg_clear[a % 8][a / 8] = pending[a] && !releasing[a];
  end

  // A request ends on the tile's acknowledge, and the next one waits until
  // the acknowledge has fallen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 64'd0;
      releasing <= 64'd0;
    end else begin
      for (int a = 0; a < 64; a++) begin
        if (cfg_clear[a % 8][a / 8] && acknowledge[a]) begin
          pending[a]   <= clear_set[a];
          releasing[a] <= 1'b1;
        end else begin
          pending[a] <= pending[a] || clear_set[a];
          if (!acknowledge[a]) begin
            releasing[a] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Tile configuration
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_threshold  <= TILECFG_RESET[7:0];
      cfg_shift      <= TILECFG_RESET[11:8];
      cfg_neighbours <= TILECFG_RESET[14:12];
      cfg_passes     <= TILECFG_RESET[17:16];
    end else if (configured) begin
      cfg_threshold  <= tilecfg[7:0];
      cfg_shift      <= tilecfg[11:8];
      cfg_neighbours <= tilecfg[14:12];
      cfg_passes     <= tilecfg[17:16];
    end
  end

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  localparam int COUNT_BLOCKS   = 0;
  localparam int COUNT_ERRORS   = 1;
  localparam int COUNT_SEGMENTS = 2;

  logic [2:0]  count_event;
  logic [15:0] count_low [3];
  logic [15:0] count_high [3];
  logic [2:0]  low_full;
  logic [7:0]  status;

  assign count_event[COUNT_BLOCKS]   = block_done;
  assign count_event[COUNT_ERRORS]   = block_done && block_flagged;
  assign count_event[COUNT_SEGMENTS] = segment_sent;

  // Each counter is split into 16-bit halves. A flag registered with the low
  // half marks it all ones, so the high half steps without waiting for the
  // low carry and the 32-bit value is exact in every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 8'd0;
      for (int k = 0; k < 3; k++) begin
        count_low[k]  <= 16'd0;
        count_high[k] <= 16'd0;
        low_full[k]   <= 1'b0;
      end
    end else begin
      status <= sts_busy;
      for (int k = 0; k < 3; k++) begin
        if (count_event[k]) begin
          count_low[k] <= count_low[k] + 16'd1;
          low_full[k]  <= count_low[k] == 16'hfffe;
          if (low_full[k]) begin
            count_high[k] <= count_high[k] + 16'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  // The read address is registered before it is decoded, because the input
  // delay leaves too little of the axi_clk period for the decode. Every read
  // therefore takes one more cycle.
  logic       read_take;
  logic       read_pending;
  logic [5:0] read_address;

  assign read_take = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      read_address <= s_axi_araddr[7:2];
    end
  end

  logic [31:0] read_value;

  always_comb begin
    case (read_address)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_CTRL:     read_value = {31'd0, configured};
      ADDR_NID0:     read_value = {16'd0, nid0};
      ADDR_NID1:     read_value = {16'd0, nid1};
      ADDR_TILECFG:  read_value = {14'd0, tilecfg};
      ADDR_CLEAR0:   read_value = pending[31:0];
      ADDR_CLEAR1:   read_value = pending[63:32];
      ADDR_STATUS:   read_value = {24'd0, status};
      ADDR_BLOCKS:   read_value = {count_high[COUNT_BLOCKS], count_low[COUNT_BLOCKS]};
      ADDR_ERRORS:   read_value = {count_high[COUNT_ERRORS], count_low[COUNT_ERRORS]};
      ADDR_SEGMENTS: read_value = {count_high[COUNT_SEGMENTS], count_low[COUNT_SEGMENTS]};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      s_axi_arready <= 1'b0;
      read_pending  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      s_axi_arready <= !(read_take || read_pending || (s_axi_rvalid && !s_axi_rready));
      read_pending  <= read_take;
      if (read_pending) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_pending) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule

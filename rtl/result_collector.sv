// ============================================================================
// result_collector.sv : segment arbiter, beat packing and tag store
// ============================================================================

module result_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Links from the tiles
  input  logic [7:0]   link_valid,
  output logic [7:0]   link_ready,
  input  logic [127:0] link_data [8],
  input  logic [15:0]  link_floor [8],

  // Tags from the front end
  input  logic         tag_reserve,
  input  logic [2:0]   tag_reserve_tile,
  input  logic         tag_write,
  input  logic [2:0]   tag_write_tile,
  input  logic [30:0]  tag_value,
  output logic [7:0]   tag_space,

  // Detector stream
  output logic         det_valid,
  input  logic         det_ready,
  output logic [255:0] det_data,
  output logic         det_last,
  output logic [46:0]  det_user,
  output logic         segment_sent
);

  // A tile holds at most three segments (two banks, and a bank refilled
  // behind its drain), so three entries never throttle a tile.
  localparam int unsigned TAG_DEPTH = 3;

  // ==========================================================================
  // Tag store
  // ==========================================================================

  // Checks start at the first reset, because a random start state can show
  // any request pattern before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [30:0] tag_entry [8][TAG_DEPTH];
  logic [1:0]  tag_write_slot [8];
  logic [1:0]  tag_read_slot [8];
  logic [1:0]  tag_count [8];
  logic [1:0]  tag_reserved [8];
  logic        tag_pop;
  logic [2:0]  tag_pop_tile;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(TAG_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  for (genvar t = 0; t < 8; t++) begin : g_tag
    logic write;
    logic pop;
    logic reserve;

    assign write        = tag_write && tag_write_tile == 3'(t);
    assign pop          = tag_pop && tag_pop_tile == 3'(t);
    assign reserve      = tag_reserve && tag_reserve_tile == 3'(t);
    assign tag_space[t] = tag_reserved[t] != 2'(TAG_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_write_slot[t] <= 2'd0;
        tag_read_slot[t]  <= 2'd0;
        tag_count[t]      <= 2'd0;
        tag_reserved[t]   <= 2'd0;
      end else begin
        if (write) begin
          tag_write_slot[t] <= next_slot(tag_write_slot[t]);
        end
        if (pop) begin
          tag_read_slot[t] <= next_slot(tag_read_slot[t]);
        end
        tag_count[t]    <= tag_count[t] + 2'(write) - 2'(pop);
        tag_reserved[t] <= tag_reserved[t] + 2'(reserve) - 2'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        tag_entry[t][tag_write_slot[t]] <= tag_value;
      end
    end

    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(write && tag_count[t] == 2'(TAG_DEPTH)))
          else $error("result_collector: tag store of tile %0d overflows", t);
        assert (!(pop && tag_count[t] == 2'd0))
          else $error("result_collector: segment of tile %0d has no tag", t);
        assert (!(reserve && !tag_space[t]))
          else $error("result_collector: tag reserved for full tile %0d", t);
      end
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  logic       active;
  logic [2:0] owner;
  logic [6:0] beat_count;
  logic       owner_valid;
  logic       take;
  logic       take_odd;
  logic       pick_valid;
  logic [2:0] pick;

  assign owner_valid = link_valid[owner];
  assign take        = active && link_ready[owner] && owner_valid;
  assign take_odd    = take && beat_count[0];

  // Round robin, starting after the last granted tile
  always_comb begin
    pick_valid = 1'b0;
    pick       = owner;
    for (int step = 8; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = owner + 3'(step);
      if (link_valid[candidate]) begin
        pick_valid = 1'b1;
        pick       = candidate;
      end
    end
  end

  // ==========================================================================
  // Packing
  // ==========================================================================

  logic         input_valid;
  logic         input_odd;
  logic         input_last;
  logic [2:0]   input_tile;
  logic [127:0] input_data;
  logic [15:0]  input_floor;
  logic [127:0] low_half;
  logic         enqueue;

  assign enqueue      = input_valid && input_odd;
  assign tag_pop      = enqueue && input_last;
  assign tag_pop_tile = input_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      input_odd   <= beat_count[0];
      input_last  <= beat_count == 7'd127;
      input_tile  <= owner;
      input_data  <= link_data[owner];
      input_floor <= link_floor[owner];
    end
    if (input_valid && !input_odd) begin
      low_half <= input_data;
    end
  end

  // ==========================================================================
  // Detector skid buffer
  // ==========================================================================

  logic         spare_valid;
  logic [255:0] spare_data;
  logic         spare_last;
  logic [46:0]  spare_user;
  logic [255:0] entry_data;
  logic [46:0]  entry_user;
  logic         dequeue;
  logic         main_load;
  logic         spare_take;

  assign entry_data = {input_data, low_half};
  assign entry_user = {input_floor, tag_entry[input_tile][tag_read_slot[input_tile]]};
  assign dequeue    = det_valid && det_ready;
  assign main_load  = dequeue || !det_valid;
  assign spare_take = enqueue && !(main_load && !spare_valid);

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      det_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_load) begin
        det_valid <= spare_valid || enqueue;
      end
      if (spare_take) begin
        spare_valid <= 1'b1;
      end else if (main_load) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Tag output cleared by reset and loaded only with a beat, because the
  // tag store holds no value until its first segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_user <= '0;
    end else if (main_load && (spare_valid || enqueue)) begin
      det_user <= spare_valid ? spare_user : entry_user;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && (spare_valid || enqueue)) begin
      det_data <= spare_valid ? spare_data : entry_data;
    end
    if (main_load) begin
      det_last <= spare_valid ? spare_last : enqueue && input_last;
    end
    if (spare_take) begin
      spare_data <= entry_data;
      spare_user <= entry_user;
      spare_last <= input_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_sent <= 1'b0;
    end else begin
      segment_sent <= dequeue && det_last;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(enqueue && det_valid && spare_valid && !dequeue))
        else $error("result_collector: detector entry with both slots full");
    end
  end

  // ==========================================================================
  // Segment state and link ready
  // ==========================================================================

  // An odd link beat completes a detector beat two cycles after it is taken,
  // so it is granted only when the skid buffer keeps a slot for it after
  // every entry already on its way.
  logic [2:0] committed;
  logic       odd_allowed;
  logic       active_next;
  logic [2:0] owner_next;
  logic [6:0] count_next;

  assign committed   = 3'(det_valid) + 3'(spare_valid) + 3'(enqueue) + 3'(take_odd);
  assign odd_allowed = committed <= 3'd1;

  always_comb begin
    active_next = active;
    owner_next  = owner;
    count_next  = beat_count;
    if (active) begin
      if (take) begin
        count_next  = beat_count + 7'd1;
        active_next = beat_count != 7'd127;
      end
    end else if (pick_valid) begin
      active_next = 1'b1;
      owner_next  = pick;
      count_next  = 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      owner      <= 3'd7;
      beat_count <= 7'd0;
      link_ready <= 8'd0;
    end else begin
      active     <= active_next;
      owner      <= owner_next;
      beat_count <= count_next;
      link_ready <= (active_next && (!count_next[0] || odd_allowed)) ? 8'd1 << owner_next : 8'd0;
    end
  end

endmodule

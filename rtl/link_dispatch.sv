// ============================================================================
// link_dispatch.sv : shared link bus driver with skid entry
// ============================================================================

module link_dispatch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         estimate_valid,
  input  logic         estimate_last,
  input  logic [2:0]   estimate_tile,
  input  logic [2:0]   estimate_local,
  input  logic         estimate_flagged,
  input  logic [127:0] estimate_data,
  output logic         advance,
  output logic         advance_next,

  output logic [7:0]   link_valid,
  input  logic [7:0]   link_ready,
  output logic [127:0] link_data,
  output logic [3:0]   link_user
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic         head_valid;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [3:0]   spare_user;
  logic [2:0]   spare_tile;
  logic         enqueue;
  logic         dequeue;
  logic         head_load;
  logic [3:0]   estimate_user;
  logic [1:0]   occupancy;
  logic [1:0]   occupancy_next;

  assign estimate_user = {estimate_flagged & estimate_last, estimate_local};
  assign enqueue       = advance && estimate_valid;
  assign dequeue       = |(link_valid & link_ready);
  assign head_load     = dequeue || !head_valid;

  // The front end stalls one cycle ahead, so the spare entry catches the beat
  // that is already on its way when the head stops.
  assign occupancy      = {1'b0, head_valid} + {1'b0, spare_valid};
  assign occupancy_next = occupancy + {1'b0, enqueue} - {1'b0, dequeue};
  assign advance_next   = occupancy_next <= 2'd1;

  logic spare_take;
  assign spare_take = enqueue && !(head_load && !spare_valid);

  logic [7:0] valid_next;

  always_comb begin
    if (spare_valid) begin
      valid_next = 8'd1 << spare_tile;
    end else begin
      valid_next = enqueue ? 8'd1 << estimate_tile : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance     <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      link_valid  <= 8'd0;
    end else begin
      advance <= advance_next;
      if (head_load) begin
        head_valid <= spare_valid || enqueue;
        link_valid <= valid_next;
      end
      if (spare_take) begin
        spare_valid <= 1'b1;
      end else if (head_load) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Checks start at the first reset, because a random start state can show
  // any request pattern before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(enqueue && head_valid && spare_valid && !dequeue))
        else $error("link_dispatch: beat enqueued with both entries full");
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  // Each 16-bit slice of the head and the user field has its own copy of
  // the valid vector to decide its load, because one head load enable drove
  // all 132 data flops. The keep attribute stops synthesis from merging the
  // copies.
  logic [8:0][7:0] slice_valid;
  logic [8:0]      slice_load;

  for (genvar slice = 0; slice < 9; slice++) begin : g_slice
    assign slice_load[slice] = !head_valid || |(slice_valid[slice] & link_ready);

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_valid[slice] <= 8'd0;
      end else if (head_load) begin
        slice_valid[slice] <= valid_next;
      end
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_data
    always_ff @(posedge clk) begin
      if (slice_load[slice]) begin
        link_data[16 * slice +: 16] <= spare_valid ? spare_data[16 * slice +: 16] : estimate_data[16 * slice +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_load[8]) begin
      link_user <= spare_valid ? spare_user : estimate_user;
    end
    if (spare_take) begin
      spare_data <= estimate_data;
      spare_user <= estimate_user;
      spare_tile <= estimate_tile;
    end
  end

endmodule

// ============================================================================
// profile_ram.sv : delay power profile memory, four striped macros
// ============================================================================

module profile_ram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data
);

  logic        macro_enable [4];
  logic        macro_write  [4];
  logic [7:0]  macro_row    [4];
  logic [63:0] macro_data   [4];
  logic [63:0] macro_write_data;
  logic [1:0]  read_macro   [1:2];

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------

  // Every macro pin is driven straight from a flop to meet the 50 ps input
  // hold of the macro. Word address {antenna, word} selects macro word[1:0]
  // at row {antenna, word[6:2]}.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (!rst_n) begin
        macro_enable[m] <= 1'b0;
        macro_write[m]  <= 1'b0;
      end else begin
        macro_enable[m] <= (read_enable && read_address[1:0] == 2'(m)) ||
                           (write_enable && write_address[1:0] == 2'(m));
        macro_write[m]  <= write_enable && write_address[1:0] == 2'(m);
      end

      if (write_enable && write_address[1:0] == 2'(m)) begin
        macro_row[m] <= write_address[9:2];
      end else begin
        macro_row[m] <= read_address[9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_write_data <= write_data;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  fakeram_256x64 u_macro_0 (
    .clk     (clk),
    .ce_in   (macro_enable[0]),
    .we_in   (macro_write[0]),
    .addr_in (macro_row[0]),
    .wd_in   (macro_write_data),
    .rd_out  (macro_data[0])
  );

  fakeram_256x64 u_macro_1 (
    .clk     (clk),
    .ce_in   (macro_enable[1]),
    .we_in   (macro_write[1]),
    .addr_in (macro_row[1]),
    .wd_in   (macro_write_data),
    .rd_out  (macro_data[1])
  );

  fakeram_256x64 u_macro_2 (
    .clk     (clk),
    .ce_in   (macro_enable[2]),
    .we_in   (macro_write[2]),
    .addr_in (macro_row[2]),
    .wd_in   (macro_write_data),
    .rd_out  (macro_data[2])
  );

  fakeram_256x64 u_macro_3 (
    .clk     (clk),
    .ce_in   (macro_enable[3]),
    .we_in   (macro_write[3]),
    .addr_in (macro_row[3]),
    .wd_in   (macro_write_data),
    .rd_out  (macro_data[3])
  );

  // --------------------------------------------------------------------------
  // Read data, three cycles after the request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    read_macro[1] <= read_address[1:0];
    read_macro[2] <= read_macro[1];
    read_data     <= macro_data[read_macro[2]];
  end

  // --------------------------------------------------------------------------
  // Port conflict check
  // --------------------------------------------------------------------------

  // Checks start at the first reset, because a random start state can show
  // any request pattern before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && read_enable && write_enable) begin
      assert (read_address[1:0] != write_address[1:0])
        else $error("profile_ram: read and write of macro %0d in one cycle", read_address[1:0]);
    end
  end

endmodule

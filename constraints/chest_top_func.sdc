# ============================================================================
# chest_top_func.sdc : top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]

# The clock gate in clock_divider passes every other pulse of clk, as
# axi_clk_en allows. Its output is high for the first half of an enabled
# cycle, which is what edges 1, 2 and 5 of clk describe.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_divider.u_clock_gate.u_icg/GCLK]

source constraints/chest_top_common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set outside_axi [at_mean_arrival axi_clk]

# Pilot stream
set_input_delay  {*}$outside -max 400 [get_ports {pilot_valid pilot_data[*] pilot_first pilot_last pilot_user[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {pilot_valid pilot_data[*] pilot_first pilot_last pilot_user[*]}]
set_output_delay {*}$outside -max 400 [get_ports pilot_ready]
set_output_delay {*}$outside -min 0   [get_ports pilot_ready]

# Detector stream
set_output_delay {*}$outside -max 470 [get_ports {det_valid det_data[*] det_last det_user[*]}]
set_output_delay {*}$outside -min 0   [get_ports {det_valid det_data[*] det_last det_user[*]}]
set_input_delay  {*}$outside -max 470 [get_ports det_ready]
set_input_delay  {*}$outside -min 0   [get_ports det_ready]

# AXI4-Lite
set axi_inputs [get_ports {
  s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready
}]
set axi_outputs [get_ports {
  s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]
}]
set_input_delay  {*}$outside_axi -max 1000 $axi_inputs
set_input_delay  {*}$outside_axi -min 0    $axi_inputs
set_output_delay {*}$outside_axi -max 1000 $axi_outputs
set_output_delay {*}$outside_axi -min 0    $axi_outputs

# Reset, clock enable and test
set_input_delay  {*}$outside -max 400 [get_ports {rst_n axi_clk_en scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n axi_clk_en scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The test controller holds test_mode low in functional operation. It only
# opens the clock gates, so it is not timed against their enables here.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low in functional operation, so the scan multiplexers
# pass D. The shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

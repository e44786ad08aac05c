# ============================================================================
# chest_top_shift.sdc : top constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 8000 [get_ports clk]

# Shift mode holds test_mode and scan_en high. test_mode opens every clock
# gate, including the one that makes axi_clk, and scan_en selects the scan
# input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/chest_top_common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay  {*}$outside -max 4000 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0    [get_ports scan_in[*]]
set_output_delay {*}$outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0    [get_ports scan_out[*]]

# Functional ports
set functional_inputs [get_ports {
  rst_n axi_clk_en
  pilot_valid pilot_data[*] pilot_first pilot_last pilot_user[*] det_ready
  s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready
}]
set functional_outputs [get_ports {
  pilot_ready det_valid det_data[*] det_last det_user[*]
  s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]
}]
set_input_delay  {*}$outside -max 4000 $functional_inputs
set_input_delay  {*}$outside -min 0    $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0    $functional_outputs

# ============================================================================
# chest_tile_shift.sdc : tile constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 8000 [get_ports clk]

# Shift mode holds test_mode and scan_en high. test_mode opens every clock
# gate and scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/chest_tile_common.sdc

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
set functional_inputs  [get_ports {rst_n in_valid in_data[*] in_user[*] out_ready cfg_*}]
set functional_outputs [get_ports {in_ready out_valid out_data[*] out_floor[*] sts_*}]
set_input_delay  {*}$outside -max 4000 $functional_inputs
set_input_delay  {*}$outside -min 0    $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0    $functional_outputs

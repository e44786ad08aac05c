# ============================================================================
# chest_tile_func.sdc : tile constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]

source constraints/chest_tile_common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The same budgets serve all eight tile contexts, near and far from the
# spine's front end, and count from the mean arrival of clk at the tile's
# registers. They were set once from the first flat run across both levels
# (Tile Port Budget Record, section 3) and are frozen.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link from the dispatcher
set_input_delay  {*}$outside -max 520 [get_ports {in_valid in_data[*] in_user[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {in_valid in_data[*] in_user[*]}]
set_output_delay {*}$outside -max 610 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]

# Link to the collector
set_output_delay {*}$outside -max 700 [get_ports {out_valid out_data[*] out_floor[*]}]
set_output_delay {*}$outside -min 0   [get_ports {out_valid out_data[*] out_floor[*]}]
set_input_delay  {*}$outside -max 300 [get_ports out_ready]
set_input_delay  {*}$outside -min -70 [get_ports out_ready]

# Configuration and status
set_input_delay  {*}$outside -max 560 [get_ports cfg_*]
set_input_delay  {*}$outside -min -40 [get_ports cfg_*]
set_output_delay {*}$outside -max 400 [get_ports sts_*]
set_output_delay {*}$outside -min 0   [get_ports sts_*]

# Reset and test
set_input_delay  {*}$outside -max 460 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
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

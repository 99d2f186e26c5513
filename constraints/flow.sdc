# ===========================================================================
# flow.sdc: layout constraints, mission mode with scan left free
# ===========================================================================

source constraints/func.sdc

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------
# Layout frees the test pins so that the scan paths, which only shift uses,
# are timed at the core clock and get their hold repair. Sign-off holds them
# again in each mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

# test_mode is static. It is timed from the clock edge itself, which keeps
# its path through the scan output gates within one period.
set_input_delay {*}$core_clock -min 0   [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -max 0   [get_ports test_mode]
set_input_delay {*}$core_clock -max 588 [get_ports scan_en]

# The chains' own ports, timed at the core clock for the same reason.
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -max 588 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -max 588 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ---------------------------------------------------------------------------
# Scan shift runs both clocks in phase, and that mode times hold across the
# crossings. Layout takes back mission mode's false hold paths between the
# clocks, so that hold repair pads the crossings for shift as well.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ===========================================================================
# func.sdc: mission-mode constraints of titanite_vtx (ps, fF)
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set core_period 1176
set port_period 10000

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period $port_period [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------
# Scan is off in mission mode: test_mode is tied low by the system and scan_en
# only rises during a test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs carry nothing in mission mode and are held low by the
# system, as the functional checks of the netlist hold them.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/common.sdc

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# Track link
set track_inputs [get_ports {trk_data[*] trk_first trk_valid}]
set_input_delay  {*}$core_clock -min 0   $track_inputs
set_input_delay  {*}$core_clock -max 590 $track_inputs
set_output_delay {*}$core_clock -min 0   [get_ports trk_ready]
set_output_delay {*}$core_clock -max 590 [get_ports trk_ready]

# Result link
set result_outputs [get_ports {res_data[*] res_first res_last res_valid}]
set_input_delay  {*}$core_clock -min 0   [get_ports res_ready]
set_input_delay  {*}$core_clock -max 410 [get_ports res_ready]
set_output_delay {*}$core_clock -min 0   $result_outputs
set_output_delay {*}$core_clock -max 410 $result_outputs

# Register port
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$port_clock -min 0    $register_inputs
set_input_delay  {*}$port_clock -max 5000 $register_inputs
set_output_delay {*}$port_clock -min 0    $register_outputs
set_output_delay {*}$port_clock -max 5000 $register_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through a synchronizer
# in each domain, so they have no clock edge to meet. Their paths are bounded
# by one core period instead, without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ---------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ---------------------------------------------------------------------------
# The clocks are asynchronous. The register port hands each access across by
# a four-phase request and acknowledge with two-register synchronizers, and
# the data that goes with it is held until the other side has answered. The
# paths are bounded by one core period in each direction, without a hold
# check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# See above: the same bound from the register port to the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

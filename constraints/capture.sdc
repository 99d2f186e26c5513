# ===========================================================================
# capture.sdc: scan-capture constraints of titanite_vtx (ps, fF)
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester clocks the capture cycle as it clocks shift, both clocks in
# phase at 100 MHz, so paths between the domains are timed like any other.
set capture_period 10000

create_clock -name clk     -period $capture_period [get_ports clk]
create_clock -name reg_clk -period $capture_period [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------
# Capture mode: test_mode holds the reset synchronizers released for the
# whole test. scan_en is left free, so that its fall into the capture edge
# and its rise after it are timed to every scan flop and lane clock gate,
# together with the functional paths that the capture edge loads.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set core_inputs  [get_ports {rst_n trk_data[*] trk_first trk_valid res_ready scan_en scan_in[*]}]
set core_outputs [get_ports {trk_ready res_data[*] res_first res_last res_valid scan_out[*]}]

set_input_delay  {*}$core_clock -min 0    $core_inputs
set_input_delay  {*}$core_clock -max 5000 $core_inputs
set_output_delay {*}$core_clock -min 0    $core_outputs
set_output_delay {*}$core_clock -max 5000 $core_outputs

set_input_delay  {*}$port_clock -min 0    $register_inputs
set_input_delay  {*}$port_clock -max 5000 $register_inputs
set_output_delay {*}$port_clock -min 0    $register_outputs
set_output_delay {*}$port_clock -max 5000 $register_outputs

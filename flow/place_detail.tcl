# ===========================================================================
# place_detail.tcl: timing repair and detailed placement
# ===========================================================================

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl

read_db $results/3_1_place_gp.odb
read_sdc constraints/flow.sdc
set_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set block [ord::get_db_block]

source flow/report.tcl

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement

estimate_parasitics -placement
report_stage "detailed placement"

write_db  $results/3_2_place_dp.odb
write_def $results/3_2_place_dp.def

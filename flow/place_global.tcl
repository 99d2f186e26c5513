# ===========================================================================
# place_global.tcl: timing-driven global placement and scan stitching
# ===========================================================================

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl

read_db $results/2_floorplan.odb
read_sdc constraints/flow.sdc
set_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set block [ord::get_db_block]

source flow/report.tcl

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
report_stage "global placement"

# ---------------------------------------------------------------------------
# Scan chains and electrical repair
# ---------------------------------------------------------------------------
source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_stage "global placement, stitched and repaired"

write_db  $results/3_1_place_gp.odb
write_def $results/3_1_place_gp.def

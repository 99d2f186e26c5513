# ===========================================================================
# views_model.tcl: timing model and parasitics of one corner
# ===========================================================================
# One corner is loaded in each session, since with several the fast model
# takes the slow clock-to-output.

source flow/config.tcl
set_thread_count $threads
source flow/closure.tcl
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)

set libs [expr {$corner eq "slow" ? $slow_libs : [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]}]
foreach lib $libs { read_liberty $lib }
foreach cell $sram_cells { read_liberty $platform/lib/NLDM/$cell.lib }
read_db $results/6_final.odb

# The model is written without the ports' driving cell, which the timer
# would count into every arc of the model. The mode's set_driving_cell
# lines are skipped while its SDC is read.
set ::clock_tree_built 1
rename set_driving_cell kept_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename kept_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef $views/${design_top}_$corner.spef
read_spef  $views/${design_top}_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib

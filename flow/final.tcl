# ===========================================================================
# final.tcl: fill, checks, final database, netlist and parasitics
# ===========================================================================

source flow/config.tcl
source flow/closure.tcl
set_thread_count $threads
source flow/corners.tcl

read_db $results/5_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_parasitics
set block [ord::get_db_block]

source flow/report.tcl
source flow/clock_report.tcl

# ---------------------------------------------------------------------------
# Fill and checks
# ---------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement
drt::check_drc -output_file $results/reports/final_drc.rpt
check_antennas -report_file $results/reports/antenna_final.txt

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells $filler_cells $results/6_final.v

extract_for_timing $results/6_final.spef
report_stage "final"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end > $results/reports/final_hold_ends.txt
report_tree $results/reports/final_tree.txt
report_clock_skew
report_cell_shares

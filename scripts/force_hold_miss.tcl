# ===========================================================================
# force_hold_miss.tcl: routed database copy with forced hold misses
# ===========================================================================
# The cells on the worst hold paths at the fast corner are swapped to their
# SLVT twins, which share the footprint and pins, so that the wires stand
# and those ends miss hold. The result only exercises the repair stage.

source flow/config.tcl
set_thread_count 2
foreach lib $slow_libs { read_liberty [string map {_SS_ _FF_} $lib] }
foreach cell $sram_cells { read_liberty $platform/lib/NLDM/$cell.lib }

read_db $::env(FORCE_DB)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_spef $::env(FORCE_SPEF)
set_propagated_clock [all_clocks]
set paths [expr {[info exists ::env(FORCE_PATHS)] ? $::env(FORCE_PATHS) : 40}]

proc worst_hold {} { sta::time_sta_ui [sta::worst_slack_cmd min] }
puts [format "force: worst hold slack before %.1f ps, %d ends miss" [worst_hold] [sta::endpoint_violation_count min]]

set db [ord::get_db]
set swapped {}
foreach end [find_timing_paths -path_delay min -group_path_count $paths -endpoint_path_count 1] {
  set capture [get_name [get_cells -of_objects [$end pin]]]
  foreach pin [[$end path] pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_name $cell]
    if {$name eq $capture || [dict exists $swapped $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL twin]} continue
    set target [$db findMaster $twin]
    if {$target eq "NULL"} continue
    $inst swapMaster $target
    dict set swapped $name "$master $twin"
  }
}
puts [format "force: %d cells on the %d worst hold paths swapped to SLVT" [dict size $swapped] $paths]
puts [format "force: worst hold slack after %.1f ps, %d ends miss" [worst_hold] [sta::endpoint_violation_count min]]
write_db $::env(FORCE_OUT)

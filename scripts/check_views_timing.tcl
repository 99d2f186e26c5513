# ===========================================================================
# check_views_timing.tcl: port slacks of the flat block or its model
# ===========================================================================

set_thread_count $::env(CHECK_THREADS)
set corner $::env(CHECK_CORNER)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {$::env(CHECK_KIND) eq "flat"} {
  source flow/config.tcl
  set libs [expr {$corner eq "slow" ? $slow_libs : [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]}]
  foreach lib $libs { read_liberty $lib }
  foreach cell $sram_cells { read_liberty $platform/lib/NLDM/$cell.lib }
  read_db $::env(CHECK_LAYOUT)
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_LIB)
  read_verilog $::env(CHECK_NETLIST)
  link_design views_timing
  read_sdc $::env(CHECK_SDC)
}

# ---------------------------------------------------------------------------
# Worst slack of each port, late and early
# ---------------------------------------------------------------------------
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set worst ""
    foreach end [find_timing_paths $side $object -path_delay $delay -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts "slack $port $delay [expr {$worst eq "" ? "none" : [format %.2f $worst]}]"
  }
}
puts "timing: done"

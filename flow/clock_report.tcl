# ===========================================================================
# clock_report.tcl: tree arrivals, hold cells and threshold shares
# ===========================================================================

# Rising-edge arrival at a pin, midway between early and late.
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_arrival: no rising $clock edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins [get_pins [$inst getName]/clk] }
  }
  return $pins
}

# Flop and SRAM clock pins of clk: spread, mean and the SRAMs' lead on the
# flops' mean, for each corner.
proc report_tree {file} {
  set out [open $file w]
  set srams [sram_clock_pins]
  set names [lmap pin $srams { get_full_name $pin }]
  foreach corner {slow fast} {
    set flops {}
    foreach pin [all_registers -clock clk -clock_pins] {
      if {[get_full_name $pin] in $names} continue
      lappend flops [clock_arrival $pin $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set macros [lmap pin $srams { clock_arrival $pin $corner }]
    set all [concat $flops $macros]
    set line [format "tree %-4s flops %5d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" $corner \
      [llength $flops] [tcl::mathfunc::min {*}$flops] $mean [tcl::mathfunc::max {*}$flops] \
      [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
    puts $line
    puts $out $line
    set line [format "tree %-4s srams %5d  min %6.1f  lead %5.1f to %5.1f ps" $corner [llength $macros] \
      [tcl::mathfunc::min {*}$macros] [expr {$mean - [tcl::mathfunc::max {*}$macros]}] \
      [expr {$mean - [tcl::mathfunc::min {*}$macros]}]]
    puts $line
    puts $out $line
    set line [format "tree %-4s flops and srams: insertion %6.1f  skew %5.1f ps" $corner \
      [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    puts $line
    puts $out $line
    foreach pin $srams arrival $macros {
      puts $out [format "  %-40s %6.1f" [get_full_name $pin] $arrival]
    }
  }
  close $out
}

# Hold buffers against the standard-cell area, and cells by threshold.
proc report_cell_shares {} {
  set cell_area 0.0
  set hold_area 0.0
  set counts {R 0 L 0 SL 0}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "cells: %d standard cells, %.1f um2; hold buffers %.1f um2 (%.2f %%)" \
    $cells $cell_area $hold_area [expr {100 * $hold_area / $cell_area}]]
  puts [format "cells: RVT %.1f %%, LVT %.1f %%, SLVT %.1f %%" {*}[lmap vt {R L SL} {
    expr {100.0 * [dict get $counts $vt] / $cells}
  }]]
}

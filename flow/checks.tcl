# ===========================================================================
# checks.tcl: constraints, macros and supplies of the placed design
# ===========================================================================
# Fails on an unconstrained endpoint, an illegal macro or an unconnected
# supply pin. Constraints that name nothing show as timer warnings in the log.
# The cells are legalized in this session alone, so that they sit on the
# rails that the grid check follows; nothing is written back.

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl

read_db $results/3_1_place_gp.odb
read_sdc constraints/flow.sdc
set_parasitics
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set failures {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set unconstrained [sta::endpoint_violation_count max]
check_setup -verbose -unconstrained_endpoints > $results/reports/check_setup.txt
set text [read [set file [open $results/reports/check_setup.txt]]]
close $file
if {[string trim $text] ne ""} {
  lappend failures "constraints: check_setup reports\n$text"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macros: [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macros: [$inst getName] lies outside the die"
  }
}
detailed_placement
if {[catch {check_placement} why]} {
  lappend failures "placement: $why"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend failures "supplies: [$inst getName]/[[$term getMTerm] getName] is not on $want"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} why]} {
    lappend failures "supplies: $net fails check_power_grid: $why"
  }
}

foreach failure $failures { puts "checks: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "checks: constraints, macros and supplies pass"

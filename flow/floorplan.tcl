# ===========================================================================
# floorplan.tcl: L outline, macros, grid, pins and scan flops
# ===========================================================================

source flow/config.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach cell $sram_cells { read_lef $platform/lef/$cell.lef }
source flow/libraries.tcl

read_verilog $results/1_synth.v
link_design $design_top
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Starting utilization: the synthesized standard cells and the macros, by
# their LEF sizes, over the L as drawn. The scan flops come later and are
# not counted, because the outline was sized without them.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } \
  else                   { set cell_area  [expr {$cell_area + $area}] }
}

set width   $die_width
set height  $die_height
set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]

set l_die       [expr {$width * $height - $notch_width * $notch_height}]
set used        [expr {$cell_area + $macro_area}]
set utilization [expr {$used / $l_die}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f %% over the L of %.1f um2" \
        $cell_area $macro_area [expr {100 * $utilization}] $l_die]
if {abs($utilization - $start_utilization) > $utilization_band} {
  error [format "floorplan: the netlist fills %.2f %% of the frozen L, more than %.0f point from %.0f %%;\
 the outline stays, so the netlist or the plan must change" \
           [expr {100 * $utilization}] [expr {100 * $utilization_band}] [expr {100 * $start_utilization}]]
}

set m $core_margin
initialize_floorplan -site $site \
  -die_area  [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height] \
  -core_area [list $m $m  [expr {$width - $m}] $m  [expr {$width - $m}] [expr {$notch_y - $m}] \
                   [expr {$notch_x - $m}] [expr {$notch_y - $m}]  [expr {$notch_x - $m}] [expr {$height - $m}] \
                   $m [expr {$height - $m}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set l_core [expr {$l_die - 2 * $m * ($width + $height) + 4 * $m * $m}]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, core L %.1f um2, %.1f %% of it used" \
        $width $height $notch_width $notch_height $l_core [expr {100 * $used / $l_core}]]

# ---------------------------------------------------------------------------
# Macros, notch and taps
# ---------------------------------------------------------------------------
source flow/macros.tcl

# Notch: no cells, no wires and no grid. The routing blockages stand a small
# gap off the inner edges, so that the result pins on those edges keep their
# spacing to them.
set notch [list $notch_x $notch_y $width $height]
create_blockage -region $notch
set keepout [list [expr {$notch_x + $notch_gap}] [expr {$notch_y + $notch_gap}] $width $height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}[lmap v $keepout { expr {round($v * $dbu)} }]
}

source flow/slivers.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

# ---------------------------------------------------------------------------
# Power grid and pins
# ---------------------------------------------------------------------------
source flow/pdn.tcl
source flow/pins.tcl

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
source flow/scan_swap.tcl

set swapped_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set swapped_area [expr {$swapped_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: cells %.1f um2 with scan flops, %.2f %% of the L with the macros" \
        $swapped_area [expr {100 * ($swapped_area + $macro_area) / $l_die}]]

report_design_area
write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def

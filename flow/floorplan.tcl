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
# The die follows from the starting utilization: the L holds 5/8 of W^2. W is
# rounded so that the notch corner lies on the site and row grid.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } \
  else                   { set cell_area  [expr {$cell_area + $area}] }
}
set l_area [expr {($cell_area + $macro_area) / $start_utilization}]
set width  [expr {sqrt($l_area * 8.0 / 5.0)}]
set width  [expr {round($width / 0.648) * 0.648}]
set height [expr {round($width * $aspect / 0.54) * 0.54}]
set notch_x [expr {$width * 2.0 / 3.0}]
set notch_y [expr {$height / 2.0}]
set scale   [expr {$width / $plan_width}]

set m $core_margin
initialize_floorplan -site $site \
  -die_area  [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height] \
  -core_area [list $m $m  [expr {$width - $m}] $m  [expr {$width - $m}] [expr {$notch_y - $m}] \
                   [expr {$notch_x - $m}] [expr {$notch_y - $m}]  [expr {$notch_x - $m}] [expr {$height - $m}] \
                   $m [expr {$height - $m}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set l_die  [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set l_core [expr {$l_die - 2 * $m * ($width + $height) + 4 * $m * $m}]
set used   [expr {$cell_area + $macro_area}]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, L %.1f um2, core L %.1f um2" \
        $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $l_die $l_core]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f %% over the L, %.1f %% over its core" \
        $cell_area $macro_area [expr {100 * $used / $l_die}] [expr {100 * $used / $l_core}]]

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

report_design_area
write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def

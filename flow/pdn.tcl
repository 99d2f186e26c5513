# ===========================================================================
# pdn.tcl: power grid from M1 rails to the M8/M9 mesh
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M1 and M2 follow the rails, M5 and M6 keep the platform's strap pattern, M7
# ties them to the mesh, and M8 and M9 carry the supply from the bumps. The
# supply pins of the block are on M9.
#
# Each rail's M9 straps repeat every 7 um, so that a 16 um bump pad covers
# two whole straps of its own rail wherever the chip's bump array falls. The
# mesh straps stay under 1.805 um, above which M8 and M9 need two cuts on
# every via from a narrower wire.
set mesh_width 1.8
set mesh_pitch 7.0

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width   -pitch $m7_pitch   -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own cut pitch breaks the via spacing rules between M6 and M7 and
# between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The SRAM supply pins run across each macro on M4, under the core's M5 straps.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

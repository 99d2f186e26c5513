# ===========================================================================
# cts.tcl: one clock tree for the flops and the SRAM clock pins
# ===========================================================================

source flow/config.tcl
source flow/closure.tcl
set_thread_count $threads
source flow/corners.tcl

read_db $results/3_2_place_dp.odb
read_sdc constraints/flow.sdc
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

source flow/report.tcl
source flow/clock_report.tcl

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port that switches gets a buffer of its own between it and the logic.
buffer_ports
detailed_placement

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# The flops and the SRAM clock pins are balanced in one tree. Each SRAM
# clock pin gets a latency of -sram_lead, which the tree builder's own option
# (PNR_CTS_ARGS) builds as skew and then removes, so the SRAMs are clocked
# sram_lead ahead of the flops. The earlier edge buys hold into the SRAM
# inputs, whose hold time is 50 ps, and spends hold on the read data into the
# lane registers, which the SRAMs' clock-to-output covers. Without the option
# the latency would stay on the pins and be timed as ideal, so it is then
# left out.
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                    BUFx16f_ASAP7_75t_L}
set clock_max_skew 50
set sram_lead      20.0

# Leaf clusters of up to 30 sinks within 60 um. Left to itself the tree
# builder made clusters of about 18 sinks on this placement, with 1,200
# buffers over ten levels, and the flops' latest arrival reached 342 ps at
# SS; these settings give about 800 buffers over seven levels and 301 ps.
set cluster_size     30
set cluster_diameter 60

# Leaf slew aim. Where the rows have room the tree builder aims its leaves at
# the libraries' slew of 37.5 ps and fills clusters only up to that; with
# the vertex state at the hub's north edge the hub's rows have room, and the
# tree grew to about 1,030 buffers over 8 to 11 levels and 363 ps at SS.
# The packed layouts before it reached 45 ps at the registers with clusters
# of 30. Aiming at 45 ps gives clusters of 30 and 7 to 8 levels again.
set leaf_slew        45

set cts_args [expr {[info exists ::env(PNR_CTS_ARGS)] ? $::env(PNR_CTS_ARGS) : ""}]
if {[llength $cts_args]} {
  set_clock_latency -clock clk -$sram_lead [sram_clock_pins]
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -sink_clustering_enable \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -max_slew $leaf_slew {*}$cts_args
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------
check_placement
report_cts -out_file $results/reports/cts.txt
report_tree $results/reports/cts_tree.txt
report_clock_skew
report_stage "clock tree"
report_cell_shares

write_db  $results/4_1_cts.odb
write_def $results/4_1_cts.def

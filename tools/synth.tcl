# ===========================================================================
# synth.tcl: gatesyn synthesis of titanite_vtx at the slow corner
# ===========================================================================
# Run from the repository root: gatesyn tools/synth.tcl OUT_DIR TOP SOURCES..

lassign $argv out_dir top
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set threads  [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries: SS, 0.63 V, 100 C, three thresholds, then the macros
# ---------------------------------------------------------------------------
set libs {}
foreach vt {R L SL} {
  set dir $platform/lib/NLDM
  lappend libs \
    $dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$lef.lef
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, and layout swaps every other flop for
# its SDFH or SDFL. Scan flops, clock gates and latches come only from the
# source and from scan insertion. The weakest sizes crowd the pins.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -per_port

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Every register of the source keeps its cell and its polarity, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------
read_rtl -top $top {*}$sources
link_design $top

# Clock gates of the source stay, also those that are always enabled.
set gates [get_cells -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff constraints/func.sdc

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------
# The stages guide the equivalence proof and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

file mkdir $out_dir/reports
report_results                  > $out_dir/reports/synth_results.txt
report_estimate -path_count 4   > $out_dir/reports/synth_estimate.txt
report_cell_usage -flat         > $out_dir/reports/synth_cells.txt
report_checks -path_count 20    > $out_dir/reports/synth_paths.txt
write_register_record -flat       $out_dir/reports/synth_registers.tsv
write_netlist -flat               $out_dir/1_synth.v

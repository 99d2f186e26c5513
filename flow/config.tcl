# ===========================================================================
# config.tcl: layout settings of titanite_vtx
# ===========================================================================

set design_top        titanite_vtx
set platform          $::env(PLATFORM_DIR)
set results           $::env(RESULTS_DIR)

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
set threads           8
set place_seed        1

# ---------------------------------------------------------------------------
# Libraries: slow corner, SS 0.63 V 100 C
# ---------------------------------------------------------------------------
set tech_lef          $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs         [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_cells        {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
set slow_libs         {}
foreach vt {R L SL} {
  foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz
                 AO_%sVT_SS_nldm_211120.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SEQ_%sVT_SS_nldm_220123.lib} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline is frozen: a 4:3 rectangle less its north-east corner, a third
# of the width by half the height. The floorplan stops when the synthesized
# netlist no longer fills the L to within a point of the starting
# utilization. Every position below is in um on this die.
set die_width         300.024
set die_height        225.180
set notch_width       100.008
set notch_height      112.590
set start_utilization 0.53
set utilization_band  0.01
set aspect            0.75
set core_margin       1.08
set site              asap7sc7p5t
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25
set row_halo          {1.08 0.54}
set notch_gap         0.1

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Each query gives the master and an instance-name pattern whose groups number
# the bank, or the lane and buffer, and the macro within it.
set tstore_query      {fakeram_256x128 {bank(\d)_m(\d)}}
set wstore_query      {fakeram7_256x32 {wstore(\d)\W.*buffer(\d)_m(\d)}}
set vstate_query      {fakeram7_64x256 {vstate}}
set pin_channel       8.0
set macro_halo        1.0
set stack_gap         2.0
set pair_gap          2.0
set channel_density   30
set channel_mouth     6.0
set sliver_height     14.0
set tstore_west       46.656
set wstore0_west      45.684
set vstate_bottom     177.26
set corner_zone       {196 92 214 111.5}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_pitch         0.384
set clock_pin_x       130.963
set result_pin_start  2.381
set notch_pin_inset   0.096

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set m7_width          0.544
set m7_pitch          10.8
set m8_resistance     0.0084
set m9_resistance     0.0089

# ---------------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------------
# Signals route on M2 to M7, since M1 holds the cells' pins and rails.
set signal_layers     M2-M7
set route_reserve     0.25
set place_density     0.62

# Unit regions (specification, section 10.2): name, instance prefixes and
# boxes. Units that share their boxes share one fence in global placement.
# A fence holds the unit's registers and the logic that feeds only them,
# unless a macro's read data reach it.
set unit_regions {
  trk_rx  {u_trk_rx}  {{1.08 40 45.6 190}}
  lin     {u_lin}     {{1.08 40 45.6 190}}
  sched   {u_sched}   {{1.08 40 45.6 190}}
  regs    {u_regs u_reg_rst_sync u_core_rst_sync u_core_rst_seen_sync}
                      {{1.08 1.08 45.6 40}}
  lane0   {u_lane0 u_lane0_gate}
                      {{72.4 112.59 130 224.1} {45.6 100 80 136}}
  lane1   {u_lane1 u_lane1_gate}
                      {{176.5 1.08 200.016 96} {200.016 1.08 273.1 55} {245 55 273.1 111.51}
                       {273.1 96 298.944 111.51}}
  norm    {u_norm}    {{200.016 55 245 111.51}}
  solver  {u_solver}  {{130 112.59 198.936 224.1} {80 100 200.016 112.59}}
  res_tx  {u_res_tx}  {{130 112.59 198.936 224.1} {80 100 200.016 112.59}}
}

# The macro wrappers' registers and the logic that a macro's read data reach
# join the fence of the unit named beside the macro group, if any.
set macro_groups {
  u_tstore  {}
  u_wstore0 lane0
  u_wstore1 lane1
  u_vstate  solver
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains       8
set sync_first_stage  {\.first(\$|$)}
set lockup_cell       DLLx1_ASAP7_75t_R
set scan_gate_cell    AND2x2_ASAP7_75t_R

# ===========================================================================
# closure.tcl: layout settings from the clock tree to the final
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Trunks route on M5 to M7, whose resistance is under half of the lower
# layers'.
set clock_layers      M5-M7
set clock_wire_layer  M5

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Estimates before routing keep a margin for what extraction takes back.
set setup_margin      10
set hold_margin       15
set hold_buffer_limit 10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set route_top         M7
set route_bottom      M2
set rc_rules          $platform/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Each threshold's implant needs fillers of its own kind.
set filler_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

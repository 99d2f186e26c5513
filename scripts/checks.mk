# ===========================================================================
# checks.mk: scan shift, X propagation and clock-tree targets
# ===========================================================================

-include tools/checks.mk

CHECKS      := build/checks
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS := tb/sram/fakeram_256x128.sv tb/sram/fakeram7_256x32.sv tb/sram/fakeram7_64x256.sv

.PHONY: own-checks scan-shift scan-shift-bad scan-shift-cut xprop xprop-bad lane-hold lane-hold-bad targets \
  targets-slow targets-fast targets-bad targets-bad-sink

own-checks: scan-shift scan-shift-bad scan-shift-cut xprop xprop-bad lane-hold lane-hold-bad targets targets-bad \
  targets-bad-sink
	@echo "own-checks: passed"

$(CHECKS)/cells/cells.f: scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --models $(CELL_MODELS) --out $(CHECKS)/cells

# ---------------------------------------------------------------------------
# Scan shift on the final netlist
# ---------------------------------------------------------------------------
# The final database holds the tree, the hold buffers and every repair, so
# the chains are flushed as they were signed off.
SCAN_DB     ?= $(BUILD)/6_final.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_DIR    := $(CHECKS)/scan
SCAN_BENCH  := tests/scan/tb_scan_shift.sv
SCAN_NETLIST = $(SCAN_DIR)/$(notdir $(SCAN_DB:.odb=.v))

$(SCAN_NETLIST): $(SCAN_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECKS_DB=$(SCAN_DB) CHECKS_NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(SCAN_NETLIST:.v=.log) 2>&1 \
	  || { tail -20 $(SCAN_NETLIST:.v=.log); exit 1; }

# scan_shift DIR CHAINS [NETLIST]: the shift testbench on the layout's
# netlist, or on NETLIST, with the chain list CHAINS, log in DIR/sim.log.
scan_shift = mkdir -p $(1) \
  && $(PYTHON) scripts/scan_bench.py --chains $(2) --out $(1)/scan_plan.svh \
  && { cat $(CHECKS)/cells/cells.f; echo $(SRAM_MODELS) $(or $(3),$(SCAN_NETLIST)) +incdir+$(1) $(SCAN_BENCH); } \
     > $(1)/files.f \
  && $(CHECKS_SIM) $(CHECKS_SIM_GATES) -f $(1)/files.f --top tb_scan_shift > $(1)/sim.log 2>&1

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS)/cells/cells.f
	$(call scan_shift,$(SCAN_DIR),$(SCAN_CHAINS)) || { grep "^scan:\|rror" $(SCAN_DIR)/sim.log | head -30; exit 1; }
	@grep "^scan:" $(SCAN_DIR)/sim.log

# Two neighbouring flops of chain 3 trade places in the list; the netlist is
# unchanged, so the order check must name both.
scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS)/cells/cells.f
	@mkdir -p $(CHECKS)/scan_bad
	$(PYTHON) scripts/swap_chain_flops.py --chains $(SCAN_CHAINS) --out $(CHECKS)/scan_bad/scan_chains.txt \
	  --chain 3 --positions 100 101
	@if $(call scan_shift,$(CHECKS)/scan_bad,$(CHECKS)/scan_bad/scan_chains.txt); then \
	  echo "scan-shift-bad: the exchanged flops were not found"; exit 1; fi
	@grep -m1 "FAIL chain 3 flop 100 " $(CHECKS)/scan_bad/sim.log
	@grep -m1 "FAIL chain 3 flop 101 " $(CHECKS)/scan_bad/sim.log
	@grep "^scan: .* errors" $(CHECKS)/scan_bad/sim.log
	@echo "scan-shift-bad: the check failed, as it must"

# The netlist itself is broken: flop 1200 of chain 3 has its scan input tied
# low, so the flush at scan_out[3] must fail and no other chain may.
SCAN_CUT_DIR := $(CHECKS)/scan_cut
scan-shift-cut: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS)/cells/cells.f
	@mkdir -p $(SCAN_CUT_DIR)
	$(PYTHON) scripts/cut_scan_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(SCAN_CUT_DIR)/cut.v --chain 3 --position 1200
	@if $(call scan_shift,$(SCAN_CUT_DIR),$(SCAN_CHAINS),$(SCAN_CUT_DIR)/cut.v); then \
	  echo "scan-shift-cut: the cut chain was not found"; exit 1; fi
	@grep -m1 "FAIL scan_out\[3\] " $(SCAN_CUT_DIR)/sim.log
	@grep -E "^scan: chain 3, [1-9][0-9]* errors" $(SCAN_CUT_DIR)/sim.log
	@test $$(grep -cE "^scan: chain [0-24-7], 0 errors" $(SCAN_CUT_DIR)/sim.log) -eq 7 \
	  || { grep "^scan: chain" $(SCAN_CUT_DIR)/sim.log; echo "scan-shift-cut: a chain that was not cut failed"; exit 1; }
	@grep "^scan: .* errors" $(SCAN_CUT_DIR)/sim.log
	@echo "scan-shift-cut: the check failed, as it must"

# ---------------------------------------------------------------------------
# Four-state start of the RTL
# ---------------------------------------------------------------------------
XPROP_DIR   := $(CHECKS)/xprop
XPROP_BENCH := tests/xprop/tb_xprop.sv

# xprop DIR SOURCES PLUSARGS: the testbench on SOURCES, log in DIR/sim.log.
xprop = mkdir -p $(1) \
  && { cat $(CHECKS)/cells/cells.f; echo $(2) $(SRAM_MODELS) $(XPROP_BENCH); } > $(1)/files.f \
  && $(CHECKS_SIM) -f $(1)/files.f --top tb_xprop $(3) > $(1)/sim.log 2>&1

xprop: $(CHECKS)/cells/cells.f
	$(call xprop,$(XPROP_DIR),$(SOURCES),) || { grep "^xprop:\|rror" $(XPROP_DIR)/sim.log | tail -30; exit 1; }
	@grep "^xprop:" $(XPROP_DIR)/sim.log

# Two bad inputs: a core reset of one cycle, and a result transmitter whose
# res_valid register (beat_valid) has lost its reset. Each must fail on a control output that the
# good run finds known. Since trk_ready is masked by the reset itself, the
# short reset shows first on the result link's flags.
xprop-bad: $(CHECKS)/cells/cells.f
	@if $(call xprop,$(CHECKS)/xprop_short,$(SOURCES),+reset_cycles=1); then \
	  echo "xprop-bad: a reset of one cycle was not found"; exit 1; fi
	@grep -m1 -E "FAIL (trk_ready|res_valid|res_first|res_last|reg_ack) is [xXzZ]" $(CHECKS)/xprop_short/sim.log
	@mkdir -p $(CHECKS)/xprop_noreset
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  new = re.sub(r"if \(rst\) begin\s*beat_valid <= 1.b0;\s*end else if \(pop\)", "if (pop)", text); \
	  sys.exit("xprop-bad: the reset of beat_valid was not found") if new == text else None; \
	  open(sys.argv[2], "w").write("// Generated by scripts/checks.mk: res_tx without the reset of beat_valid.\n" + new)' \
	  rtl/res_tx.sv $(CHECKS)/xprop_noreset/res_tx.sv
	@if $(call xprop,$(CHECKS)/xprop_noreset,$(subst rtl/res_tx.sv,$(CHECKS)/xprop_noreset/res_tx.sv,$(SOURCES)),); then \
	  echo "xprop-bad: beat_valid without reset was not found"; exit 1; fi
	@grep -m1 -E "FAIL res_valid is [xXzZ]" $(CHECKS)/xprop_noreset/sim.log
	@echo "xprop-bad: the check failed, as it must"

# ---------------------------------------------------------------------------
# Lane registers behind closed lane gates
# ---------------------------------------------------------------------------
# The bench runs with clock gates that pass every edge, and each lane
# register must keep its value at every edge that the real gate holds back.
LANE_HOLD_DIR := $(CHECKS)/lane_hold
LANE_HOLD      = $(PYTHON) scripts/lane_hold.py --sim '$(CHECKS_SIM)'

lane-hold:
	$(LANE_HOLD) --out $(LANE_HOLD_DIR)

# Two bad inputs: a scheduler whose gates close while an event is fitted,
# and a monitor that leaves the core reset out of the gate. The first must
# find lane inputs loaded at held edges, the second the reset values.
lane-hold-bad:
	@mkdir -p $(CHECKS)/lane_hold_early
	$(PYTHON) -c 'import sys; text = open(sys.argv[1]).read(); \
	  new = text.replace("gate_on <= start | (state != IDLE) | (gate_tail", "gate_on <= start | (gate_tail"); \
	  sys.exit("lane-hold-bad: the gate_on line was not found") if new == text else None; \
	  open(sys.argv[2], "w").write("// Generated by scripts/checks.mk: sched with gates closed during a fit.\n" + new)' \
	  rtl/sched.sv $(CHECKS)/lane_hold_early/sched.sv
	@if $(LANE_HOLD) --out $(CHECKS)/lane_hold_early --replace rtl/sched.sv=$(CHECKS)/lane_hold_early/sched.sv; then \
	  echo "lane-hold-bad: gates closed during a fit were not found"; exit 1; fi
	@grep -m1 "inputs changed at a held edge" $(CHECKS)/lane_hold_early/test=directed.log
	@if $(LANE_HOLD) --out $(CHECKS)/lane_hold_spoil --extra +lane_hold_spoil; then \
	  echo "lane-hold-bad: the edges of a core reset were not found"; exit 1; fi
	@grep -m1 "accumulator changed at a held edge" $(CHECKS)/lane_hold_spoil/test=core_reset.log
	@echo "lane-hold-bad: the check failed, as it must"

# ---------------------------------------------------------------------------
# Clock tree, hold-buffer and SLVT targets
# ---------------------------------------------------------------------------
# The latest layout by default. A routed one needs TARGETS_SPEF, or
# TARGETS_SPEF_SLOW and TARGETS_SPEF_FAST.
TARGETS_STAGES := 6_final 5_3_eco 5_2_route 5_1_grt 4_2_cts_repair 4_1_cts 3_2_place_dp
TARGETS_DB     ?= $(firstword $(wildcard $(TARGETS_STAGES:%=$(BUILD)/%.odb)))
TARGETS_SPEF   ?= $(wildcard $(TARGETS_DB:.odb=.spef))
TARGETS_ENV     = CHECKS_DB=$(1) $(if $(TARGETS_SPEF),CHECKS_SPEF=$(TARGETS_SPEF)) \
  $(if $(TARGETS_SPEF_SLOW),CHECKS_SPEF_SLOW=$(TARGETS_SPEF_SLOW)) \
  $(if $(TARGETS_SPEF_FAST),CHECKS_SPEF_FAST=$(TARGETS_SPEF_FAST))

# Each corner in a session of its own, so that no arrival mixes the two.
targets: targets-slow targets-fast
targets-slow targets-fast: targets-%:
	@mkdir -p $(CHECKS)
	@test -n "$(TARGETS_DB)" || { echo "targets: FAIL no layout database"; exit 1; }
	CHECKS_CORNER=$* $(call TARGETS_ENV,$(TARGETS_DB)) $(PNR) scripts/clock_targets.tcl > $(CHECKS)/targets_$*.log 2>&1 \
	  || { grep "^targets:\|rror" $(CHECKS)/targets_$*.log; exit 1; }
	@grep "^targets:" $(CHECKS)/targets_$*.log

# The placed database has no tree, so the script must refuse to measure it.
targets-bad: $(BUILD)/3_2_place_dp.odb
	@mkdir -p $(CHECKS)
	@if CHECKS_CORNER=slow CHECKS_DB=$(BUILD)/3_2_place_dp.odb $(PNR) scripts/clock_targets.tcl \
	  > $(CHECKS)/targets_placed.log 2>&1; then \
	  echo "targets-bad: the placed database was measured"; exit 1; fi
	@grep "FAIL cannot measure: no clock tree" $(CHECKS)/targets_placed.log
	@echo "targets-bad: the check failed, as it must"

# A logic gate's input is moved onto a leaf net of the built tree, so the
# clock reaches a pin that is neither a sink nor a tree cell.
TARGETS_BAD_DIR := $(CHECKS)/targets_bad
targets-bad-sink: $(BUILD)/4_1_cts.odb
	@mkdir -p $(TARGETS_BAD_DIR)
	CHECKS_DB=$(BUILD)/4_1_cts.odb CHECKS_OUT=$(TARGETS_BAD_DIR)/clock_load.odb $(PNR) scripts/clock_load.tcl \
	  > $(TARGETS_BAD_DIR)/clock_load.log 2>&1 || { tail -20 $(TARGETS_BAD_DIR)/clock_load.log; exit 1; }
	@grep "^clock_load:" $(TARGETS_BAD_DIR)/clock_load.log
	@if CHECKS_CORNER=slow CHECKS_DB=$(TARGETS_BAD_DIR)/clock_load.odb $(PNR) scripts/clock_targets.tcl \
	  > $(TARGETS_BAD_DIR)/targets.log 2>&1; then \
	  echo "targets-bad-sink: the unclassified sink was not found"; exit 1; fi
	@grep "FAIL cannot measure: unclassified clock sink" $(TARGETS_BAD_DIR)/targets.log
	@echo "targets-bad-sink: the check failed, as it must"

# ---------------------------------------------------------------------------
# Routed-database repair stage on a forced miss
# ---------------------------------------------------------------------------
# The worst hold paths of a copy of the routed layout are swapped to SLVT
# cells, and the repair stage runs on that copy. Its repair branch must
# clear every miss and leave no more router markers than the routed layout.
# This is not part of own-checks: its detailed route wants four threads.
REPAIR_TRY     ?= build/repair_try
REPAIR_SCRIPT  ?= flow/eco.tcl
REPAIR_THREADS ?= 4
REPAIR_PNR      = $(subst RESULTS_DIR=$(BUILD),RESULTS_DIR=$(REPAIR_TRY) FLOW_THREADS=$(REPAIR_THREADS),$(PNR))

.PHONY: repair-forced
repair-forced: $(BUILD)/5_2_route.odb
	@mkdir -p $(REPAIR_TRY)/reports $(REPAIR_TRY)/logs
	FORCE_DB=$(BUILD)/5_2_route.odb FORCE_SPEF=$(BUILD)/5_2_route.spef FORCE_OUT=$(REPAIR_TRY)/5_2_route.odb \
	  $(PNR) scripts/force_hold_miss.tcl > $(REPAIR_TRY)/logs/force.log 2>&1 \
	  || { tail -20 $(REPAIR_TRY)/logs/force.log; exit 1; }
	@grep "^force:" $(REPAIR_TRY)/logs/force.log
	@grep -q "^force: worst hold slack after .*, [1-9][0-9]* ends miss" $(REPAIR_TRY)/logs/force.log \
	  || { echo "repair-forced: the copy has no hold miss"; exit 1; }
	$(REPAIR_PNR) $(REPAIR_SCRIPT) > $(REPAIR_TRY)/logs/5_3_eco.log 2>&1 || { tail -20 $(REPAIR_TRY)/logs/5_3_eco.log; exit 1; }
	@grep "^repair:" $(REPAIR_TRY)/logs/5_3_eco.log
	@grep -q "^repair: [0-9]* setup and [1-9][0-9]* hold ends miss" $(REPAIR_TRY)/logs/5_3_eco.log \
	  || { echo "repair-forced: the stage saw no hold miss"; exit 1; }
	@grep -q "^repair: after the stage, .*, 0 setup and 0 hold ends miss" $(REPAIR_TRY)/logs/5_3_eco.log \
	  || { echo "repair-forced: ends still miss after the repair"; exit 1; }
	@before=$$(grep -c "^violation type" $(BUILD)/reports/route_drc.rpt); \
	  after=$$(grep -c "^violation type" $(REPAIR_TRY)/reports/repair_drc.rpt) || true; \
	  echo "repair-forced: router markers $$before on the routed layout, $$after after the repair"; \
	  test -n "$$after" -a "$$after" -le "$$before" || { echo "repair-forced: the reroute added markers"; exit 1; }
	@echo "repair-forced: passed"

# ---------------------------------------------------------------------------
# Cells and area per unit of the synthesized netlist
# ---------------------------------------------------------------------------
# UNIT_DETAIL names units (such as u_lane0) to break down by register group.
UNIT_NETLIST ?= $(BUILD)/1_synth.v
UNIT_DETAIL  ?=
UNIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
UNIT_LIBS    := $(foreach vt,R L SL, \
  $(UNIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(UNIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(UNIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(UNIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(UNIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
UNIT_MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(UNIT_LIB_DIR)/$(macro).lib)

.PHONY: unit-table
unit-table: $(UNIT_NETLIST)
	$(PYTHON) scripts/unit_table.py --netlist $(UNIT_NETLIST) --liberty $(UNIT_LIBS) \
	  --macro-liberty $(UNIT_MACRO_LIBS) $(addprefix --detail ,$(UNIT_DETAIL))

# ===========================================================================
# Makefile: synthesis, layout and sign-off of titanite_vtx
# ===========================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build/flow
PYTHON       ?= python3
KLAYOUT      ?= klayout

include tools/tools.mk

KLAYOUT_VERSION := $(shell $(KLAYOUT) -v 2>/dev/null)
GDS_MERGE        = env TMPDIR=/tmp $(KLAYOUT) -zz -r flow/gds_merge.py -rd platform=$(PLATFORM_DIR) -rd top=$(TOP) \
                   -rd def_file=$(1) -rd gds_file=$(2)

TOP      := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
SOURCES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := constraints/func.sdc constraints/common.sdc
FLOW_SDC := constraints/flow.sdc $(SDC)
FLOW     := flow/config.tcl flow/libraries.tcl flow/report.tcl
CLOSURE  := flow/config.tcl flow/closure.tcl flow/corners.tcl flow/report.tcl flow/clock_report.tcl

.PHONY: all synth floorplan place cts grt route eco final gds views signoff release bumps bumps-bad pictures early-def ci-flow \
  check-floorplan check-floorplan-bad check-outline-bad clean FORCE
all: gds

# ---------------------------------------------------------------------------
# Content keys: a stage reruns when the text of one of its inputs changes,
# not when a file is merely touched.
# ---------------------------------------------------------------------------
KEYS := $(BUILD)/keys

define content_key
$(KEYS)/$(1): FORCE $(4)
	@mkdir -p $$(@D)
	@{ echo "$(2)"; sha256sum $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key: $(1) changed"; fi
endef

$(eval $(call content_key,synth,$(SYNTH_VERSION),design.json $(SOURCES) tools/synth.tcl $(SDC)))
$(eval $(call content_key,floorplan,$(PNR_VERSION),$(BUILD)/1_synth.v $(FLOW) $(FLOW_SDC) \
  flow/floorplan.tcl flow/macros.tcl flow/slivers.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl,$(BUILD)/1_synth.v))
$(eval $(call content_key,place_gp,$(PNR_VERSION),$(BUILD)/2_floorplan.odb $(FLOW) $(FLOW_SDC) \
  flow/place_global.tcl flow/scan_stitch.tcl,$(BUILD)/2_floorplan.odb))
$(eval $(call content_key,place_dp,$(PNR_VERSION),$(BUILD)/3_1_place_gp.odb $(FLOW) $(FLOW_SDC) \
  flow/place_detail.tcl,$(BUILD)/3_1_place_gp.odb))
$(eval $(call content_key,cts,$(PNR_VERSION) $(PNR_CTS_ARGS),$(BUILD)/3_2_place_dp.odb $(CLOSURE) $(FLOW_SDC) \
  flow/cts.tcl,$(BUILD)/3_2_place_dp.odb))
$(eval $(call content_key,cts_repair,$(PNR_VERSION),$(BUILD)/4_1_cts.odb $(CLOSURE) $(FLOW_SDC) \
  flow/cts_repair.tcl,$(BUILD)/4_1_cts.odb))
$(eval $(call content_key,grt,$(PNR_VERSION),$(BUILD)/4_2_cts_repair.odb $(CLOSURE) $(FLOW_SDC) \
  flow/global_route.tcl,$(BUILD)/4_2_cts_repair.odb))
$(eval $(call content_key,route,$(PNR_VERSION),$(BUILD)/5_1_grt.odb $(CLOSURE) $(FLOW_SDC) \
  flow/detail_route.tcl,$(BUILD)/5_1_grt.odb))
$(eval $(call content_key,eco,$(PNR_VERSION),$(BUILD)/5_2_route.odb $(CLOSURE) $(FLOW_SDC) \
  flow/eco.tcl,$(BUILD)/5_2_route.odb))
$(eval $(call content_key,final,$(PNR_VERSION),$(BUILD)/5_3_eco.odb $(CLOSURE) $(FLOW_SDC) \
  flow/final.tcl,$(BUILD)/5_3_eco.odb))
$(foreach corner,slow fast,$(eval $(call content_key,views_$(corner),$(PNR_VERSION),$(BUILD)/6_final.odb \
  $(CLOSURE) $(SDC) flow/views_model.tcl,$(BUILD)/6_final.odb)))
$(foreach mode,func shift capture,$(eval $(call content_key,views_$(mode),$(PNR_VERSION),$(BUILD)/6_final.odb \
  flow/config.tcl flow/closure.tcl flow/libraries.tcl constraints/$(mode).sdc constraints/common.sdc \
  flow/views_mode.tcl,$(BUILD)/6_final.odb)))
$(eval $(call content_key,gds,$(KLAYOUT_VERSION),$(BUILD)/6_final.def flow/gds_merge.py,$(BUILD)/6_final.def))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(KEYS)/synth
	@mkdir -p $(BUILD)/logs
	/usr/bin/time -f "1_synth: %e s, %M KB" -o $(BUILD)/logs/1_synth.time \
	  $(SYNTH) $(BUILD) $(TOP) $(SOURCES) > $(BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	@cat $(BUILD)/logs/1_synth.time
	@grep -h "cells" $(BUILD)/reports/synth_results.txt $(BUILD)/reports/synth_cells.txt | head -3

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(KEYS)/floorplan
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

place: $(BUILD)/3_2_place_dp.odb
$(BUILD)/3_1_place_gp.odb: $(KEYS)/place_gp
	$(call run_stage,flow/place_global.tcl,3_1_place_gp)
$(BUILD)/3_2_place_dp.odb: $(KEYS)/place_dp
	$(call run_stage,flow/place_detail.tcl,3_2_place_dp)

cts: $(BUILD)/4_2_cts_repair.odb
$(BUILD)/4_1_cts.odb: $(KEYS)/cts
	$(call run_stage,flow/cts.tcl,4_1_cts)
$(BUILD)/4_2_cts_repair.odb: $(KEYS)/cts_repair
	$(call run_stage,flow/cts_repair.tcl,4_2_cts_repair)

grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(KEYS)/grt
	$(call run_stage,flow/global_route.tcl,5_1_grt)

route: $(BUILD)/5_2_route.odb
$(BUILD)/5_2_route.odb: $(KEYS)/route
	$(call run_stage,flow/detail_route.tcl,5_2_route)

# The routed-database repair stage: with no end missing, the routed database
# passes through unchanged.
eco: $(BUILD)/5_3_eco.odb
$(BUILD)/5_3_eco.odb: $(KEYS)/eco
	$(call run_stage,flow/eco.tcl,5_3_eco)

final: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(KEYS)/final
	$(call run_stage,flow/final.tcl,6_final)
$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

# The GDS: the final DEF with the cells' own layouts, through the platform's
# layer map.
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(KEYS)/gds
	@mkdir -p $(BUILD)/logs
	/usr/bin/time -f "6_final_gds: %e s, %M KB" -o $(BUILD)/logs/6_final_gds.time \
	  $(call GDS_MERGE,$(BUILD)/6_final.def,$@) > $(BUILD)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_final_gds.log; exit 1; }
	@cat $(BUILD)/logs/6_final_gds.time

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
VIEWS         ?= build/views
VIEWS_THREADS ?= 2
VIEWS_ENV      = env VIEWS_DIR=$(VIEWS) VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_LIBS    := $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib

.PHONY: views-commit check-views check-views-bad
views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS_LIBS) $(VIEWS)/$(TOP)_func.sdc \
  $(VIEWS)/$(TOP)_shift.sdc $(VIEWS)/$(TOP)_capture.sdc
	@ls -l $(VIEWS)

$(VIEWS)/$(TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP)_%.lib: $(KEYS)/views_%
	@mkdir -p $(VIEWS) $(BUILD)/logs
	$(VIEWS_ENV) VIEW_CORNER=$* $(PNR) flow/views_model.tcl > $(BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/views_$*.log; exit 1; }
$(VIEWS)/$(TOP)_%.spef: $(VIEWS)/$(TOP)_%.lib ;

$(VIEWS)/$(TOP)_%.sdc: $(KEYS)/views_%
	@mkdir -p $(VIEWS) $(BUILD)/logs
	$(VIEWS_ENV) VIEW_MODE=$* $(PNR) flow/views_mode.tcl > $(BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/views_$*.log; exit 1; }
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v: $(VIEWS)/$(TOP)_func.sdc ;

# The abstract and both models are committed under views/, where each
# whole sign-off run compares them with the ones it has just built.
views-commit: $(VIEWS)/$(TOP).lef $(VIEWS_LIBS)
	@mkdir -p views
	cp $^ views/

# The abstract and models in a stub top with the output merger in the
# notch: placement, pins, access from the notch and port timing against
# the flat routed block at each corner.
CHECK_VIEWS     = $(PYTHON) scripts/check_views.py --pnr "$(PNR)" --platform $(PLATFORM_DIR) \
  --layout $(BUILD)/6_final.odb --views $(VIEWS) --threads $(VIEWS_THREADS)
CHECK_VIEWS_DIR = build/checks/views

check-views: views
	$(CHECK_VIEWS) --out $(CHECK_VIEWS_DIR)/good

# Two bad inputs: an abstract without its OVERLAP shape, and a slow model
# with the setup arc of res_ready 20 ps late. Each must fail on its own
# line.
check-views-bad: views
	@mkdir -p $(CHECK_VIEWS_DIR)
	@if $(CHECK_VIEWS) --bad no_overlap --out $(CHECK_VIEWS_DIR)/no_overlap > $(CHECK_VIEWS_DIR)/no_overlap.log 2>&1; then \
	  cat $(CHECK_VIEWS_DIR)/no_overlap.log; echo "check-views-bad: the missing OVERLAP was not found"; exit 1; fi
	@grep "FAIL place: merger" $(CHECK_VIEWS_DIR)/no_overlap.log
	@if $(CHECK_VIEWS) --bad shifted_arc --out $(CHECK_VIEWS_DIR)/shifted_arc > $(CHECK_VIEWS_DIR)/shifted_arc.log 2>&1; then \
	  cat $(CHECK_VIEWS_DIR)/shifted_arc.log; echo "check-views-bad: the shifted arc was not found"; exit 1; fi
	@grep "FAIL timing slow: res_ready setup" $(CHECK_VIEWS_DIR)/shifted_arc.log
	@echo "check-views-bad: the check failed, as it must"

# ---------------------------------------------------------------------------
# Sign-off of the whole block, from a clean build
# ---------------------------------------------------------------------------
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?= --record

# The project's own checks and the sign-off run both run, and the target
# fails if either does. The run writes its figures to runs/signoff.csv.
signoff:
	$(MAKE) clean
	$(MAKE) gds
	$(MAKE) views
	@status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-views check-views-bad || status=1; \
	$(MAKE) check-floorplan check-floorplan-bad check-outline-bad || status=1; \
	/usr/bin/time -f "signoff: %e s, %M KB" -o $(BUILD)/logs/signoff.time \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	cat $(BUILD)/logs/signoff.time; \
	exit $$status

# A release run: the same, with the release bars and the figures compared
# with runs/signoff.csv, which an earlier run must have recorded, since the
# sign-off command records and releases only in runs of their own.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# A layout stage: its log, wall time and peak memory.
define run_stage
	@mkdir -p $(BUILD)/logs
	/usr/bin/time -f "$(2): %e s, %M KB" -o $(BUILD)/logs/$(2).time $(PNR) $(1) > $(BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
	@cat $(BUILD)/logs/$(2).time
endef

# Layout pictures of the placed and the routed design for the README,
# drawn by OpenROAD's viewer without a display.
OPENROAD     ?= openroad
PICTURE       = env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD) \
                PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIRES=$(3) PICTURE_CONGESTION=$(4) PICTURE_AREA="$(5)" \
                $(OPENROAD) -no_splash flow/picture.tcl \
                > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
# The placed registers coloured by unit, with the units' regions of
# config.tcl's unit_regions, drawn by KLayout's Python module.
UNIT_PICTURE  = $(PYTHON) flow/unit_picture.py --def $(1) --png $(2) --config flow/config.tcl --platform $(PLATFORM_DIR) \
                > $(BUILD)/logs/unit_picture.log 2>&1 || { tail -20 $(BUILD)/logs/unit_picture.log; exit 1; }
# The gcell edges over capacity in the global router's congestion report,
# drawn from the report itself, because routing the layout again in the
# viewer is far too slow when it is congested.
CONGESTION_PICTURE = $(PYTHON) flow/congestion_picture.py --def $(1) --report $(2) --png $(3) --platform $(PLATFORM_DIR) \
                > $(BUILD)/logs/congestion_picture.log 2>&1 || { tail -20 $(BUILD)/logs/congestion_picture.log; exit 1; }
pictures: $(BUILD)/3_2_place_dp.odb $(BUILD)/5_1_grt.odb $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	$(call PICTURE,$(BUILD)/3_2_place_dp.def,doc/images/placed.png,0,0,)
	$(call CONGESTION_PICTURE,$(BUILD)/5_1_grt.def,$(BUILD)/reports/congestion.rpt,doc/images/congestion.png)
	$(call PICTURE,$(BUILD)/6_final.def,doc/images/routed.png,1,0,)
	$(call UNIT_PICTURE,$(BUILD)/3_2_place_dp.def,doc/images/units.png)

# Buses between the units, macro groups and pin groups of the synthesized
# netlist, and the standard-cell area that each unit holds.
CONNECTION_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach ram,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(ram).lef)
CONNECTION_LIBS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
.PHONY: connections
connections: $(BUILD)/1_synth.v
	@mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/connections.py --netlist $< --top $(TOP) --lef $(CONNECTION_LEFS) --lib $(CONNECTION_LIBS) \
	  --output $(BUILD)/reports/connections.rst

# The units whose nets use the global-route edges over the adjusted
# capacity, one line an edge and a summary by place. The bad input names a
# net that the database lacks, which must stop the script.
OVERFLOW_ENV = OVERFLOW_DB=$(BUILD)/5_1_grt.odb OVERFLOW_REPORT=$(1) OVERFLOW_OUT=$(2)
.PHONY: overflow-units overflow-units-bad
overflow-units: $(BUILD)/5_1_grt.odb
	$(call OVERFLOW_ENV,$(BUILD)/reports/congestion_repaired.rpt,$(BUILD)/reports/overflow_units.txt) \
	  $(PNR) scripts/overflow_units.tcl > $(BUILD)/logs/overflow_units.log 2>&1 \
	  || { grep "overflow_units:" $(BUILD)/logs/overflow_units.log; exit 1; }
	@grep "^overflow_units:" $(BUILD)/logs/overflow_units.log

overflow-units-bad: $(BUILD)/5_1_grt.odb
	sed '0,/srcs: net:[^ ]*/s//srcs: net:no_such_net/' $(BUILD)/reports/congestion_repaired.rpt > $(BUILD)/reports/congestion_bad.rpt
	@if $(call OVERFLOW_ENV,$(BUILD)/reports/congestion_bad.rpt,$(BUILD)/reports/overflow_bad.txt) \
	  $(PNR) scripts/overflow_units.tcl > $(BUILD)/logs/overflow_bad.log 2>&1; then \
	  echo "overflow-units-bad: the script passed a net that the database lacks"; exit 1; fi
	@grep "FAIL" $(BUILD)/logs/overflow_bad.log
	@echo "overflow-units-bad: the script failed, as it must"

# Windows of the die that sampled DRC draws checked. The sign-off command
# checks a fifth of the die's 10 um windows in each draw; draws with other
# seeds run as `signoff run signoff/titanite_vtx.toml --only drc --seed N
# --out build/signoff/drc_sN`, and this counts the windows that they cover
# together, in the order given, and with the routed GDS those that hold
# cells.
DRC_DRAWS ?= $(sort $(wildcard build/signoff/drc_s*))
.PHONY: drc-windows drc-windows-bad
drc-windows:
	$(PYTHON) scripts/drc_windows.py $(if $(wildcard $(BUILD)/6_final.gds),--layout $(BUILD)/6_final.gds) $(DRC_DRAWS)

drc-windows-bad:
	@mkdir -p build
	@if $(PYTHON) scripts/drc_windows.py --bad spread_vias $(firstword $(DRC_DRAWS)) > build/drc_windows_bad.log 2>&1; then \
	  cat build/drc_windows_bad.log; echo "drc-windows-bad: a clip spread over two windows was placed"; exit 1; fi
	@grep "fits 0 grid cells" build/drc_windows_bad.log
	@echo "drc-windows-bad: the script failed, as it must"

# Supply feed points under the chip's bump array, written as the sign-off
# configuration's [power] sources. The nominal placement is offset (0, 0), R0.
BUMP_DX     ?= 0
BUMP_DY     ?= 0
BUMP_ORIENT ?= R0
BUMP_OUT    ?= signoff/$(TOP).power.toml
BUMPS        = env BUMP_DX=$(BUMP_DX) BUMP_DY=$(BUMP_DY) BUMP_ORIENT=$(BUMP_ORIENT) BUMP_OUT=$(1) \
               BUMP_CLEARANCE=$(2) $(PNR) flow/bumps.tcl

bumps: $(BUILD)/2_floorplan.odb
	@mkdir -p $(BUILD)/logs
	$(call BUMPS,$(BUMP_OUT),0) > $(BUILD)/logs/bumps.log 2>&1 || { grep "^bumps:" $(BUILD)/logs/bumps.log; tail -5 $(BUILD)/logs/bumps.log; exit 1; }
	@grep "^bumps:" $(BUILD)/logs/bumps.log

# The target must fail when pads may overhang the die by half their width.
bumps-bad: $(BUILD)/2_floorplan.odb
	@mkdir -p $(BUILD)/logs
	@if $(call BUMPS,$(BUILD)/bumps_bad.toml,-8) > $(BUILD)/logs/bumps_bad.log 2>&1; then \
	  grep "^bumps:" $(BUILD)/logs/bumps_bad.log; echo "bumps-bad: overhanging pads were written"; exit 1; fi
	@grep "reaches off the die" $(BUILD)/logs/bumps_bad.log | head -3
	@tail -1 $(BUILD)/logs/bumps_bad.log
	@echo "bumps-bad: the check failed, as it must"

# The placed DEF for the early sign-off run.
early-def: $(BUILD)/3_2_place_dp.odb

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check-floorplan: $(BUILD)/3_2_place_dp.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_2_place_dp.def --open flow/unit_regions.open --config flow/config.tcl \
	  --chains $(BUILD)/scan_chains.txt --platform $(PLATFORM_DIR)

# The check must fail on a layout whose trk_valid pin was moved to the south
# edge, and on one whose lin cells were moved into the east arm.
check-floorplan-bad: $(BUILD)/3_2_place_dp.odb
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"(- trk_valid \+ NET .*?\+ FIXED \( )-?\d+ -?\d+", r"\g<1>50000 120", text, count=1, flags=re.S); \
	  open(sys.argv[2], "w").write(text)' $(BUILD)/3_2_place_dp.def $(BUILD)/bad_pin.def
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/bad_pin.def --open flow/unit_regions.open --config flow/config.tcl \
	  --chains $(BUILD)/scan_chains.txt --platform $(PLATFORM_DIR) > $(BUILD)/logs/bad_pin.log; then \
	  cat $(BUILD)/logs/bad_pin.log; echo "check-floorplan-bad: the moved pin was not found"; exit 1; fi
	@grep "FAIL pins: trk_valid" $(BUILD)/logs/bad_pin.log
	@tail -1 $(BUILD)/logs/bad_pin.log
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_2_place_dp.def --open flow/unit_regions.open --config flow/config.tcl \
	  --chains $(BUILD)/scan_chains.txt --platform $(PLATFORM_DIR) | grep -q "FAIL units: lin "; then \
	  echo "check-floorplan-bad: lin is out of its region already, so moving it proves nothing"; exit 1; fi
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"(- u_lin\.\S+ \S+ \+ PLACED \( )-?\d+ -?\d+", r"\g<1>250000 50000", text); \
	  open(sys.argv[2], "w").write(text)' $(BUILD)/3_2_place_dp.def $(BUILD)/bad_unit.def
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/bad_unit.def --open flow/unit_regions.open --config flow/config.tcl \
	  --chains $(BUILD)/scan_chains.txt --platform $(PLATFORM_DIR) > $(BUILD)/logs/bad_unit.log; then \
	  cat $(BUILD)/logs/bad_unit.log; echo "check-floorplan-bad: lin in the east arm was not found"; exit 1; fi
	@grep "FAIL units: lin " $(BUILD)/logs/bad_unit.log
	@tail -1 $(BUILD)/logs/bad_unit.log
	@echo "check-floorplan-bad: the check failed, as it must"

# The floorplan stage must stop on a netlist that leaves the frozen outline's
# utilization: here every plain flop of the synthesized netlist is taken as
# its larger scan twin.
OUTLINE_BAD := $(BUILD)/outline_bad
check-outline-bad: $(BUILD)/1_synth.v
	@mkdir -p $(OUTLINE_BAD)
	sed 's/DFFHQNx1_ASAP7_75t_/SDFHx1_ASAP7_75t_/' $(BUILD)/1_synth.v > $(OUTLINE_BAD)/1_synth.v
	@if $(MAKE) --no-print-directory BUILD=$(OUTLINE_BAD) -o $(OUTLINE_BAD)/1_synth.v floorplan \
	  > $(OUTLINE_BAD)/make.log 2>&1; then \
	  echo "check-outline-bad: the floorplan took the larger netlist"; exit 1; fi
	@grep "floorplan: cells\|floorplan: the netlist fills" $(OUTLINE_BAD)/logs/2_floorplan.log
	@echo "check-outline-bad: the floorplan stopped, as it must"

ci-flow: $(BUILD)/3_1_place_gp.odb
	$(PNR) flow/checks.tcl > $(BUILD)/logs/checks.log 2>&1 || { tail -30 $(BUILD)/logs/checks.log; exit 1; }
	@if grep -q "$(PNR_SDC_WARNING)" $(BUILD)/logs/checks.log; then \
	  grep "$(PNR_SDC_WARNING)" $(BUILD)/logs/checks.log; echo "ci-flow: the constraints name what the design lacks"; exit 1; fi
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_1_place_gp.def --open flow/unit_regions.open --config flow/config.tcl \
	  --chains $(BUILD)/scan_chains.txt --platform $(PLATFORM_DIR) --stage global
	@echo "ci-flow: passed"

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT    := build/signoff

.PHONY: ci ci-function ci-layout model-test unit-test unit-test-bad bench-signoff early-signoff
ci: ci-function ci-layout
	@echo "ci: passed"

ci-function: model-test unit-test unit-test-bad bench-signoff
ci-layout: ci-flow check-floorplan check-floorplan-bad equiv-ci early-signoff

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

include tools/unit.mk

unit-test:
	$(PYTHON) tests/unit/run_unit.py --sim '$(UNIT_SIM)' --build build/unit

# One expected value of each unit is changed, and each bench must fail on it.
unit-test-bad:
	$(PYTHON) tests/unit/run_unit.py --sim '$(UNIT_SIM)' --build build/unit_bad --bad

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early-signoff: $(BUILD)/3_2_place_dp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_2_place_dp.def --out $(SIGNOFF_OUT)/early

-include tools/equiv.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/keys $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.v $(BUILD)/*.gds $(BUILD)/*.spef \
	  $(BUILD)/*.guide $(BUILD)/reports $(BUILD)/logs $(VIEWS)

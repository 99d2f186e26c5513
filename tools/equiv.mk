# ===========================================================================
# equiv.mk: equivalence of the placed netlist and the RTL
# ===========================================================================

EQUIV         := build/equiv
EQUIV_BUDGET  ?= 1800
EQUIV_THREADS ?= 4

# ---------------------------------------------------------------------------
# Libraries: the slow corner that synthesis reads, then the macros
# ---------------------------------------------------------------------------
EQUIV_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS    := $(foreach vt,R L SL, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(EQUIV_LIB_DIR)/$(macro).lib)

# ---------------------------------------------------------------------------
# Check command
# ---------------------------------------------------------------------------
# Functional mode: scan_en and test_mode are held low, and scan_out, which
# the stitched chains drive, is taken off both designs.
EQUIV_CHECK = $(PYTHON) tools/equiv.py $(addprefix --lib ,$(EQUIV_LIBS)) \
  --remove-port scan_out --hold scan_en=0 --hold test_mode=0 \
  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS)

# ---------------------------------------------------------------------------
# Placed netlist and proof
# ---------------------------------------------------------------------------
$(EQUIV)/3_2_place_dp.v: $(BUILD)/3_2_place_dp.odb tools/equiv_netlist.tcl
	@mkdir -p $(@D)
	env EQUIV_ODB=$< EQUIV_NETLIST=$@ $(PNR) tools/equiv_netlist.tcl > $(EQUIV)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV)/netlist.log; exit 1; }

.PHONY: equiv-ci
equiv-ci: $(EQUIV)/3_2_place_dp.v
	$(EQUIV_CHECK) --hints $(BUILD)/stages --netlist $< --work $(EQUIV)/placed

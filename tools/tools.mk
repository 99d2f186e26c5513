# ===========================================================================
# tools.mk: synthesis and layout tools of the flow
# ===========================================================================

SYNTH_THREADS ?= 4

SYNTH_TOOL    := gatesyn
PNR_TOOL      := laypnr
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION   := $(shell $(PNR_TOOL) -version 2>/dev/null | tail -n 1)

TOOL_ENV      = env TMPDIR=/tmp PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD) PNR_CTS_ARGS="$(PNR_CTS_ARGS)"

# SYNTH OUT TOP SOURCES.. runs tools/synth.tcl.
SYNTH         = $(TOOL_ENV) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl

# PNR SCRIPT runs one layout stage in a fresh session.
PNR           = $(TOOL_ENV) $(PNR_TOOL) -exit

# Warnings of the timer while it reads the constraints, as PNR prints them.
PNR_SDC_WARNING = WARNING STA-

# The tree builder's own option to build a latency set on a clock pin as
# skew, which flow/cts.tcl uses for the SRAMs' lead.
PNR_CTS_ARGS  ?= -latency_as_skew

# ===========================================================================
# checks.mk: simulator commands of the project's own checks
# ===========================================================================

CHECKS_SIM_TOOL  := poppy
CHECKS_SIM_THREADS ?= 4

# SIM FILELIST TOP compiles and runs at once, in four states; it exits 1 on
# $error.
CHECKS_SIM       = env TMPDIR=/tmp $(CHECKS_SIM_TOOL) sim --threads $(CHECKS_SIM_THREADS) --seed 1

# Gate netlists run without the cells' timing paths and checks.
CHECKS_SIM_GATES = -nospecify

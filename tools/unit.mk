# ===========================================================================
# unit.mk: simulator command of the datapath unit tests
# ===========================================================================

UNIT_SIM_TOOL    := poppy
UNIT_SIM_THREADS ?= 1

# {files} is the file list and {top} the testbench. The run compiles and
# simulates at once, in four states. The package has no time unit of its
# own, so the benches' 1ns/1ps is given for it.
UNIT_SIM = env TMPDIR=/tmp $(UNIT_SIM_TOOL) sim --threads $(UNIT_SIM_THREADS) \
           --build-threads $(UNIT_SIM_THREADS) --seed 1 --timescale 1ns/1ps -f {files} --top {top}

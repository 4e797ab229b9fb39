# ============================================================================
# sim.mk: simulator command lines for the project's own checks
# ============================================================================

# The check scripts call 'make -f tools/sim.mk TARGET' with the variables
# below. A run's exit status is the simulator's, which is non-zero on $error
# or a failed assertion.

SIM_TOP      ?=
SIM_SOURCES  ?=
SIM_PLUSARGS ?=
SIM_LOG      ?= /dev/stdout
SIM_THREADS  ?= 3
SIM_SEED     ?= 1
SIM_START    ?=
SIM_DUT      ?= epc_engine

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
SIM_CMD     := poppy sim
SIM_OPTIONS := --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS)

# Gate-level runs start from X and take no delays from the cell models.
NETLIST_OPTIONS := -nospecify

# SIM_START runs the design under test in two states from a start of 0, 1
# or random:N. Left empty, everything starts at X.
ifneq ($(SIM_START),)
SIM_OPTIONS += --two-state=$(SIM_START) --two-state-module $(SIM_DUT)
endif

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
.PHONY: sim-rtl sim-netlist

sim-rtl:
	$(SIM_CMD) $(SIM_OPTIONS) --top $(SIM_TOP) $(SIM_SOURCES) $(SIM_PLUSARGS) > $(SIM_LOG) 2>&1

sim-netlist:
	$(SIM_CMD) $(SIM_OPTIONS) $(NETLIST_OPTIONS) --top $(SIM_TOP) $(SIM_SOURCES) $(SIM_PLUSARGS) > $(SIM_LOG) 2>&1

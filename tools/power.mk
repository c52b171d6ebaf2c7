# Simulator command lines of the workload power check (included by flow/power.mk, after
# tools/tools.mk)

# Gate-level run of a harness in four states, cells' specify blocks off. Argument words:
# SOURCE_LIST TOP PLUSARGS. The time limit ends a hung build or run.
POWER_SIM_LIMIT_S ?= 1800
POWER_SIM = timeout $(POWER_SIM_LIMIT_S) $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps \
	-nospecify --threads 4 --build-threads 4 $(3)

# Switching activity of one window as SAIF, one entry a net. Argument words: FILE SCOPE
# (instance path, dot-separated) FROM_PS; the run's end closes the window.
POWER_SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)

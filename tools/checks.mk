# Simulator command lines of the project's own sign-off checks (included by flow/checks.mk,
# after tools/tools.mk)

# Gate-level run in four states from unknown registers, with the cells' specify blocks off.
# Argument words: SOURCE_LIST TOP INCLUDE_DIR PLUSARGS. The time limit ends a hung build or run.
CHECK_SIM_LIMIT_S ?= 900
CHECK_SIM = timeout $(CHECK_SIM_LIMIT_S) $(SIM_TOOL) sim -f $(1) +incdir+$(3) --top $(2) --seed 1 \
	-nospecify --threads 4 --build-threads 4 $(4)

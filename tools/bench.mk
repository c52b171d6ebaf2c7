# Simulator command line of the RTL bench runs that make starts itself (included by
# flow/mbist_order.mk, after tools/tools.mk)

# One run of a bench from the project's root, which is on the include path for the macro
# models' include of tb/macro_watch_pkg.sv. Argument words: SOURCE_LIST TOP PLUSARGS. The
# time limit ends a hung build or run.
BENCH_SIM_LIMIT_S ?= 600
BENCH_SIM_THREADS ?= 1
BENCH_SIM = timeout $(BENCH_SIM_LIMIT_S) $(SIM_TOOL) sim -f $(1) +incdir+. --top $(2) --seed 1 -nospecify \
	--threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) $(3)

# Sign-off checks of the project's own: scan shift, four-state reset and MBIST simulations
# of the final netlists (included by the Makefile; simulator command lines in tools/checks.mk)

include tools/checks.mk

CHECKS := build/checks$(G)
CHECK_BENCHES := tests/signoff
CHECK_RUN := scripts/run_check.sh

# The kit's cell models (RVT), and wrappers that give the LVT and SLVT cells the same models
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
CELL_FLAVOURS := $(CHECKS)/cell_flavours.v
MACRO_MODELS := rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram7_256x32.sv
# The bad MBIST run swaps the 64x64 model for one with a stuck-at cell
FAULTY_MACRO_MODELS := $(CHECK_BENCHES)/fakeregfile_64x64_stuck.sv $(filter-out %64x64.sv,$(MACRO_MODELS))
NETLIST_SCRIPTS := scripts/netlist_reader.py scripts/scan_chains.py scripts/netlist_faults.py

# Netlists. The top is checked on its final netlist with the partitions' final netlist.
# auto: a top without a final netlist is shifted not at all and simulated for reset and
# MBIST from its synthesized netlist, saying so; required: the top's final netlist must exist.
# Absolute paths match none of the flow's rules, so a check takes each netlist as it stands
# and never starts a layout stage.
CHANNEL_FINAL := $(abspath $(CHANNEL)/final.v)
CHECK_TOP_FINAL ?= $(abspath $(TOP)/sardoal_ldpc_eco.v)
CHECK_TOP_SYNTH ?= $(abspath $(TOP)/synth/sardoal_ldpc.v)
CHECK_TOP_LEVEL ?= auto
ifneq ($(wildcard $(CHECK_TOP_FINAL)),)
  CHECK_TOP_NETLIST := $(CHECK_TOP_FINAL)
  CHECK_TOP_KIND := final
else ifeq ($(CHECK_TOP_LEVEL),required)
  CHECK_TOP_NETLIST := $(CHECK_TOP_FINAL)
  CHECK_TOP_KIND := final
else
  CHECK_TOP_NETLIST := $(CHECK_TOP_SYNTH)
  CHECK_TOP_KIND := synthesized
endif

# The 2133 grade's checks, here and in the other check files, read its layouts' files as they
# stand (by absolute path, which matches none of the flow's rules). A missing file stops the
# check with the target that builds it, so that no check starts a layout stage of the grade.
as_built = $(if $(GRADE),$(abspath $(1)),$(1))

ifneq ($(GRADE),)
$(abspath $(CHANNEL))/%:
	@test -e $@ || { echo "FAIL $@ is missing: build the partition first (make GRADE=$(GRADE) route gds)"; exit 1; }

$(abspath $(TOP))/%:
	@test -e $@ || { echo "FAIL $@ is missing: build the top first (make GRADE=$(GRADE) eco-top gds-top)"; exit 1; }
endif

# Planted faults of the bad inputs
SCAN_CUT_CHAIN := 2
SCAN_CUT_POSITION := 800
RESET_DROP_PORT := cfg_ack
STUCK_PARTITION := 5
STUCK_FAULT := +stuck_address=37 +stuck_bit=21 +stuck_value=0

# Source list of a run: cells, netlists, macro models, bench (one file a line)
define check_sources
	@mkdir -p $(CHECKS)
	printf '%s\n' $(CELL_MODELS) $(CELL_FLAVOURS) $(3) $(2) $(CHECK_BENCHES)/$(4).sv > $(1)
endef

.PHONY: check-scan check-scan-channel check-scan-top check-scan-bad check-reset-x check-reset-x-channel \
	check-reset-x-top check-reset-x-bad check-mbist check-mbist-channel check-mbist-top check-mbist-top-tap \
	check-mbist-bad \
	signoff-checks

$(CELL_FLAVOURS): $(CELL_MODELS) scripts/cell_flavours.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_flavours.py $@ $(CELL_MODELS)

# Scan shift: chains traced in the netlist give each length and polarity, which the
# simulation must then show.
$(CHECKS)/channel_chains.txt: $(CHANNEL_FINAL) $(NETLIST_SCRIPTS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --top ldpc_channel --out $@ $(CHANNEL_FINAL)

$(CHECKS)/top_chains.txt: $(CHECK_TOP_FINAL) $(CHANNEL_FINAL) $(NETLIST_SCRIPTS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --top sardoal_ldpc --out $@ $(CHECK_TOP_FINAL) $(CHANNEL_FINAL)

check-scan-channel: $(CHECKS)/channel_chains.txt $(CELL_FLAVOURS) $(MACRO_MODELS)
	$(call check_sources,$(CHECKS)/scan_channel.list,$(CHANNEL_FINAL),$(MACRO_MODELS),scan_shift_channel_tb)
	$(CHECK_RUN) pass $(CHECKS)/scan_channel.log 'SCAN PASS' -- \
	  $(call CHECK_SIM,$(CHECKS)/scan_channel.list,scan_shift_channel_tb,$(CHECK_BENCHES),+chains=$<)

check-scan-top: $(CHECKS)/top_chains.txt $(CELL_FLAVOURS) $(MACRO_MODELS)
	$(call check_sources,$(CHECKS)/scan_top.list,$(CHECK_TOP_FINAL) $(CHANNEL_FINAL),$(MACRO_MODELS),scan_shift_top_tb)
	$(CHECK_RUN) pass $(CHECKS)/scan_top.log 'SCAN PASS' -- \
	  $(call CHECK_SIM,$(CHECKS)/scan_top.list,scan_shift_top_tb,$(CHECK_BENCHES),+chains=$<)

ifeq ($(CHECK_TOP_KIND),final)
check-scan: check-scan-channel check-scan-top
else
check-scan: check-scan-channel
	@echo "check-scan: the top has no final netlist ($(CHECK_TOP_FINAL)), so its chains are NOT CHECKED"
endif

# Bad input: chain 2 of the partition cut before one flop; the shift must fail on that chain
$(CHECKS)/channel_scan_cut.v: $(CHANNEL_FINAL) $(NETLIST_SCRIPTS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/netlist_faults.py cut-chain --top ldpc_channel --chain $(SCAN_CUT_CHAIN) \
	  --position $(SCAN_CUT_POSITION) $(CHANNEL_FINAL) $@

check-scan-bad: $(CHECKS)/channel_scan_cut.v $(CHECKS)/channel_chains.txt $(CELL_FLAVOURS) $(MACRO_MODELS)
	$(call check_sources,$(CHECKS)/scan_bad.list,$(CHECKS)/channel_scan_cut.v,$(MACRO_MODELS),scan_shift_channel_tb)
	$(CHECK_RUN) fail $(CHECKS)/scan_bad.log 'SCAN FAIL chain $(SCAN_CUT_CHAIN):' -- \
	  $(call CHECK_SIM,$(CHECKS)/scan_bad.list,scan_shift_channel_tb,$(CHECK_BENCHES),+chains=$(CHECKS)/channel_chains.txt)

# Four-state reset
check-reset-x-channel: $(CHANNEL_FINAL) $(CELL_FLAVOURS) $(MACRO_MODELS)
	$(call check_sources,$(CHECKS)/reset_channel.list,$(CHANNEL_FINAL),$(MACRO_MODELS),reset_x_channel_tb)
	$(CHECK_RUN) pass $(CHECKS)/reset_channel.log 'RESET-X PASS' -- \
	  $(call CHECK_SIM,$(CHECKS)/reset_channel.list,reset_x_channel_tb,$(CHECK_BENCHES),)

check-reset-x-top: $(CHECK_TOP_NETLIST) $(CHANNEL_FINAL) $(CELL_FLAVOURS) $(MACRO_MODELS)
	@echo "check-reset-x: top from its $(CHECK_TOP_KIND) netlist $(CHECK_TOP_NETLIST)"
	$(call check_sources,$(CHECKS)/reset_top.list,$(CHECK_TOP_NETLIST) $(CHANNEL_FINAL),$(MACRO_MODELS),reset_x_top_tb)
	$(CHECK_RUN) pass $(CHECKS)/reset_top.log 'RESET-X PASS' -- \
	  $(call CHECK_SIM,$(CHECKS)/reset_top.list,reset_x_top_tb,$(CHECK_BENCHES),)

check-reset-x: check-reset-x-channel check-reset-x-top

# Bad input: the partition register behind cfg_ack loses its reset
$(CHECKS)/channel_reset_drop.v: $(CHANNEL_FINAL) $(NETLIST_SCRIPTS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/netlist_faults.py drop-reset --top ldpc_channel --port $(RESET_DROP_PORT) $(CHANNEL_FINAL) $@

check-reset-x-bad: $(CHECKS)/channel_reset_drop.v $(CELL_FLAVOURS) $(MACRO_MODELS)
	$(call check_sources,$(CHECKS)/reset_bad.list,$(CHECKS)/channel_reset_drop.v,$(MACRO_MODELS),reset_x_channel_tb)
	$(CHECK_RUN) fail $(CHECKS)/reset_bad.log 'RESET-X FAIL .*: $(RESET_DROP_PORT) unknown' -- \
	  $(call CHECK_SIM,$(CHECKS)/reset_bad.list,reset_x_channel_tb,$(CHECK_BENCHES),)

# MBIST
check-mbist-channel: $(CHANNEL_FINAL) $(CELL_FLAVOURS) $(MACRO_MODELS)
	$(call check_sources,$(CHECKS)/mbist_channel.list,$(CHANNEL_FINAL),$(MACRO_MODELS),mbist_channel_tb)
	$(CHECK_RUN) pass $(CHECKS)/mbist_channel.log 'MBIST PASS' -- \
	  $(call CHECK_SIM,$(CHECKS)/mbist_channel.list,mbist_channel_tb,$(CHECK_BENCHES),)

check-mbist-top: $(CHECK_TOP_NETLIST) $(CHANNEL_FINAL) $(CELL_FLAVOURS) $(MACRO_MODELS)
	@echo "check-mbist: top from its $(CHECK_TOP_KIND) netlist $(CHECK_TOP_NETLIST)"
	$(call check_sources,$(CHECKS)/mbist_top.list,$(CHECK_TOP_NETLIST) $(CHANNEL_FINAL),$(MACRO_MODELS),mbist_top_tb)
	$(CHECK_RUN) pass $(CHECKS)/mbist_top.log 'MBIST PASS' -- \
	  $(call CHECK_SIM,$(CHECKS)/mbist_top.list,mbist_top_tb,$(CHECK_BENCHES),)

check-mbist-top-tap: $(CHECK_TOP_NETLIST) $(CHANNEL_FINAL) $(CELL_FLAVOURS) $(MACRO_MODELS)
	@echo "check-mbist: top from its $(CHECK_TOP_KIND) netlist $(CHECK_TOP_NETLIST), started from the TAP"
	$(call check_sources,$(CHECKS)/mbist_top_tap.list,$(CHECK_TOP_NETLIST) $(CHANNEL_FINAL),$(MACRO_MODELS),mbist_top_tb)
	$(CHECK_RUN) pass $(CHECKS)/mbist_top_tap.log 'MBIST PASS: .* started from the TAP' -- \
	  $(call CHECK_SIM,$(CHECKS)/mbist_top_tap.list,mbist_top_tb,$(CHECK_BENCHES),+start=tap)

check-mbist: check-mbist-channel check-mbist-top check-mbist-top-tap

# Bad input: one cell of u_v2c1 stuck at 0, in the partition alone and in partition 5 of the top,
# started from AXI and from the TAP
check-mbist-bad: $(CHECK_TOP_NETLIST) $(CHANNEL_FINAL) $(CELL_FLAVOURS) $(FAULTY_MACRO_MODELS)
	$(call check_sources,$(CHECKS)/mbist_channel_bad.list,$(CHANNEL_FINAL),$(FAULTY_MACRO_MODELS),mbist_channel_tb)
	$(CHECK_RUN) fail $(CHECKS)/mbist_channel_bad.log 'MBIST FAIL: mbist_fail 1' -- \
	  $(call CHECK_SIM,$(CHECKS)/mbist_channel_bad.list,mbist_channel_tb,$(CHECK_BENCHES),\
	    +stuck_macro=u_v2c1.u_macro $(STUCK_FAULT))
	@echo "check-mbist-bad: top from its $(CHECK_TOP_KIND) netlist $(CHECK_TOP_NETLIST)"
	$(call check_sources,$(CHECKS)/mbist_top_bad.list,$(CHECK_TOP_NETLIST) $(CHANNEL_FINAL),$(FAULTY_MACRO_MODELS),mbist_top_tb)
	$(CHECK_RUN) fail $(CHECKS)/mbist_top_bad.log 'MBIST FAIL: partitions failing: $(STUCK_PARTITION)$$' -- \
	  $(call CHECK_SIM,$(CHECKS)/mbist_top_bad.list,mbist_top_tb,$(CHECK_BENCHES),\
	    +stuck_macro=u_chan$(STUCK_PARTITION).u_v2c1.u_macro $(STUCK_FAULT) +expect_fail=$(STUCK_PARTITION))
	$(CHECK_RUN) fail $(CHECKS)/mbist_top_tap_bad.log 'MBIST FAIL: partitions failing: $(STUCK_PARTITION)$$' -- \
	  $(call CHECK_SIM,$(CHECKS)/mbist_top_bad.list,mbist_top_tb,$(CHECK_BENCHES),\
	    +stuck_macro=u_chan$(STUCK_PARTITION).u_v2c1.u_macro $(STUCK_FAULT) +expect_fail=$(STUCK_PARTITION) +start=tap)

# Bad input of the benches' idle watch: the partition's RTL with the check-store read enables
# tied high (sign-off's mutant 15) and with the root gate's SE tied high, each run once
IDLE_BAD_TEST := mbist
IDLE_BAD_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ldpc_channel.json"))["files"]))')
IDLE_BAD_CELLS := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(CHECKS)/idle_bad/ram_1r1w_128x64.sv: rtl/ram_1r1w_128x64.sv
	@mkdir -p $(@D)
	sed 's/\.ren_in *(rd_en)/.ren_in   (1'"'"'b1)/' $< > $@
	! cmp -s $< $@

$(CHECKS)/idle_bad/clock_gate.sv: rtl/clock_gate.sv
	@mkdir -p $(@D)
	sed 's/\.SE *(test_en)/.SE  (1'"'"'b1)/' $< > $@
	! cmp -s $< $@

.PHONY: check-idle-bad
check-idle-bad: $(CHECKS)/idle_bad/ram_1r1w_128x64.sv $(CHECKS)/idle_bad/clock_gate.sv $(MACRO_MODELS)
	printf '%s\n' $(IDLE_BAD_CELLS) $(MACRO_MODELS) $(subst rtl/ram_1r1w_128x64.sv,$(CHECKS)/idle_bad/ram_1r1w_128x64.sv,$(IDLE_BAD_RTL)) \
	  tb/ldpc_channel_tb.sv > $(CHECKS)/idle_bad_read.list
	$(CHECK_RUN) fail $(CHECKS)/idle_bad_read.log 'u_chk0 enabled while the partition is idle: read enable 1' -- \
	  $(call CHECK_SIM,$(CHECKS)/idle_bad_read.list,ldpc_channel_tb,$(CHECK_BENCHES),+test=$(IDLE_BAD_TEST))
	printf '%s\n' $(IDLE_BAD_CELLS) $(MACRO_MODELS) $(subst rtl/clock_gate.sv,$(CHECKS)/idle_bad/clock_gate.sv,$(IDLE_BAD_RTL)) \
	  tb/ldpc_channel_tb.sv > $(CHECKS)/idle_bad_gate.list
	$(CHECK_RUN) fail $(CHECKS)/idle_bad_gate.log 'clocked while the partition is idle: root clock gate open' -- \
	  $(call CHECK_SIM,$(CHECKS)/idle_bad_gate.list,ldpc_channel_tb,$(CHECK_BENCHES),+test=$(IDLE_BAD_TEST))

# Every check and its bad input, the top's final netlist required; every step runs, so that
# one failure does not hide the next
SIGNOFF_CHECKS := check-scan check-scan-bad check-reset-x check-reset-x-bad check-mbist check-mbist-bad check-idle-bad
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

signoff-checks:
	@failed=""; for step in $(SIGNOFF_CHECKS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) CHECK_TOP_LEVEL=required $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "own simulation checks: failed:$$failed"; exit 1; fi; \
	echo "own simulation checks: all $(words $(SIGNOFF_CHECKS)) steps as expected (the project's checks, not a sign-off verdict)"

# make signoff runs them after the levels' own targets
SIGNOFF_TOP_TARGETS += signoff-checks

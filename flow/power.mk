# Own checks of targets that sign-off does not measure: SLVT share, clock-gated flip-flops,
# standard-cell power in the workload's phases and flat timing across the levels
# (included by the Makefile after flow/top/top.mk and flow/checks.mk; simulator command lines in
# tools/power.mk)

include tools/power.mk

POWER := build/power$(G)
STA_RUN := sta -no_splash -exit
EXTRACT_RUN := openroad -exit -no_init -threads 4
BAD_INPUTS := tests/cases/power_checks/make_bad_inputs.py

# Final views of each level
CHANNEL_FINAL_V := $(call as_built,$(CHANNEL)/final.v)
CHANNEL_FINAL_DEF := $(call as_built,$(CHANNEL)/final.def)
TOP_FINAL_V ?= $(call as_built,$(TOP)/sardoal_ldpc_eco.v)
TOP_FINAL_DEF ?= $(call as_built,$(TOP)/sardoal_ldpc_eco.def)
CHANNEL_COPIES := u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7

# Targets of the specification
SLVT_LIMIT_PCT := 32
GATED_MIN_PCT := 90
IDLE_MAX_PCT := 15
TWO_CHANNEL_MAX_PCT := 40

# Memories' specified power, and their sum in one partition and in eight. The 2133 grade's
# figures are scaled with the clock, and its workload runs at the grade's period, since the
# testbenches run at 1.0 ns unless told otherwise.
ifeq ($(GRADE),)
MEMORY_MW := fakeregfile_64x64=1.5 fakeregfile_128x64=1.8 fakeram7_256x32=1.0
CHANNEL_MEMORY_MW := 16.6
PARTITIONS_MEMORY_MW := 132.8
WORKLOAD := +test=workload
else
MEMORY_MW := fakeregfile_64x64=1.6 fakeregfile_128x64=1.92 fakeram7_256x32=1.067
CHANNEL_MEMORY_MW := 17.707
PARTITIONS_MEMORY_MW := 141.656
WORKLOAD := +test=workload +period_ns=0.9375
endif

# Activity must reach this share of the cells' pins, clock pins included
MIN_ANNOTATED_PCT := 95

# Liberty of each corner (every flavour), memories from the copies without power
LIBERTY_SS = $(CELL_LIBS) $(MACRO_LIBS)
LIBERTY_FF = $(subst _SS_,_FF_,$(CELL_LIBS)) $(MACRO_LIBS)

# Levels as the sta scripts read them
CHANNEL_LEVEL = NETLISTS="$(CHANNEL_FINAL_V)" TOP=ldpc_channel
TOP_LEVEL = NETLISTS="$(TOP_FINAL_V) $(CHANNEL_FINAL_V)" TOP=sardoal_ldpc

# A check passes on exit 0 with a PASS line and no FAIL line; its log is kept and its
# verdict lines are printed. Arguments: LOG COMMAND.
define own_check
	@mkdir -p $(dir $(1))
	@status=0; $(2) > $(1) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|power |window )' $(1) || true; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(1) || ! grep -q '^PASS' $(1); then \
	  echo "CHECK FAIL (exit $$status): see $(1)"; exit 1; \
	fi
endef

# A bad input must fail, with the verdict line that its fault should cause.
# Arguments: LOG COMMAND PATTERN.
define own_check_bad
	@mkdir -p $(dir $(1))
	@status=0; $(2) > $(1) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)' $(1) || true; \
	if [ $$status -eq 0 ]; then echo "CHECK FAIL: the bad input passed, see $(1)"; exit 1; fi; \
	if ! grep -qE '$(3)' $(1); then echo "CHECK FAIL: the bad input failed without '$(3)', see $(1)"; exit 1; fi; \
	echo "bad input failed as it must: $(1)"
endef

.PHONY: check-slvt check-slvt-channel check-slvt-top check-slvt-bad \
	check-gating check-gating-channel check-gating-top check-gating-bad \
	check-power check-power-channel check-power-partitions check-power-top check-power-bad \
	check-flat-timing check-flat-timing-bad signoff-power-checks

# SLVT share

SLVT_CHECK = LIBERTY="$(LIBERTY_SS)" SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(STA_RUN) scripts/check_slvt.tcl

check-slvt-channel: $(CHANNEL_FINAL_V) $(MACRO_LIBS)
	$(call own_check,$(POWER)/slvt_channel.log,$(CHANNEL_LEVEL) $(SLVT_CHECK))

check-slvt-top: $(TOP_FINAL_V) $(CHANNEL_FINAL_V) $(MACRO_LIBS)
	$(call own_check,$(POWER)/slvt_top.log,$(TOP_LEVEL) $(SLVT_CHECK))

check-slvt: check-slvt-channel check-slvt-top

# Bad inputs: every cell of the partition made SLVT, and a netlist that is not there
$(POWER)/bad/slvt.v: $(CHANNEL_FINAL_V) $(BAD_INPUTS)
	@mkdir -p $(@D)
	$(PYTHON) $(BAD_INPUTS) slvt $< $@

check-slvt-bad: $(POWER)/bad/slvt.v $(MACRO_LIBS)
	$(call own_check_bad,$(POWER)/slvt_bad.log,NETLISTS=$< TOP=ldpc_channel $(SLVT_CHECK),^FAIL slvt ldpc_channel: .*SLVT share)
	$(call own_check_bad,$(POWER)/slvt_missing.log,NETLISTS=$(POWER)/bad/missing.v TOP=ldpc_channel $(SLVT_CHECK),^FAIL slvt: .* is missing)

# Clock-gated flip-flops

GATING_CHECK = LIBERTY="$(LIBERTY_SS)" GATED_MIN_PCT=$(GATED_MIN_PCT) $(STA_RUN) scripts/check_clock_gating.tcl

check-gating-channel: $(CHANNEL_FINAL_V) $(MACRO_LIBS)
	$(call own_check,$(POWER)/gating_channel.log,$(CHANNEL_LEVEL) $(GATING_CHECK))

check-gating-top: $(TOP_FINAL_V) $(CHANNEL_FINAL_V) $(MACRO_LIBS)
	$(call own_check,$(POWER)/gating_top.log,$(TOP_LEVEL) $(GATING_CHECK))

check-gating: check-gating-channel check-gating-top

# Bad input: every clock gate of the partition replaced by a buffer
$(POWER)/bad/ungated.v: $(CHANNEL_FINAL_V) $(BAD_INPUTS)
	@mkdir -p $(@D)
	$(PYTHON) $(BAD_INPUTS) ungate $< $@

check-gating-bad: $(POWER)/bad/ungated.v $(MACRO_LIBS)
	$(call own_check_bad,$(POWER)/gating_bad.log,NETLISTS=$< TOP=ldpc_channel $(GATING_CHECK),^FAIL gating ldpc_channel: 0 of)

# Parasitics of the final layouts

PLATFORM := $(FLOW_HOME)/platforms/asap7
RC_RULES := $(PLATFORM)/rcx_patterns.rules
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHANNEL_LEFS := $(CELL_LEFS) $(MACROS:%=$(PLATFORM)/lef/%.lef)
TOP_LEFS = $(CELL_LEFS) $(call as_built,$(ABSTRACT)/ldpc_channel.lef)

$(POWER)/channel/ldpc_channel.spef: $(CHANNEL_FINAL_DEF) scripts/extract_parasitics.tcl
	@mkdir -p $(@D)
	LEFS="$(CHANNEL_LEFS)" LAYOUT_DEF=$< RC_RULES=$(RC_RULES) SPEF_OUT=$@ \
	  $(EXTRACT_RUN) scripts/extract_parasitics.tcl > $(POWER)/channel/extract.log 2>&1 || \
	  { tail -5 $(POWER)/channel/extract.log; exit 1; }

$(POWER)/top/sardoal_ldpc.spef: $(TOP_FINAL_DEF) scripts/extract_parasitics.tcl
	@mkdir -p $(@D)
	LEFS="$(TOP_LEFS)" LAYOUT_DEF=$< RC_RULES=$(RC_RULES) SPEF_OUT=$@ \
	  $(EXTRACT_RUN) scripts/extract_parasitics.tcl > $(POWER)/top/extract.log 2>&1 || \
	  { tail -5 $(POWER)/top/extract.log; exit 1; }

CHANNEL_SPEF := $(POWER)/channel/ldpc_channel.spef
TOP_SPEF := $(POWER)/top/sardoal_ldpc.spef
COPY_SPEFS := $(foreach copy,$(CHANNEL_COPIES),$(copy)=$(CHANNEL_SPEF))

# Workload power
#
# Each level runs its testbench's workload on its final netlists in a harness that the
# simulator builds around the testbench. A first whole run must pass, and its FIGURE lines
# give the windows; one more run for each window, ended at the window's end, writes that
# window's activity. Levels:
#   channel     the partition testbench on the partition's final netlist (full, idle)
#   partitions  the top testbench with the top as RTL and each partition as its final
#               netlist: the partitions' standard cells alone, until the top is routed
#   top         the top testbench on the top's and the partitions' final netlists

POWER_CELL_MODELS := $(addprefix $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
POWER_CELL_FLAVOURS := $(POWER)/cell_flavours.v
POWER_MACRO_MODELS := $(MACROS:%=rtl/macros/%.sv)
POWER_TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/sardoal_ldpc.json"))["files"]))')
POWER_SIM_COMMON = $(POWER_CELL_MODELS) $(POWER_CELL_FLAVOURS) $(POWER_MACRO_MODELS)

channel_SOURCES = $(POWER_SIM_COMMON) $(CHANNEL_FINAL_V) tb/ldpc_channel_tb.sv tests/signoff/power_harness_channel.sv
channel_HARNESS := power_harness_channel
channel_WINDOWS := full idle
channel_LIMITS := idle=$(IDLE_MAX_PCT)
channel_MEMORY_MW := $(CHANNEL_MEMORY_MW)
channel_POWER = $(CHANNEL_LEVEL) SDC=$(CHANNEL_SDC_FUNC) SPEFS="$(CHANNEL_SPEF)"

partitions_SOURCES = $(POWER_SIM_COMMON) $(CHANNEL_FINAL_V) $(filter-out rtl/ldpc_channel.sv,$(POWER_TOP_RTL)) \
	tb/sardoal_ldpc_tb.sv tests/signoff/power_harness_top.sv
partitions_HARNESS := power_harness_top
partitions_WINDOWS := full idle two
partitions_LIMITS := idle=$(IDLE_MAX_PCT) two=$(TWO_CHANNEL_MAX_PCT)
partitions_MEMORY_MW := $(PARTITIONS_MEMORY_MW)
partitions_POWER = $(CHANNEL_LEVEL) SDC=$(CHANNEL_SDC_FUNC) SPEFS="$(CHANNEL_SPEF)" \
	ACTIVITY_COPIES="$(CHANNEL_COPIES)"

top_SOURCES = $(POWER_SIM_COMMON) $(TOP_FINAL_V) $(CHANNEL_FINAL_V) tb/sardoal_ldpc_tb.sv tests/signoff/power_harness_top.sv
top_HARNESS := power_harness_top
top_WINDOWS := full idle two
top_LIMITS := idle=$(IDLE_MAX_PCT) two=$(TWO_CHANNEL_MAX_PCT)
top_MEMORY_MW := $(partitions_MEMORY_MW)
top_POWER = $(TOP_LEVEL) SDC=$(TOP_SDC) SPEFS="$(TOP_SPEF) $(COPY_SPEFS)" \
	PARTITIONS="$(CHANNEL_COPIES)"

$(POWER_CELL_FLAVOURS): $(POWER_CELL_MODELS) scripts/cell_flavours.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_flavours.py $@ $(POWER_CELL_MODELS)

$(POWER)/channel/sources.f: $(channel_SOURCES)
$(POWER)/partitions/sources.f: $(partitions_SOURCES)
$(POWER)/top/sources.f: $(top_SOURCES)
# Rewritten whenever a source is newer, so that a new netlist reruns the workload
$(POWER)/%/sources.f:
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

# Whole workload: it must pass, and its FIGURE lines give the windows
$(POWER)/%/windows.txt: $(POWER)/%/sources.f scripts/workload_windows.py tools/power.mk
	@status=0; $(call POWER_SIM,$<,$($*_HARNESS),$(WORKLOAD)) > $(@D)/workload.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -5 $(@D)/workload.log; echo "FAIL workload run of $* (exit $$status)"; exit 1; fi
	$(PYTHON) scripts/workload_windows.py $(@D)/workload.log $@ $($*_WINDOWS)

# One window's activity (stem LEVEL/WINDOW)
$(foreach level,channel partitions top,$(foreach window,$($(level)_WINDOWS),\
	$(eval $(POWER)/$(level)/$(window).saif: $(POWER)/$(level)/windows.txt)))

$(POWER)/%.saif:
	@read start end < <($(PYTHON) scripts/workload_windows.py --get $< $(*F)); \
	log=$(POWER)/$*.log; rm -f $@; status=0; \
	$(call POWER_SIM,$(@D)/sources.f,$($(*D)_HARNESS),$(WORKLOAD) +stop_ns=$$end \
	  $(call POWER_SIM_ACTIVITY,$@.tmp,$($(*D)_HARNESS).bench.dut,$${start}000)) > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^HARNESS STOP at $$end ns" $$log || grep -qE '^(ERROR|BENCH FAIL)' $$log \
	    || [ ! -s $@.tmp ]; then \
	  tail -5 $$log; echo "FAIL activity run of $* from $$start to $$end ns (exit $$status)"; exit 1; \
	fi; \
	mv $@.tmp $@

# One window's power (stem LEVEL/WINDOW)
$(foreach level,channel partitions,$(foreach window,$($(level)_WINDOWS),\
	$(eval $(POWER)/$(level)/$(window).power: $(POWER)/$(level)/$(window).saif $(CHANNEL_FINAL_V) $(CHANNEL_SPEF) \
	  $(MACRO_LIBS))))
$(foreach window,$(top_WINDOWS),\
	$(eval $(POWER)/top/$(window).power: $(POWER)/top/$(window).saif $(TOP_FINAL_V) $(CHANNEL_FINAL_V) $(TOP_SPEF) \
	  $(CHANNEL_SPEF) $(MACRO_LIBS)))

$(POWER)/%.power: scripts/power_windows.tcl scripts/saif_activity.tcl scripts/levels.tcl
	@status=0; LIBERTY="$(LIBERTY_SS)" $($(*D)_POWER) ACTIVITY="$(*F)=$(POWER)/$*.saif" \
	  ACTIVITY_SCOPE=$($(*D)_HARNESS)/bench/dut MACRO_MW="$(MEMORY_MW)" MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT) \
	  POWER_REPORT=$@.tmp $(STA_RUN) scripts/power_windows.tcl > $(POWER)/$*.power.log 2>&1 || status=$$?; \
	grep -E '^(power|FAIL)' $(POWER)/$*.power.log || true; \
	if [ $$status -ne 0 ] || [ ! -s $@.tmp ]; then echo "FAIL power of $* (exit $$status)"; exit 1; fi; \
	mv $@.tmp $@

# Activity runs one after the other (each takes four threads), then the windows' power
# three at a time. A top window takes about 7 GB, so POWER_WINDOW_JOBS=1 keeps two grades'
# checks side by side within the machine's memory.
POWER_WINDOW_JOBS ?= 3
SUBMAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory
POWER_RATIOS = $(PYTHON) scripts/power_ratios.py --memories-mw $($(1)_MEMORY_MW) \
	$($(1)_WINDOWS:%=$(POWER)/$(1)/%.power) full $($(1)_LIMITS)

define power_check
	$(SUBMAKE) $($(1)_WINDOWS:%=$(POWER)/$(1)/%.saif)
	$(SUBMAKE) -j $(POWER_WINDOW_JOBS) $($(1)_WINDOWS:%=$(POWER)/$(1)/%.power)
	$(call own_check,$(POWER)/$(1)/power.log,$(call POWER_RATIOS,$(1)))
endef

check-power-channel:
	$(call power_check,channel)

check-power-partitions:
	$(call power_check,partitions)

check-power-top:
	$(call power_check,top)

check-power: check-power-channel check-power-top

# Bad inputs: the full-load activity given as the idle window's, and an activity file cut
# in half
$(POWER)/bad/truncated.saif: $(POWER)/channel/idle.saif $(BAD_INPUTS)
	@mkdir -p $(@D)
	$(PYTHON) $(BAD_INPUTS) truncate $< $@

$(POWER)/bad/busy_idle.power: $(POWER)/channel/full.saif $(CHANNEL_SPEF) $(MACRO_LIBS)
	@mkdir -p $(@D)
	LIBERTY="$(LIBERTY_SS)" $(channel_POWER) ACTIVITY="idle=$<" ACTIVITY_SCOPE=$(channel_HARNESS)/bench/dut \
	  MACRO_MW="$(MEMORY_MW)" MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT) POWER_REPORT=$@ \
	  $(STA_RUN) scripts/power_windows.tcl > $@.log 2>&1

check-power-bad: $(POWER)/bad/truncated.saif $(POWER)/bad/busy_idle.power $(POWER)/channel/full.power
	$(call own_check_bad,$(POWER)/power_bad_ratio.log,$(PYTHON) scripts/power_ratios.py \
	  $(POWER)/channel/full.power $(POWER)/bad/busy_idle.power full $(channel_LIMITS),^FAIL power idle/full)
	$(call own_check_bad,$(POWER)/power_bad_truncated.log,LIBERTY="$(LIBERTY_SS)" $(channel_POWER) \
	  ACTIVITY="idle=$<" ACTIVITY_SCOPE=$(channel_HARNESS)/bench/dut MACRO_MW="$(MEMORY_MW)" \
	  MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT) POWER_REPORT=$(POWER)/bad/truncated.power \
	  $(STA_RUN) scripts/power_windows.tcl,^FAIL power: .*truncated)

# Power report: the figures tables of doc/power.rst, from the windows' power files and the
# sign-off command's power checks on the same layouts

POWER_REPORT_OUT := doc/power_figures$(G).inc
ifeq ($(GRADE),)
SIGNOFF_POWER_REPORTS ?= build/signoff/ch_fullload/report.json build/signoff/top_fullload/report.json \
	build/signoff/sardoal_ldpc/report.json
else
SIGNOFF_POWER_REPORTS ?= build/signoff/ldpc_channel$(G)/report.json build/signoff/sardoal_ldpc$(G)/report.json
endif
POWER_REPORT_RUN = $(PYTHON) scripts/power_report.py $(1) $(POWER) $(CHANNEL_FINAL_DEF) $(TOP_FINAL_DEF) $(2)

.PHONY: power-report power-report-bad

power-report:
	$(call own_check,$(POWER)/power_report.log,$(call POWER_REPORT_RUN,$(POWER_REPORT_OUT),$(SIGNOFF_POWER_REPORTS)))

# Bad inputs: the top's full-load figures cut short, and a sign-off report that is not there.
# They are copied from the power files as they stand, without a rule that could rerun them.
power-report-bad:
	@rm -rf $(POWER)/bad/report $(POWER)/bad/report.inc
	@mkdir -p $(POWER)/bad/report/channel $(POWER)/bad/report/top
	cp $(POWER)/channel/windows.txt $(POWER)/channel/full.power $(POWER)/channel/idle.power $(POWER)/bad/report/channel/
	cp $(POWER)/top/windows.txt $(POWER)/top/idle.power $(POWER)/top/two.power $(POWER)/bad/report/top/
	head -c 90 $(POWER)/top/full.power > $(POWER)/bad/report/top/full.power
	$(call own_check_bad,$(POWER)/power_report_bad_truncated.log,$(PYTHON) scripts/power_report.py \
	  $(POWER)/bad/report.inc $(POWER)/bad/report $(CHANNEL_FINAL_DEF) $(TOP_FINAL_DEF) $(SIGNOFF_POWER_REPORTS),^FAIL power report: .*full.power: (cannot parse|fields))
	$(call own_check_bad,$(POWER)/power_report_bad_missing.log,$(call POWER_REPORT_RUN,$(POWER)/bad/report.inc,\
	  $(SIGNOFF_POWER_REPORTS) build/signoff/missing/report.json),^FAIL power report: cannot read build/signoff/missing/report.json)
	@test ! -e $(POWER)/bad/report.inc || { echo "CHECK FAIL: a failed report left $(POWER)/bad/report.inc"; exit 1; }

# Flat timing across the levels
#
# The top's final netlist with every partition copy's, their parasitics (each copy's under
# its instance path), the top's constraints of each mode (func, shift and capture) and the
# partitions' exceptions at their ports: setup and hold at SS, hold at FF. Each corner and
# mode is a session of its own, two at a time.

FLAT_SDC_func := $(TOP_SDC)
FLAT_SDC_shift := $(TOP_SHIFT_SDC)
FLAT_SDC_capture := constraints/sardoal_ldpc$(G)_capture.sdc
FLAT_EXCEPTIONS := constraints/sardoal_ldpc_flat.sdc
FLAT_CHECKS_SS := setup hold
FLAT_CHECKS_FF := hold
FLAT_RUNS := SS-func SS-shift SS-capture FF-func FF-shift FF-capture
FLAT_INPUTS = $(TOP_FINAL_V) $(CHANNEL_FINAL_V) $(TOP_SPEF) $(CHANNEL_SPEF) $(MACRO_LIBS) $(FLAT_SDC_func) $(FLAT_SDC_shift) \
	$(FLAT_SDC_capture) $(FLAT_EXCEPTIONS)

# Arguments: CORNER MODE LOG [EXTRA_SDC]
FLAT_RUN = LIBERTY="$(LIBERTY_$(1))" $(TOP_LEVEL) SPEFS="$(TOP_SPEF) $(COPY_SPEFS)" SDC=$(FLAT_SDC_$(2)) \
	$(if $(4),EXTRA_SDC=$(4)) SIGNOFF_MODE=$(2) FLAT_CORNER=$(1) FLAT_CHECKS="$(FLAT_CHECKS_$(1))" \
	FLAT_REPORT=$(basename $(3)).rpt $(STA_RUN) scripts/flat_timing.tcl

$(FLAT_RUNS:%=$(POWER)/flat/%.pass): $(POWER)/flat/%.pass: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/levels.tcl
	@rm -f $@ $(POWER)/flat/$*.rpt
	$(call own_check,$(POWER)/flat/$*.log,$(call FLAT_RUN,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(POWER)/flat/$*.log,$(FLAT_EXCEPTIONS)))
	@touch $@

check-flat-timing: $(FLAT_INPUTS)
	@$(SUBMAKE) -k -j 2 $(FLAT_RUNS:%=$(POWER)/flat/%.pass) || \
	  { echo "FAIL flat timing: see $(POWER)/flat/*.log"; exit 1; }

# Bad inputs, on the partition alone so that they run before the top is routed: its
# functional setup with 900 ps more uncertainty, and parasitics that are not there
FLAT_BAD_SDC := tests/cases/power_checks/flat_timing_tight.sdc
FLAT_CHANNEL_RUN = LIBERTY="$(LIBERTY_SS)" $(CHANNEL_LEVEL) SPEFS="$(1)" SDC=$(CHANNEL_SDC_FUNC) \
	EXTRA_SDC=$(FLAT_BAD_SDC) SIGNOFF_MODE=func FLAT_CORNER=SS FLAT_CHECKS=setup FLAT_REPORT=$(2) \
	$(STA_RUN) scripts/flat_timing.tcl

check-flat-timing-bad: $(CHANNEL_FINAL_V) $(CHANNEL_SPEF) $(MACRO_LIBS) $(FLAT_BAD_SDC)
	@rm -f $(POWER)/flat/bad_*.rpt
	$(call own_check_bad,$(POWER)/flat/bad_tight.log,$(call FLAT_CHANNEL_RUN,$(CHANNEL_SPEF),$(POWER)/flat/bad_tight.rpt),^FAIL flat setup SS func: worst slack -)
	$(call own_check_bad,$(POWER)/flat/bad_missing.log,$(call FLAT_CHANNEL_RUN,$(POWER)/bad/missing.spef,$(POWER)/flat/bad_missing.rpt),^FAIL flat_timing: .* is missing)

# Every check and its bad input; every step runs, so that one failure does not hide the next
SIGNOFF_POWER_CHECKS := check-slvt check-slvt-bad check-gating check-gating-bad check-power check-power-bad \
	check-flat-timing check-flat-timing-bad

signoff-power-checks:
	@failed=""; for step in $(SIGNOFF_POWER_CHECKS); do \
	  echo "== $$step"; $(SUBMAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "own power and timing checks: failed:$$failed"; exit 1; fi; \
	echo "own power and timing checks: all $(words $(SIGNOFF_POWER_CHECKS)) steps as expected (the project's checks, not a sign-off verdict)"

SIGNOFF_TOP_TARGETS += signoff-power-checks

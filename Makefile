# Sardoal-LDPC build: synthesis, layout stages, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PYTHON ?= python3

include tools/tools.mk

# Speed grade: empty for the 2,000 MT/s grade (core clock 1.0 GHz), 2133 for the 2,133 MT/s
# grade (1,066.7 MHz). Each grade has its own constraints, sign-off configurations and build
# folders (build/channel and build/top, or build/channel_2133 and build/top_2133), so the
# targets below build the grade that GRADE selects and leave the other one as it is.
GRADE ?=
ifneq ($(filter-out 2133,$(GRADE)),)
$(error GRADE must be empty (2,000 MT/s) or 2133)
endif
G := $(if $(GRADE),_$(GRADE))
export SARDOAL_GRADE := $(GRADE)

CHANNEL := build/channel$(G)
CHANNEL_CONFIG := signoff/ldpc_channel$(G).toml
CHANNEL_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ldpc_channel.json"))["files"]))')
MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32
MACRO_LIBS := $(MACROS:%=$(CHANNEL)/lib/%.lib)
CHANNEL_FLOW := flow/channel/settings.tcl
CHANNEL_SDC_FUNC := constraints/ldpc_channel$(G).sdc
CHANNEL_SDC := $(CHANNEL_SDC_FUNC) constraints/ldpc_channel$(G)_shift.sdc

# Slow-corner Liberty of every flavour, as the layout stages read them
CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# A stage reruns only when the content of its inputs changes: each stamp holds their
# hashes and is rewritten only when these differ, since CI starts from an empty build/.
# Stamps also run under make -n, so that a dry run lists only the stages whose inputs changed.
define stamp
	+@mkdir -p $(@D)
	+@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: timing-classes FORCE help synth floorplan scan place cts route gds picture equivalence early check-floorplan \
	check-floorplan-bad picture-routed ci ci-signoff-channel ci-signoff-top ci-signoff-grade ci-grade-flow ci-flow signoff signoff-channel model-check channel clean-channel tool-versions

help:
	@echo "targets: synth floorplan scan place cts route gds picture equivalence early check-floorplan"
	@echo "         check-floorplan-bad ci signoff clean-channel tool-versions"

tool-versions:
	@$(TOOL_VERSIONS)

# Memories' Liberty without the kit's placeholder power
$(CHANNEL)/lib/%.lib: $(PLATFORM_LIB)/%.lib flow/channel/macro_liberty.tcl
	tclsh flow/channel/macro_liberty.tcl $< $@

# Synthesis
$(CHANNEL)/synth.stamp: $(CHANNEL_RTL) $(CHANNEL_SDC) $(MACRO_LIBS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(CHANNEL)/synth.v: $(CHANNEL)/synth.stamp
	$(call SYNTH_RUN,$(CHANNEL),$(CHANNEL_SDC_FUNC),$(CHANNEL_RTL)) 2>&1 | tee $(CHANNEL)/synth.log

synth: $(CHANNEL)/synth.v

# Floorplan, scan and placement. A faster grade takes its outline and pins from the floorplan
# of the 2,000 MT/s grade, which is built first.
RELEASED_FLOORPLAN := $(if $(GRADE),build/channel/floorplan.def build/channel/floorplan.rpt)
RELEASED_PINS := $(if $(GRADE),flow/common/released_pins.tcl)

$(CHANNEL)/floorplan.stamp: $(CHANNEL)/synth.v flow/channel/floorplan.tcl $(CHANNEL_FLOW) $(CHANNEL_SDC) $(RELEASED_FLOORPLAN) $(RELEASED_PINS) FORCE
	$(stamp)

ifneq ($(GRADE),)
$(RELEASED_FLOORPLAN) &: FORCE
	$(MAKE) --no-print-directory GRADE= floorplan
endif

$(CHANNEL)/floorplan.odb: $(CHANNEL)/floorplan.stamp
	$(call PNR_RUN,flow/channel/floorplan.tcl,$(CHANNEL)/floorplan.log)

$(CHANNEL)/scan.stamp: $(CHANNEL)/floorplan.odb flow/channel/scan.tcl $(CHANNEL_FLOW) FORCE
	$(stamp)

$(CHANNEL)/scan.odb: $(CHANNEL)/scan.stamp
	$(call PNR_RUN,flow/channel/scan.tcl,$(CHANNEL)/scan.log)

$(CHANNEL)/place.stamp: $(CHANNEL)/scan.odb flow/channel/place.tcl flow/common/spares.tcl $(CHANNEL_FLOW) FORCE
	$(stamp)

$(CHANNEL)/place.def $(CHANNEL)/place.v &: $(CHANNEL)/place.stamp
	$(call PNR_RUN,flow/channel/place.tcl,$(CHANNEL)/place.log)

# Clock tree and routing (outside CI)
$(CHANNEL)/cts.stamp: $(CHANNEL)/place.def flow/channel/cts.tcl $(CHANNEL_FLOW) FORCE
	$(stamp)

$(CHANNEL)/cts.odb: $(CHANNEL)/cts.stamp
	$(call PNR_RUN,flow/channel/cts.tcl,$(CHANNEL)/cts.log)

$(CHANNEL)/route.stamp: $(CHANNEL)/cts.odb flow/channel/route.tcl $(wildcard tools/route_repair.tcl) $(CHANNEL_FLOW) FORCE
	$(stamp)

$(CHANNEL)/final.def $(CHANNEL)/final.v &: $(CHANNEL)/route.stamp
	$(call PNR_RUN,flow/channel/route.tcl,$(CHANNEL)/route.log)

# One GDS of the routed partition, merged by KLayout with the cells' layouts and the
# memories' drawn abstracts
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
PLATFORM := $(FLOW_HOME)/platforms/asap7
$(CHANNEL)/gds.stamp: $(CHANNEL)/final.def flow/channel/stream.py FORCE
	$(stamp)

$(CHANNEL)/final.gds: $(CHANNEL)/gds.stamp
	$(KLAYOUT_PYTHON) flow/channel/stream.py $(PLATFORM)/KLayout/asap7.lyt $(CHANNEL)/final.def $@ \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --gds $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --macro-lef $(MACROS:%=$(PLATFORM)/lef/%.lef) --macro-dir $(CHANNEL)/lib

floorplan: $(CHANNEL)/floorplan.odb
scan: $(CHANNEL)/scan.odb
place: $(CHANNEL)/place.def
cts: $(CHANNEL)/cts.odb
route: $(CHANNEL)/final.def
gds: $(CHANNEL)/final.gds

# Picture of the placed partition, kept small for the repository
runs/ldpc_channel$(G)_placed.png: $(CHANNEL)/place.def flow/channel/picture.tcl
	PICTURE_DEF=$< PICTURE_KIND=placed PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/channel/picture.tcl 2>&1 | tee $(CHANNEL)/picture.log

runs/ldpc_channel$(G)_routed.png: $(CHANNEL)/final.def flow/channel/picture.tcl
	PICTURE_DEF=$< PICTURE_KIND=routed PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/channel/picture.tcl 2>&1 | tee $(CHANNEL)/picture_routed.log

picture: runs/ldpc_channel$(G)_placed.png

picture-routed: runs/ldpc_channel$(G)_routed.png

# Worst path of each path class in the placed and the routed partition, setup at SS and hold
# at FF, for the run records
CLASS_CORNERS := SS
CHANNEL_CLASS_REPORTS := $(foreach stage,place route,$(CLASS_CORNERS:%=$(CHANNEL)/classes_$(stage)_%.rpt))

$(CHANNEL)/classes_place_%.rpt: $(CHANNEL)/place.def scripts/timing_classes.tcl $(CHANNEL_SDC_FUNC)
	CLASS_LEVEL=channel CLASS_DB=$(CHANNEL)/place.odb CLASS_ROUTED=0 CLASS_CORNER=$* CLASS_SDC=$(CHANNEL_SDC_FUNC) \
	  CLASS_MACRO_LIBS=$(CHANNEL)/lib CLASS_OUT=$@ $(call PNR_RUN,scripts/timing_classes.tcl,$(@:.rpt=.log))

$(CHANNEL)/classes_route_%.rpt: $(CHANNEL)/final.def scripts/timing_classes.tcl $(CHANNEL_SDC_FUNC)
	CLASS_LEVEL=channel CLASS_DB=$(CHANNEL)/final.odb CLASS_ROUTED=1 CLASS_CORNER=$* CLASS_SDC=$(CHANNEL_SDC_FUNC) \
	  CLASS_MACRO_LIBS=$(CHANNEL)/lib CLASS_OUT=$@ $(call PNR_RUN,scripts/timing_classes.tcl,$(@:.rpt=.log))

timing-classes: $(CHANNEL_CLASS_REPORTS)

# Equivalence of the placed netlist with the RTL (scan_out removed, scan_en held low)
$(CHANNEL)/equivalence/pass: $(CHANNEL)/place.v $(CHANNEL)/synth.v $(CHANNEL_RTL) $(EQUIV_JOB_SCRIPT)
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call EQUIV_REFERENCE,ldpc_channel,$(CELL_LIBS) $(MACRO_LIBS),$(@D)/in/ref.v,$(CHANNEL_RTL))
	$(call EQUIV_PREPARE,$(@D),$(CHANNEL)/place.v,$(CHANNEL)/stages $(CELL_LIBS) $(MACRO_LIBS))
	$(call EQUIV_RUN,$(@D))
	touch $@

equivalence: $(CHANNEL)/equivalence/pass

# Sign-off's constraint and tap checks on the placed partition
early: $(CHANNEL)/place.def
	signoff run $(CHANNEL_CONFIG) --early $(CHANNEL)/place.def

# Floorplan and scan targets held against the placed partition
check-floorplan: $(CHANNEL)/place.def
	CHECK_DEF=$(CHANNEL)/place.def openroad -exit -no_init scripts/check_floorplan.tcl

# The same check on a floorplan that breaks every rule: it must fail
check-floorplan-bad:
	@if CHECK_DEF=tests/cases/floorplan_bad/ldpc_channel.def openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(CHANNEL)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep FAIL $(CHANNEL)/check_floorplan_bad.log; echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

# Continuous integration: sign-off's source checks of both levels run beside the
# partition's flow. Every step runs, so that one failure does not hide the next, and
# any failure fails CI.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_TOP_TARGETS ?=
CI_FLOW_STEPS = place equivalence early check-floorplan check-floorplan-bad check-idle-bad check-spares check-spares-bad \
	check-spare-rule-bad-floorplan ci-mbist-order $(CI_TOP_TARGETS) ci-grade-flow

# Speed grade 2133 in CI: its configurations' lock and design checks, and its partition placed
# and checked by sign-off's early run and the spare check. The grade shares the RTL and the
# benches, so bench, coverage and mutants run once, on the 2,000 MT/s configurations.
SIGNOFF_CI_GRADE_CHECKS ?= lock,design

model-check:
	$(PYTHON) model/ldpc_code.py --check
	if ls model/test_*.py >/dev/null 2>&1; then $(PYTHON) -m unittest discover -s model -p 'test_*.py'; fi

ci-signoff-channel:
	signoff run $(CHANNEL_CONFIG) --only $(SIGNOFF_CI_CHECKS) > $(CHANNEL)/ci_signoff_channel.log 2>&1 \
	  || { cat $(CHANNEL)/ci_signoff_channel.log; exit 1; }; cat $(CHANNEL)/ci_signoff_channel.log

ci-signoff-top:
	signoff run $(TOP_CONFIG) --only $(SIGNOFF_CI_CHECKS) > $(CHANNEL)/ci_signoff_top.log 2>&1 \
	  || { cat $(CHANNEL)/ci_signoff_top.log; exit 1; }; cat $(CHANNEL)/ci_signoff_top.log

ci-signoff-grade:
	signoff run signoff/ldpc_channel_2133.toml --only $(SIGNOFF_CI_GRADE_CHECKS) --out build/signoff/ci_ldpc_channel_2133 \
	  > $(CHANNEL)/ci_signoff_grade.log 2>&1 || { cat $(CHANNEL)/ci_signoff_grade.log; exit 1; }
	signoff run signoff/sardoal_ldpc_2133.toml --only $(SIGNOFF_CI_GRADE_CHECKS) --out build/signoff/ci_sardoal_ldpc_2133 \
	  >> $(CHANNEL)/ci_signoff_grade.log 2>&1 || { cat $(CHANNEL)/ci_signoff_grade.log; exit 1; }
	cat $(CHANNEL)/ci_signoff_grade.log

ci-grade-flow:
	$(MAKE) --no-print-directory GRADE=2133 place early check-spares

ci-flow:
	@failed=""; for step in $(CI_FLOW_STEPS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FLOW FAIL:$$failed"; exit 1; fi

ci:
	@mkdir -p $(CHANNEL)
	@if $(MAKE) --no-print-directory -k -j3 model-check ci-signoff-channel ci-signoff-top ci-signoff-grade ci-flow; then \
	  echo "CI PASS"; else echo "CI FAIL"; exit 1; fi

# Full sign-off of every level, from a clean build. The top adds its level and the
# project's own checks to SIGNOFF_TOP_TARGETS; every step runs, and any failure fails.
SIGNOFF_TOP_TARGETS ?=
SIGNOFF_STEPS = signoff-channel $(SIGNOFF_TOP_TARGETS)

# Each level's sign-off output is kept, so that make signoff can end with the verdict line
# exactly as the command printed it
# SIGNOFF_JOBS caps the cores of each sign-off run, where two grades share the machine, and
# SIGNOFF_FLAGS adds the command's own flags, such as --release for the release bars
SIGNOFF_JOBS ?=
SIGNOFF_FLAGS ?=
SIGNOFF_RUN_FLAGS = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS)

signoff-channel: $(CHANNEL)/final.gds
	signoff run $(CHANNEL_CONFIG) $(SIGNOFF_RUN_FLAGS) | tee $(CHANNEL)/signoff_run.log

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "== verdicts of the sign-off command"; \
	for log in $(CHANNEL)/signoff_run.log $(TOP)/signoff_run.log; do \
	  verdict=$$(grep -E '^SIGNOFF ' $$log 2>/dev/null | tail -n 1 || true); \
	  echo "$$log: $${verdict:-no verdict line: the run did not finish}"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: steps that failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step ran to its end; only a SIGNOFF PASS line above is sign-off"

channel: place picture

clean-channel:
	rm -rf $(CHANNEL)

FORCE:

-include flow/top/top.mk
-include flow/checks.mk
-include flow/power.mk
-include flow/formal.mk
-include flow/views.mk
-include flow/drc.mk
-include flow/dropin.mk
-include flow/spares.mk
-include flow/eco.mk
-include flow/exceptions.mk
-include flow/mbist_order.mk
# The read-only write ECO of release 1.4 (flow/ro_write.mk, flow/ro_write_netlist.mk,
# flow/eco_top.mk and eco/ro_write/) edits the routed tops of release 1.3, which this layout
# replaces, so it is outside the build and continuous integration; the README names the
# commit at which it runs.

# Leakage by threshold voltage of each level's final netlist at SS, for the power report
LEAKAGE_REPORT := build/power$(G)/leakage_by_vt.txt

$(LEAKAGE_REPORT): $(TOP_FINAL_V) $(CHANNEL_FINAL_V) $(MACRO_LIBS) scripts/leakage_by_vt.tcl scripts/levels.tcl
	@mkdir -p $(@D)
	LIBERTY="$(LIBERTY_SS)" $(TOP_LEVEL) LEAKAGE_OUT=$@ $(STA_RUN) scripts/leakage_by_vt.tcl > $(@:.txt=.log) 2>&1 \
	  || { cat $(@:.txt=.log); exit 1; }
	cat $@

leakage-by-vt: $(LEAKAGE_REPORT)
.PHONY: leakage-by-vt

SIGNOFF_TOP_TARGETS += leakage-by-vt
SIGNOFF_TOP_TARGETS += check-dropin check-dropin-bad

# Both grades from one command. The floorplans of the 2,000 MT/s grade come first, since the
# faster grade keeps their outline and pins; the two grades' sign-offs then run side by side,
# each in its own build folders, and each grade's log ends with its verdict lines.
signoff-all:
	$(MAKE) --no-print-directory GRADE= floorplan
	$(MAKE) --no-print-directory GRADE= CHANNEL_ABSTRACT_DEF=build/channel/final.def floorplan-top
	@failed=""; \
	$(MAKE) --no-print-directory GRADE= SIGNOFF_JOBS=7 POWER_WINDOW_JOBS=1 signoff > build/signoff_2000.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory GRADE=2133 SIGNOFF_JOBS=7 POWER_WINDOW_JOBS=1 signoff > build/signoff_2133.log 2>&1 & second=$$!; \
	wait $$first || failed="$$failed 2000"; wait $$second || failed="$$failed 2133"; \
	for grade in 2000 2133; do echo "== grade $$grade (build/signoff_$$grade.log)"; \
	  sed -n '/^== verdicts of the sign-off command/,$$p' build/signoff_$$grade.log; done; \
	if [ -n "$$failed" ]; then echo "make signoff-all: grades whose make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff-all: both grades ran every step to its end; only SIGNOFF PASS lines above are sign-off"
.PHONY: signoff-all

# Top level sardoal_ldpc: synthesis, partition abstract, floorplan, placement and checks
# (included by the Makefile; tool command lines come from tools/)

include tools/top.mk

TOP := build/top$(G)
TOP_CONFIG := signoff/sardoal_ldpc$(G).toml
TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/sardoal_ldpc.json"))["files"]))')
TOP_SDC := constraints/sardoal_ldpc$(G).sdc
TOP_SHIFT_SDC := constraints/sardoal_ldpc$(G)_shift.sdc
TOP_SDCS := $(TOP_SDC) $(TOP_SHIFT_SDC)
TOP_NETLIST := $(TOP)/synth/sardoal_ldpc.v
TOP_FLOW := flow/top/setup.tcl flow/top/settings.tcl
ABSTRACT := $(TOP)/abstract
# The partition database that the abstract is written from: the routed one once the partition
# has been routed, else the placed one (as in continuous integration, which routes nothing)
CHANNEL_ABSTRACT_DEF ?= $(if $(wildcard $(CHANNEL)/final.def),$(CHANNEL)/final.def,$(CHANNEL)/place.def)
ABSTRACT_CORNERS := SS TT FF
CHANNEL_VIEWS := $(ABSTRACT_CORNERS:%=$(ABSTRACT)/ldpc_channel_%.lib)
# The clock latency of the partition's registers at each corner, which the clock tree stage
# counts into the whole design's flat reference
CHANNEL_CLOCKS := $(ABSTRACT_CORNERS:%=$(ABSTRACT)/ldpc_channel_%_clock.txt)

# A stage reruns only when the content of its inputs changes, as in the partition's flow. The
# top's stamps also run under make -n, so that a dry run lists only the stages whose inputs
# changed. Such a dry run records the new content as a real run would, and the stage then
# reruns at the next make even if the change is taken back.
define top_stamp
	+@mkdir -p $(@D)
	+@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Arguments: stamp, the stage's output, its inputs. adopt-top-stamps writes a stamp that is not
# there yet from the inputs as they stand, dated like the stage's output, so that a build made
# before the stage had a stamp stays up to date. Run it only on a build made from these inputs.
define top_stage_stamp
$(TOP)/$(1).stamp: $(3) FORCE
	$$(top_stamp)

adopt-top-stamps: adopt-$(1)
adopt-$(1):
	@if [ -e $(2) ] && [ ! -e $(TOP)/$(1).stamp ]; then \
	  sha256sum $(3) > $(TOP)/$(1).stamp.new && touch -r $(2) $(TOP)/$(1).stamp.new \
	  && mv $(TOP)/$(1).stamp.new $(TOP)/$(1).stamp && echo "adopted $(TOP)/$(1).stamp, dated like $(2)"; fi
.PHONY: adopt-$(1)
endef

# Every top stage reads the partition's abstract and the design's netlist this way
TOP_ENV = CHANNEL_LEF=$(ABSTRACT)/ldpc_channel.lef CHANNEL_LIB=$(ABSTRACT)/ldpc_channel_CORNER.lib \
	CHANNEL_CLOCK=$(ABSTRACT)/ldpc_channel_CORNER_clock.txt \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) TOP_OUT=$(TOP) RELEASED_TOP=build/top

.PHONY: adopt-top-stamps synth-top abstract-top floorplan-top place-top picture-top route-estimate-top early-top \
	check-floorplan-top check-floorplan-top-bad signoff-top cts-top global-route-top route-top eco-top gds-top picture-routed-top top

# Partition abstract
# The outline and pins come from the partition's placed database, and each corner's timing
# view is written in a session of its own.
$(ABSTRACT)/abstract.stamp: $(CHANNEL_ABSTRACT_DEF) $(CHANNEL_SDC_FUNC) flow/top/abstract.tcl $(MACRO_LIBS) FORCE
	$(top_stamp)

$(ABSTRACT)/ldpc_channel.lef $(CHANNEL_VIEWS) $(CHANNEL_CLOCKS) &: $(ABSTRACT)/abstract.stamp
	@mkdir -p $(ABSTRACT)
	for corner in $(ABSTRACT_CORNERS); do \
	  ABSTRACT_CORNER=$$corner CHANNEL_DEF=$(CHANNEL_ABSTRACT_DEF) ABSTRACT_OUT=$(ABSTRACT) \
	    $(call PNR_RUN,flow/top/abstract.tcl,$(ABSTRACT)/abstract_$$corner.log) || exit 1; \
	done

abstract-top: $(ABSTRACT)/ldpc_channel.lef $(CHANNEL_VIEWS) $(CHANNEL_CLOCKS)

# Synthesis of the top's own logic, the partitions as boxes with their slow view
$(TOP)/synth/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(ABSTRACT)/ldpc_channel_SS.lib tools/synth_top.tcl tools/top.mk FORCE
	$(top_stamp)

$(TOP_NETLIST): $(TOP)/synth/synth.stamp
	$(call TOP_SYNTH_RUN,$(TOP)/synth,$(TOP_SDC),$(ABSTRACT)/ldpc_channel_SS.lib,$(TOP_RTL)) 2>&1 | tee $(TOP)/synth/synth.log

synth-top: $(TOP_NETLIST)

# Floorplan and global placement
# A faster grade takes its pins from the floorplan of the 2,000 MT/s grade, which is built first
RELEASED_TOP_FLOORPLAN := $(if $(GRADE),build/top/floorplan.def flow/common/released_pins.tcl)

$(TOP)/floorplan.stamp: $(TOP_NETLIST) $(ABSTRACT)/ldpc_channel.lef flow/top/floorplan.tcl $(TOP_FLOW) $(TOP_SDCS) \
  $(RELEASED_TOP_FLOORPLAN) $(wildcard flow/top/released_pins.def) flow/common/released_pins.tcl FORCE
	$(top_stamp)

ifneq ($(GRADE),)
build/top/floorplan.def: FORCE
	$(MAKE) --no-print-directory GRADE= CHANNEL_ABSTRACT_DEF=build/channel/final.def floorplan-top
endif

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) $(call PNR_RUN,flow/top/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/place.stamp: $(TOP)/floorplan.odb $(CHANNEL_VIEWS) flow/top/place.tcl flow/common/spares.tcl $(TOP_FLOW) FORCE
	$(top_stamp)

$(TOP)/sardoal_ldpc_placed.def: $(TOP)/place.stamp
	$(TOP_ENV) $(call PNR_RUN,flow/top/place.tcl,$(TOP)/place.log)

floorplan-top: $(TOP)/floorplan.odb

# The released top's signal pins, written once from the floorplan of a build of that release
# (PINS_RELEASE_BUILD), so that every later layout keeps them
PINS_RELEASE_BUILD ?=
released-top-pins:
	test -n "$(PINS_RELEASE_BUILD)" && test -f $(PINS_RELEASE_BUILD)/top/floorplan.def
	{ echo "# Signal pins of the released top floorplan. Generated by make released-top-pins from"; \
	  echo "# the floorplan.def of a build of release $(PINS_RELEASE); do not edit."; \
	  awk '/^PINS /{keep=1} keep{print} /^END PINS/{exit}' $(PINS_RELEASE_BUILD)/top/floorplan.def; } > flow/top/released_pins.def
	grep -q '^END PINS' flow/top/released_pins.def
.PHONY: released-top-pins
place-top: $(TOP)/sardoal_ldpc_placed.def

# Clock tree and repair, timed at SS
$(eval $(call top_stage_stamp,cts,$(TOP)/sardoal_ldpc_cts.def,\
  $(TOP)/sardoal_ldpc_placed.def flow/top/cts.tcl $(TOP_FLOW) $(TOP_SDCS)))

$(TOP)/sardoal_ldpc_cts.def: $(TOP)/cts.stamp
	$(TOP_ENV) $(call PNR_RUN,flow/top/cts.tcl,$(TOP)/cts.log)

cts-top: $(TOP)/sardoal_ldpc_cts.def

# Global route with repair, then detailed route, repair on extracted wires and fill
$(eval $(call top_stage_stamp,global_route,$(TOP)/global_route.odb,\
  $(TOP)/sardoal_ldpc_cts.def flow/top/global_route.tcl $(TOP_FLOW) $(TOP_SDCS)))

$(TOP)/global_route.odb: $(TOP)/global_route.stamp
	$(TOP_ENV) $(call PNR_RUN,flow/top/global_route.tcl,$(TOP)/global_route.log)

$(eval $(call top_stage_stamp,route,$(TOP)/sardoal_ldpc_final.def,\
  $(TOP)/global_route.odb flow/top/route.tcl $(wildcard tools/top_route_repair.tcl) $(TOP_FLOW) $(TOP_SDCS)))

$(TOP)/sardoal_ldpc_final.def $(TOP)/sardoal_ldpc_final.v &: $(TOP)/route.stamp
	$(TOP_ENV) $(call PNR_RUN,flow/top/route.tcl,$(TOP)/route.log)

global-route-top: $(TOP)/global_route.odb
route-top: $(TOP)/sardoal_ldpc_final.def

# ECO: the last misses, repaired in one mode and corner at a time as sign-off times them. Each
# pass reads the constraints of its own mode only.
ECO_DEPS := flow/top/eco.tcl flow/top/flat_reference.tcl $(CHANNEL_CLOCKS) $(wildcard tools/top_route_repair.tcl) $(TOP_FLOW)
ECO_SDC_func := $(TOP_SDC)
ECO_SDC_shift := $(TOP_SHIFT_SDC)
ECO_RUN = $(TOP_ENV) ECO_MODE=$(1) ECO_CORNER=$(2) ECO_IN=$(3) ECO_OUT=$@ \
	$(call PNR_RUN,flow/top/eco.tcl,$(@:.odb=.log))

# Arguments: mode, corner, the database that the pass starts from, the file that stands for it,
# and a suffix for a second pass in the same mode and corner
define eco_pass
$(call top_stage_stamp,eco_$(1)_$(2)$(5),$(TOP)/eco_$(1)_$(2)$(5).odb,$(4) $(ECO_DEPS) $(ECO_SDC_$(1)))

$(TOP)/eco_$(1)_$(2)$(5).odb: $(TOP)/eco_$(1)_$(2)$(5).stamp
	$$(call ECO_RUN,$(1),$(2),$(3))
endef

$(eval $(call eco_pass,func,SS,$(TOP)/final.odb,$(TOP)/sardoal_ldpc_final.def))
$(eval $(call eco_pass,func,FF,$(TOP)/eco_func_SS.odb,$(TOP)/eco_func_SS.odb))
$(eval $(call eco_pass,shift,SS,$(TOP)/eco_func_FF.odb,$(TOP)/eco_func_FF.odb))
$(eval $(call eco_pass,shift,FF,$(TOP)/eco_shift_SS.odb,$(TOP)/eco_shift_SS.odb))

# Both grades end with a second func pass at SS: the hold buffers of the passes at FF cost
# func setup at SS that those passes can't see (at 2,000 MT/s the sense inputs' buffers of
# the func pass at FF left host_ready's paths 3.5 ps short at SS). In the faster grade a
# second shift pass at SS, which times func at SS as well, then mends the test clock's hold
# that the func pass's resizing took: it had left a scan stitch from the concentrator into
# the AXI registers 0.7 ps short in the stage's own timing and 1.7 ps short in the flat
# capture check.
$(eval $(call eco_pass,func,SS,$(TOP)/eco_shift_FF.odb,$(TOP)/eco_shift_FF.odb,_last))
ifneq ($(GRADE),)
$(eval $(call eco_pass,shift,SS,$(TOP)/eco_func_SS_last.odb,$(TOP)/eco_func_SS_last.odb,_last))
ECO_LAST := $(TOP)/eco_shift_SS_last.odb
else
ECO_LAST := $(TOP)/eco_func_SS_last.odb
endif

$(eval $(call top_stage_stamp,eco_final,$(TOP)/sardoal_ldpc_eco.def,\
  $(ECO_LAST) flow/top/eco_final.tcl $(TOP_FLOW) $(TOP_SDCS)))

$(TOP)/sardoal_ldpc_eco.def $(TOP)/sardoal_ldpc_eco.v &: $(TOP)/eco_final.stamp
	$(TOP_ENV) ECO_IN=$(ECO_LAST) $(call PNR_RUN,flow/top/eco_final.tcl,$(TOP)/eco_final.log)

eco-top: $(TOP)/sardoal_ldpc_eco.def

# One GDS of the routed top, merged by KLayout with the cells' layouts and the partition's
# own GDS, which holds its memories' drawn abstracts
$(eval $(call top_stage_stamp,gds,$(TOP)/sardoal_ldpc.gds,\
  $(TOP)/sardoal_ldpc_eco.def $(CHANNEL)/final.gds flow/top/stream.py))

$(TOP)/sardoal_ldpc.gds: $(TOP)/gds.stamp
	$(KLAYOUT_PYTHON) flow/top/stream.py $(PLATFORM)/KLayout/asap7.lyt $(TOP)/sardoal_ldpc_eco.def $@ \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ABSTRACT)/ldpc_channel.lef \
	  --gds $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --block-gds $(CHANNEL)/final.gds

gds-top: $(TOP)/sardoal_ldpc.gds

# Worst path of each path class in the placed and the routed top, setup at SS and hold at FF
TOP_CLASS_REPORTS := $(foreach stage,place route,$(CLASS_CORNERS:%=$(TOP)/classes_$(stage)_%.rpt))
TOP_CLASS_ENV = CLASS_LEVEL=top CLASS_SDC=$(TOP_SDC) CHANNEL_LIB=$(ABSTRACT)/ldpc_channel_CORNER.lib

$(TOP)/classes_place_%.rpt: $(TOP)/sardoal_ldpc_placed.def scripts/timing_classes.tcl $(TOP_SDC)
	$(TOP_CLASS_ENV) CLASS_DB=$(TOP)/placed.odb CLASS_ROUTED=0 CLASS_CORNER=$* CLASS_OUT=$@ \
	  $(call PNR_RUN,scripts/timing_classes.tcl,$(@:.rpt=.log))

$(TOP)/classes_route_%.rpt: $(TOP)/sardoal_ldpc_eco.def scripts/timing_classes.tcl $(TOP_SDC)
	$(TOP_CLASS_ENV) CLASS_DB=$(TOP)/eco.odb CLASS_ROUTED=1 CLASS_CORNER=$* CLASS_OUT=$@ \
	  $(call PNR_RUN,scripts/timing_classes.tcl,$(@:.rpt=.log))

timing-classes-top: $(TOP_CLASS_REPORTS)
.PHONY: timing-classes-top

# Global-route estimate of the spine strips beside the keep-out
$(TOP)/route_estimate.rpt: $(TOP)/sardoal_ldpc_placed.def flow/top/route_estimate.tcl
	$(TOP_ENV) $(call PNR_RUN,flow/top/route_estimate.tcl,$(TOP)/route_estimate.log)

route-estimate-top: $(TOP)/route_estimate.rpt

# Picture of the placed top, kept small for the repository
runs/sardoal_ldpc$(G)_placed.png: $(TOP)/sardoal_ldpc_placed.def flow/top/picture.tcl
	CHANNEL_LEF=$(ABSTRACT)/ldpc_channel.lef TOP_DEF=$< TOP_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/top/picture.tcl 2>&1 | tee $(TOP)/picture.log

picture-top: runs/sardoal_ldpc$(G)_placed.png

# Picture of the routed top
runs/sardoal_ldpc$(G)_routed.png: $(TOP)/sardoal_ldpc_eco.def flow/top/picture.tcl
	CHANNEL_LEF=$(ABSTRACT)/ldpc_channel.lef TOP_DEF=$< TOP_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/top/picture.tcl 2>&1 | tee $(TOP)/picture_routed.log

picture-routed-top: runs/sardoal_ldpc$(G)_routed.png

# Sign-off's constraint checks on the placed top
early-top: $(TOP)/sardoal_ldpc_placed.def
	signoff run $(TOP_CONFIG) --early $(TOP)/sardoal_ldpc_placed.def

# Floorplan targets held against the placed top
check-floorplan-top: $(TOP)/sardoal_ldpc_placed.def
	CHANNEL_LEF=$(ABSTRACT)/ldpc_channel.lef CHECK_DEF=$< openroad -exit -no_init scripts/check_floorplan_top.tcl

# The same check on a copy of the placed top that breaks every rule: it must fail
$(TOP)/floorplan_bad.def: $(TOP)/sardoal_ldpc_placed.def scripts/floorplan_top_bad.tcl
	CHANNEL_LEF=$(ABSTRACT)/ldpc_channel.lef CHECK_DEF=$< BAD_DEF=$@ openroad -exit -no_init scripts/floorplan_top_bad.tcl

check-floorplan-top-bad: $(TOP)/floorplan_bad.def
	@if CHANNEL_LEF=$(ABSTRACT)/ldpc_channel.lef CHECK_DEF=$< \
	    openroad -exit -no_init scripts/check_floorplan_top.tcl > $(TOP)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan_top passed a bad floorplan"; exit 1; \
	else \
	  grep FAIL $(TOP)/check_floorplan_bad.log; echo "check_floorplan_top failed the bad floorplan, as it must"; \
	fi

top: place-top picture-top check-floorplan-top

# The top's share of continuous integration: its constraints on the placed top, and its
# floorplan check on the good and the broken copy
CI_TOP_TARGETS := early-top check-floorplan-top check-floorplan-top-bad

# The top's share of make signoff: the routed top on the routed partition's abstract, to GDS
signoff-top: $(CHANNEL)/final.def $(CHANNEL)/final.gds
	$(MAKE) --no-print-directory CHANNEL_ABSTRACT_DEF=$(CHANNEL)/final.def gds-top
	failed=""; signoff run $(TOP_CONFIG) $(SIGNOFF_RUN_FLAGS) | tee $(TOP)/signoff_run.log || failed=1; \
	  $(MAKE) --no-print-directory CHANNEL_ABSTRACT_DEF=$(CHANNEL)/final.def check-floorplan-top || failed=1; \
	  test -z "$$failed"

SIGNOFF_TOP_TARGETS := signoff-top

# Hand-off views of both levels for chip integration: GDS, LEF, Liberty at each corner,
# netlist, SPEF and SDC of each mode, gathered in build/views/LEVEL/, or build/views_2133/LEVEL/
# for the 2133 grade (included by the Makefile)

VIEWS := build/views$(G)
VIEW_CORNERS := SS TT FF

# Arguments: view file, source file
define view_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
VIEW_FILES += $(1)
endef

.PHONY: views

# Partition: the abstract that the top was built on, and the routed partition's own files
$(eval $(call view_copy,$(VIEWS)/ldpc_channel/ldpc_channel.gds,$(call as_built,$(CHANNEL)/final.gds)))
$(eval $(call view_copy,$(VIEWS)/ldpc_channel/ldpc_channel.lef,$(call as_built,$(ABSTRACT)/ldpc_channel.lef)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_copy,$(VIEWS)/ldpc_channel/ldpc_channel_$(corner).lib,$(call as_built,$(ABSTRACT)/ldpc_channel_$(corner).lib))))
$(eval $(call view_copy,$(VIEWS)/ldpc_channel/ldpc_channel.v,$(CHANNEL_FINAL_V)))
$(eval $(call view_copy,$(VIEWS)/ldpc_channel/ldpc_channel.spef,$(CHANNEL_SPEF)))

# Top: the routed top's own files, and its timing view and LEF written one corner a session
# from its extracted wires
$(eval $(call view_copy,$(VIEWS)/sardoal_ldpc/sardoal_ldpc.gds,$(call as_built,$(TOP)/sardoal_ldpc.gds)))
$(eval $(call view_copy,$(VIEWS)/sardoal_ldpc/sardoal_ldpc.v,$(TOP_FINAL_V)))
$(eval $(call view_copy,$(VIEWS)/sardoal_ldpc/sardoal_ldpc.spef,$(TOP_SPEF)))

# The test-mode models carry the shift constraints with scan_en free, as the flow times them,
# so that their arcs cover shift and capture under tck and scan_en keeps its own arcs.
TOP_VIEWS := $(VIEWS)/sardoal_ldpc/sardoal_ldpc.lef $(VIEW_CORNERS:%=$(VIEWS)/sardoal_ldpc/sardoal_ldpc_%.lib) \
	$(VIEW_CORNERS:%=$(VIEWS)/sardoal_ldpc/sardoal_ldpc_shift_%.lib)

$(TOP_VIEWS) &: $(TOP_FINAL_DEF) $(call as_built,$(CHANNEL_VIEWS) $(ABSTRACT)/ldpc_channel.lef) $(TOP_SDCS) \
		flow/top/views.tcl $(TOP_FLOW)
	@mkdir -p $(VIEWS)/sardoal_ldpc
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  $(TOP_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_OUT=$(VIEWS)/sardoal_ldpc TOP_DEF=$(TOP_FINAL_DEF) \
	    $(call PNR_RUN,flow/top/views.tcl,$(VIEWS)/sardoal_ldpc/views_$${mode}_$$corner.log) || exit 1; \
	done; done

# Constraints for the chip's timer
#
# Each mode's SDC is written as sign-off times it at SS and at FF: SIGNOFF_MODE set, on the
# routed layout with sign-off's own parasitics of that corner, and each call of the port-budget
# helper replaced by the words it returned there. The helper picks the register nearest the
# mean clock arrival at every corner loaded, and each session loads one corner, so each file
# holds the reference pins that sign-off picks at its corner, which can differ between SS and FF.
# The slow corner's file keeps the plain name (ldpc_channel_shift.sdc), the fast corner's
# adds the corner (ldpc_channel_shift_FF.sdc).

VIEW_CHECK := build/viewcheck$(G)
VIEW_MODES := func shift capture
VIEW_LEVELS := ldpc_channel sardoal_ldpc
HANDOFF_CORNERS := SS FF
HANDOFF_RUN := openroad -exit -no_init -threads 1

# OpenSTA passes no clock edge through a clock gate whose enable or test enable is held at 1,
# and would leave the registers behind it untimed in shift mode. Sign-off reads the gates'
# output arcs without their condition, and so do these copies of the flop libraries.
view_seq_libs = $(foreach vt,RVT LVT SLVT,$(VIEW_CHECK)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

$(VIEW_CHECK)/lib/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(@D)
	awk '/^[[:space:]]*when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational/ \
	  { sub(/when.*/, "") } { print; previous = $$0 }' $< > $@.tmp
	mv $@.tmp $@

# Cell Liberty of a corner
view_cell_libs = $(filter-out %_SEQ_RVT_$(1)_nldm_220123.lib %_SEQ_LVT_$(1)_nldm_220123.lib %_SEQ_SLVT_$(1)_nldm_220123.lib,\
	$(subst _SS_,_$(1)_,$(CELL_LIBS))) $(call view_seq_libs,$(1))

# Sign-off's parasitics of each level, one file a corner
HANDOFF_PARASITICS_ldpc_channel ?= build/signoff/ldpc_channel$(G)/parasitics
HANDOFF_PARASITICS_sardoal_ldpc ?= build/signoff/sardoal_ldpc$(G)/parasitics

# Inputs and environment of a level's timing session at a corner
ldpc_channel_VIEW_INPUTS = $(CHANNEL_LEFS) $(call view_cell_libs,$(1)) $(MACRO_LIBS) $(CHANNEL_FINAL_DEF) \
	$(HANDOFF_PARASITICS_ldpc_channel)/$(1).spef
ldpc_channel_VIEW_ENV = LEFS="$(CHANNEL_LEFS)" LIBERTY="$(call view_cell_libs,$(1)) $(MACRO_LIBS)" \
	LAYOUT_DEF=$(CHANNEL_FINAL_DEF) SPEF=$(HANDOFF_PARASITICS_ldpc_channel)/$(1).spef
sardoal_ldpc_VIEW_INPUTS = $(TOP_LEFS) $(call view_cell_libs,$(1)) $(call as_built,$(ABSTRACT)/ldpc_channel_$(1).lib) \
	$(MACRO_LIBS) $(TOP_FINAL_DEF) $(HANDOFF_PARASITICS_sardoal_ldpc)/$(1).spef
sardoal_ldpc_VIEW_ENV = LEFS="$(TOP_LEFS)" \
	LIBERTY="$(call view_cell_libs,$(1)) $(call as_built,$(ABSTRACT)/ldpc_channel_$(1).lib) $(MACRO_LIBS)" \
	LAYOUT_DEF=$(TOP_FINAL_DEF) SPEF=$(HANDOFF_PARASITICS_sardoal_ldpc)/$(1).spef

# The project's SDC of a level in a mode (constraints/ldpc_channel_2133_shift.sdc), and the
# hand-off SDC and case name at a corner (ldpc_channel_shift_FF.sdc, ldpc_channel-shift-FF)
project_sdc = constraints/$(1)$(G)$(if $(filter-out func,$(2)),_$(2)).sdc
view_sdc = $(1)$(if $(filter-out func,$(2)),_$(2))$(if $(filter-out SS,$(3)),_$(3)).sdc
view_case = $(1)-$(2)$(if $(filter-out SS,$(3)),-$(3))

# Arguments: level, mode, corner
define handoff_sdc
$(VIEWS)/$(1)/$(call view_sdc,$(1),$(2),$(3)): $(call project_sdc,$(1),$(2)) $$(call $(1)_VIEW_INPUTS,$(3)) \
		scripts/write_handoff_sdc.tcl scripts/levels.tcl
	@mkdir -p $$(@D) $(VIEW_CHECK)
	@echo "writing $$@ from $$<, log $(VIEW_CHECK)/$(call view_case,$(1),$(2),$(3)).write.log"
	@$$(call $(1)_VIEW_ENV,$(3)) SDC=$$< SIGNOFF_MODE=$(2) VIEW_CORNER=$(3) SDC_OUT=$$@ \
	  $(HANDOFF_RUN) scripts/write_handoff_sdc.tcl > $(VIEW_CHECK)/$(call view_case,$(1),$(2),$(3)).write.log 2>&1 \
	  || { tail -5 $(VIEW_CHECK)/$(call view_case,$(1),$(2),$(3)).write.log; exit 1; }
	@grep -E '^(budget|wrote) ' $(VIEW_CHECK)/$(call view_case,$(1),$(2),$(3)).write.log

VIEW_FILES += $(VIEWS)/$(1)/$(call view_sdc,$(1),$(2),$(3))
endef

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

views: $(VIEW_FILES) $(TOP_VIEWS)

# The hand-off SDC against the project's own
#
# The routed layout of each level and mode is timed at SS and at FF once with the project's
# SDC and once with the written one of that corner, each in a session of its own as sign-off
# times it. Their worst setup and hold slacks must agree to 0.1 ps. The reference pins that
# the two corners' files count from are then listed side by side.

HANDOFF_TIMING = echo "timing $(3) into $(4)" && $(call $(1)_VIEW_ENV,$(5)) SDC=$(3) SIGNOFF_MODE=$(2) TIMING_REPORT=$(4) \
	$(HANDOFF_RUN) scripts/handoff_timing.tcl > $(4:.rpt=.log) 2>&1 || { tail -5 $(4:.rpt=.log); exit 1; }

# Arguments: level, mode, corner
define handoff_timing
$(VIEW_CHECK)/$(call view_case,$(1),$(2),$(3)).project.rpt: $(call project_sdc,$(1),$(2)) $$(call $(1)_VIEW_INPUTS,$(3)) \
		scripts/handoff_timing.tcl
	@mkdir -p $$(@D)
	@$$(call HANDOFF_TIMING,$(1),$(2),$$<,$$@,$(3))

$(VIEW_CHECK)/$(call view_case,$(1),$(2),$(3)).handoff.rpt: $(VIEWS)/$(1)/$(call view_sdc,$(1),$(2),$(3)) \
		$$(call $(1)_VIEW_INPUTS,$(3)) scripts/handoff_timing.tcl
	@mkdir -p $$(@D)
	@$$(call HANDOFF_TIMING,$(1),$(2),$$<,$$@,$(3))

VIEW_TIMING_REPORTS += $(VIEW_CHECK)/$(call view_case,$(1),$(2),$(3)).project.rpt \
	$(VIEW_CHECK)/$(call view_case,$(1),$(2),$(3)).handoff.rpt
VIEW_CASES += $(call view_case,$(1),$(2),$(3))
endef

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

COMPARE_HANDOFF = tclsh scripts/compare_handoff_timing.tcl
HANDOFF_PINS = tclsh scripts/handoff_reference_pins.tcl
HANDOFF_PIN_LOGS := $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(level)-$(mode) \
	$(VIEW_CHECK)/$(call view_case,$(level),$(mode),SS).write.log $(VIEW_CHECK)/$(call view_case,$(level),$(mode),FF).write.log))

check-views-sdc:
	@$(SUBMAKE) -k -j 4 $(VIEW_TIMING_REPORTS) || true
	@failed=""; for case in $(VIEW_CASES); do \
	  $(COMPARE_HANDOFF) $$case $(VIEW_CHECK)/$$case.project.rpt $(VIEW_CHECK)/$$case.handoff.rpt || failed="$$failed $$case"; \
	done; \
	$(HANDOFF_PINS) $(VIEW_CHECK)/reference_pins.txt $(HANDOFF_PIN_LOGS) || failed="$$failed reference-pins"; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL hand-off SDC:$$failed"; exit 1; fi; \
	echo "CHECK PASS hand-off SDC: $(words $(VIEW_CASES)) levels, modes and corners agree with the project's SDC"

# Bad inputs: the partition's functional SDC with the sense inputs' budget raised from 500 to
# 950 ps, a report that is not there, and a fast corner's write log that is not there
$(VIEW_CHECK)/bad/ldpc_channel.sdc: $(VIEWS)/ldpc_channel/ldpc_channel.sdc
	@mkdir -p $(@D)
	sed 's/-max 500 \$$sense_inputs$$/-max 950 $$sense_inputs/' $< > $@

$(VIEW_CHECK)/bad/ldpc_channel-func.handoff.rpt: $(VIEW_CHECK)/bad/ldpc_channel.sdc $(call ldpc_channel_VIEW_INPUTS,SS) \
		scripts/handoff_timing.tcl
	@$(call HANDOFF_TIMING,ldpc_channel,func,$<,$@,SS)

check-views-sdc-bad: $(VIEW_CHECK)/ldpc_channel-func.project.rpt $(VIEW_CHECK)/bad/ldpc_channel-func.handoff.rpt
	$(call own_check_bad,$(VIEW_CHECK)/bad/budget.log,$(COMPARE_HANDOFF) ldpc_channel-func $^,^FAIL handoff sdc ldpc_channel-func setup)
	$(call own_check_bad,$(VIEW_CHECK)/bad/missing.log,$(COMPARE_HANDOFF) ldpc_channel-func $< $(VIEW_CHECK)/bad/missing.rpt,^FAIL handoff sdc ldpc_channel-func: .* is missing)
	$(call own_check_bad,$(VIEW_CHECK)/bad/pins_missing.log,$(HANDOFF_PINS) $(VIEW_CHECK)/bad/reference_pins.txt ldpc_channel-func \
	  $(VIEW_CHECK)/ldpc_channel-func.write.log $(VIEW_CHECK)/bad/missing.write.log,^FAIL reference pins ldpc_channel-func: .*bad/missing.write.log is missing)

.PHONY: check-views-sdc check-views-sdc-bad

# make signoff writes them after the checks, and holds the written SDC to the project's
SIGNOFF_TOP_TARGETS += views check-views-sdc check-views-sdc-bad

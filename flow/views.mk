# Hand-off views of both levels for chip integration: GDS, LEF, Liberty at each corner,
# netlist, SPEF and SDC of each mode, gathered in build/views/LEVEL/ (included by the Makefile)

VIEWS := build/views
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
$(eval $(call view_copy,$(VIEWS)/ldpc_channel/ldpc_channel.gds,$(CHANNEL)/final.gds))
$(eval $(call view_copy,$(VIEWS)/ldpc_channel/ldpc_channel.lef,$(ABSTRACT)/ldpc_channel.lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_copy,$(VIEWS)/ldpc_channel/ldpc_channel_$(corner).lib,$(ABSTRACT)/ldpc_channel_$(corner).lib)))
$(eval $(call view_copy,$(VIEWS)/ldpc_channel/ldpc_channel.v,$(CHANNEL)/final.v))
$(eval $(call view_copy,$(VIEWS)/ldpc_channel/ldpc_channel.spef,$(CHANNEL_SPEF)))

# Top: the routed top's own files, and its timing view and LEF written one corner a session
# from its extracted wires
$(eval $(call view_copy,$(VIEWS)/sardoal_ldpc/sardoal_ldpc.gds,$(TOP)/sardoal_ldpc.gds))
$(eval $(call view_copy,$(VIEWS)/sardoal_ldpc/sardoal_ldpc.v,$(TOP_FINAL_V)))
$(eval $(call view_copy,$(VIEWS)/sardoal_ldpc/sardoal_ldpc.spef,$(TOP_SPEF)))

# The test-mode models carry the shift constraints with scan_en free, as the flow times them,
# so that their arcs cover shift and capture under tck and scan_en keeps its own arcs.
TOP_VIEWS := $(VIEWS)/sardoal_ldpc/sardoal_ldpc.lef $(VIEW_CORNERS:%=$(VIEWS)/sardoal_ldpc/sardoal_ldpc_%.lib) \
	$(VIEW_CORNERS:%=$(VIEWS)/sardoal_ldpc/sardoal_ldpc_shift_%.lib)

$(TOP_VIEWS) &: $(TOP_FINAL_DEF) $(CHANNEL_VIEWS) $(ABSTRACT)/ldpc_channel.lef $(TOP_SDCS) \
		flow/top/views.tcl $(TOP_FLOW)
	@mkdir -p $(VIEWS)/sardoal_ldpc
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  $(TOP_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_OUT=$(VIEWS)/sardoal_ldpc TOP_DEF=$(TOP_FINAL_DEF) \
	    $(call PNR_RUN,flow/top/views.tcl,$(VIEWS)/sardoal_ldpc/views_$${mode}_$$corner.log) || exit 1; \
	done; done

# Constraints for the chip's timer
#
# Each mode's SDC is written as sign-off times it at SS: SIGNOFF_MODE set, on the routed
# layout with sign-off's own parasitics, and each call of the port-budget helper replaced by
# the words it returned there. The helper picks the register nearest the mean clock arrival
# at every corner loaded, and only SS is loaded, so the reference pins are SS's.

VIEW_CHECK := build/viewcheck
VIEW_MODES := func shift capture
VIEW_LEVELS := ldpc_channel sardoal_ldpc
HANDOFF_CORNER := SS
HANDOFF_RUN := openroad -exit -no_init -threads 1

# OpenSTA passes no clock edge through a clock gate whose enable or test enable is held at 1,
# and would leave the registers behind it untimed in shift mode. Sign-off reads the gates'
# output arcs without their condition, and so do these copies of the flop libraries.
VIEW_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(VIEW_CHECK)/lib/asap7sc7p5t_SEQ_$(vt)_$(HANDOFF_CORNER)_nldm_220123.lib)

$(VIEW_CHECK)/lib/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(@D)
	awk '/^[[:space:]]*when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational/ \
	  { sub(/when.*/, "") } { print; previous = $$0 }' $< > $@.tmp
	mv $@.tmp $@

VIEW_CELL_LIBS := $(filter-out %_SEQ_RVT_SS_nldm_220123.lib %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib,\
	$(CELL_LIBS)) $(VIEW_SEQ_LIBS)

ldpc_channel_VIEW_INPUTS = $(CHANNEL_LEFS) $(VIEW_CELL_LIBS) $(MACRO_LIBS) $(CHANNEL_FINAL_DEF) \
	build/signoff/ldpc_channel/parasitics/$(HANDOFF_CORNER).spef
ldpc_channel_VIEW_ENV = LEFS="$(CHANNEL_LEFS)" LIBERTY="$(VIEW_CELL_LIBS) $(MACRO_LIBS)" \
	LAYOUT_DEF=$(CHANNEL_FINAL_DEF) SPEF=build/signoff/ldpc_channel/parasitics/$(HANDOFF_CORNER).spef
sardoal_ldpc_VIEW_INPUTS = $(TOP_LEFS) $(VIEW_CELL_LIBS) $(ABSTRACT)/ldpc_channel_$(HANDOFF_CORNER).lib $(MACRO_LIBS) \
	$(TOP_FINAL_DEF) build/signoff/sardoal_ldpc/parasitics/$(HANDOFF_CORNER).spef
sardoal_ldpc_VIEW_ENV = LEFS="$(TOP_LEFS)" \
	LIBERTY="$(VIEW_CELL_LIBS) $(ABSTRACT)/ldpc_channel_$(HANDOFF_CORNER).lib $(MACRO_LIBS)" \
	LAYOUT_DEF=$(TOP_FINAL_DEF) SPEF=build/signoff/sardoal_ldpc/parasitics/$(HANDOFF_CORNER).spef

# The SDC file of a level in a mode: ldpc_channel.sdc, ldpc_channel_shift.sdc and so on
view_sdc = $(1)$(if $(filter-out func,$(2)),_$(2)).sdc

# Arguments: level, mode
define handoff_sdc
$(VIEWS)/$(1)/$(call view_sdc,$(1),$(2)): constraints/$(call view_sdc,$(1),$(2)) $$($(1)_VIEW_INPUTS) \
		scripts/write_handoff_sdc.tcl scripts/levels.tcl
	@mkdir -p $$(@D) $(VIEW_CHECK)
	@echo "writing $$@ from $$<, log $(VIEW_CHECK)/$(1)-$(2).write.log"
	@$$($(1)_VIEW_ENV) SDC=$$< SIGNOFF_MODE=$(2) VIEW_CORNER=$(HANDOFF_CORNER) SDC_OUT=$$@ \
	  $(HANDOFF_RUN) scripts/write_handoff_sdc.tcl > $(VIEW_CHECK)/$(1)-$(2).write.log 2>&1 \
	  || { tail -5 $(VIEW_CHECK)/$(1)-$(2).write.log; exit 1; }
	@grep -E '^(budget|wrote) ' $(VIEW_CHECK)/$(1)-$(2).write.log

VIEW_FILES += $(VIEWS)/$(1)/$(call view_sdc,$(1),$(2))
endef

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

views: $(VIEW_FILES) $(TOP_VIEWS)

# The hand-off SDC against the project's own
#
# The routed layout of each level and mode is timed at SS once with the project's SDC and once
# with the written one, each in a session of its own as sign-off times it. Their worst setup
# and hold slacks must agree to 0.1 ps.

HANDOFF_TIMING = echo "timing $(3) into $(4)" && $($(1)_VIEW_ENV) SDC=$(3) SIGNOFF_MODE=$(2) TIMING_REPORT=$(4) \
	$(HANDOFF_RUN) scripts/handoff_timing.tcl > $(4:.rpt=.log) 2>&1 || { tail -5 $(4:.rpt=.log); exit 1; }

# Arguments: level, mode
define handoff_timing
$(VIEW_CHECK)/$(1)-$(2).project.rpt: constraints/$(call view_sdc,$(1),$(2)) $$($(1)_VIEW_INPUTS) scripts/handoff_timing.tcl
	@mkdir -p $$(@D)
	@$$(call HANDOFF_TIMING,$(1),$(2),$$<,$$@)

$(VIEW_CHECK)/$(1)-$(2).handoff.rpt: $(VIEWS)/$(1)/$(call view_sdc,$(1),$(2)) $$($(1)_VIEW_INPUTS) scripts/handoff_timing.tcl
	@mkdir -p $$(@D)
	@$$(call HANDOFF_TIMING,$(1),$(2),$$<,$$@)

VIEW_TIMING_REPORTS += $(VIEW_CHECK)/$(1)-$(2).project.rpt $(VIEW_CHECK)/$(1)-$(2).handoff.rpt
VIEW_CASES += $(1)-$(2)
endef

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_timing,$(level),$(mode)))))

COMPARE_HANDOFF = tclsh scripts/compare_handoff_timing.tcl

check-views-sdc:
	@$(SUBMAKE) -k -j 4 $(VIEW_TIMING_REPORTS) || true
	@failed=""; for case in $(VIEW_CASES); do \
	  $(COMPARE_HANDOFF) $$case $(VIEW_CHECK)/$$case.project.rpt $(VIEW_CHECK)/$$case.handoff.rpt || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL hand-off SDC:$$failed"; exit 1; fi; \
	echo "CHECK PASS hand-off SDC: $(words $(VIEW_CASES)) levels and modes agree with the project's SDC at $(HANDOFF_CORNER)"

# Bad inputs: the partition's functional SDC with the sense inputs' budget raised from 500 to
# 950 ps, and a report that is not there
$(VIEW_CHECK)/bad/ldpc_channel.sdc: $(VIEWS)/ldpc_channel/ldpc_channel.sdc
	@mkdir -p $(@D)
	sed 's/-max 500 \$$sense_inputs$$/-max 950 $$sense_inputs/' $< > $@

$(VIEW_CHECK)/bad/ldpc_channel-func.handoff.rpt: $(VIEW_CHECK)/bad/ldpc_channel.sdc $(ldpc_channel_VIEW_INPUTS) \
		scripts/handoff_timing.tcl
	@$(call HANDOFF_TIMING,ldpc_channel,func,$<,$@)

check-views-sdc-bad: $(VIEW_CHECK)/ldpc_channel-func.project.rpt $(VIEW_CHECK)/bad/ldpc_channel-func.handoff.rpt
	$(call own_check_bad,$(VIEW_CHECK)/bad/budget.log,$(COMPARE_HANDOFF) ldpc_channel-func $^,^FAIL handoff sdc ldpc_channel-func setup)
	$(call own_check_bad,$(VIEW_CHECK)/bad/missing.log,$(COMPARE_HANDOFF) ldpc_channel-func $< $(VIEW_CHECK)/bad/missing.rpt,^FAIL handoff sdc ldpc_channel-func: .* is missing)

.PHONY: check-views-sdc check-views-sdc-bad

# make signoff writes them after the checks, and holds the written SDC to the project's
SIGNOFF_TOP_TARGETS += views check-views-sdc check-views-sdc-bad

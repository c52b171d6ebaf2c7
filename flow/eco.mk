# Metal-only ECO of the channel partition, proved by a trial on a copy of the routed partition
# (included by the Makefile)

ECO_RELEASED := build/channel
ECO_TRIAL := build/eco_trial
ECO_MOVED_BAD := build/eco_trial_moved_bad
ECO_EXTRA_BAD := build/eco_trial_extra_net_bad
ECO_CONFIG := signoff/ldpc_channel_eco_trial.toml
ECO_STAGE := flow/channel/eco_metal.tcl flow/channel/eco_route.tcl flow/channel/eco_final.tcl \
  flow/common/eco_edits.tcl flow/common/def_splice.py flow/common/spares.tcl flow/channel/settings.tcl
ECO_SIGNOFF_CHECKS := frozen,equiv,timing,drc,lvs,placement,bench,goals

.PHONY: eco-trial eco-trial-signoff eco-trial-moved-bad eco-trial-extra-net-bad eco-trial-drc-seeds

# Copy of the routed partition, taken again whenever its content changes. The ECO takes the
# partition as it stands and never builds it, so the files are hashed here and are no
# prerequisites, which would pull in the partition's own stages.
ECO_RELEASED_FILES := $(ECO_RELEASED)/final.odb $(ECO_RELEASED)/final.def

$(ECO_TRIAL)/released.stamp: FORCE
	+@mkdir -p $(@D)
	+@sha256sum $(ECO_RELEASED_FILES) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(ECO_TRIAL)/released/final.odb $(ECO_TRIAL)/released/final.def &: $(ECO_TRIAL)/released.stamp
	mkdir -p $(ECO_TRIAL)/released
	cp $(ECO_RELEASED)/final.odb $(ECO_RELEASED)/final.def $(ECO_RELEASED)/final.v $(ECO_RELEASED)/spares.rpt $(ECO_TRIAL)/released/
	sed 's|^\(.*  \)$(ECO_RELEASED)/|\1$(ECO_TRIAL)/released/|' $< | sha256sum --quiet -c

# The ECO in a folder, from an edit list: edits, routing of the changed nets while every
# other net is held, the splice, then checks and views. Arguments: folder, edit list.
define eco_build
$(1)/eco.stamp: $(ECO_TRIAL)/released/final.odb $(2) $(ECO_STAGE) FORCE
	$$(stamp)

$(1)/final.def $(1)/final.v $(1)/final.odb &: $(1)/eco.stamp
	ECO_OUT=$(1) ECO_START=$(ECO_TRIAL)/released/final.odb ECO_EDITS=$(2) $$(call PNR_RUN,flow/channel/eco_metal.tcl,$(1)/eco_metal.log)
	ECO_OUT=$(1) $$(call PNR_RUN,flow/channel/eco_route.tcl,$(1)/eco_route.log)
	$(PYTHON) flow/common/def_splice.py $(1)/patched.def $(1)/routed.def $(1)/changed_nets.txt $(1)/spliced.def
	ECO_OUT=$(1) $$(call PNR_RUN,flow/channel/eco_final.tcl,$(1)/eco_final.log)

$(1)/final.gds: $(1)/final.def flow/channel/stream.py
	$(KLAYOUT_PYTHON) flow/channel/stream.py $(PLATFORM)/KLayout/asap7.lyt $(1)/final.def $$@ \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --gds $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --macro-lef $(MACROS:%=$(PLATFORM)/lef/%.lef) --macro-dir $(1)/lib
endef

$(eval $(call eco_build,$(ECO_TRIAL),eco/trial/edits.txt))

eco-trial: $(ECO_TRIAL)/final.gds

eco-trial-signoff: $(ECO_TRIAL)/final.gds
	signoff run $(ECO_CONFIG) --only $(ECO_SIGNOFF_CHECKS) -j 4 --out build/signoff/eco_trial | tee $(ECO_TRIAL)/signoff_run.log

# Failing variants. Each passes only when the run's report.json shows the failure that it is
# built for: the frozen check on placement, and the goal on nets_rerouted.

# The trial with one cell moved by one site
$(ECO_MOVED_BAD)/final.def: $(ECO_TRIAL)/final.def tests/cases/eco_bad/moved_cell.tcl
	mkdir -p $(@D)
	ECO_IN=$(ECO_TRIAL)/final.def ECO_OUT=$(@D) $(call PNR_RUN,tests/cases/eco_bad/moved_cell.tcl,$(@D)/moved.log)

eco-trial-moved-bad: $(ECO_MOVED_BAD)/final.def
	signoff run $(ECO_CONFIG) -D eco=$(ECO_MOVED_BAD) --only frozen -j 4 --out build/signoff/eco_trial_moved_bad \
	  > $(ECO_MOVED_BAD)/signoff_run.log 2>&1 || true
	tail -n 3 $(ECO_MOVED_BAD)/signoff_run.log
	$(PYTHON) scripts/signoff_failed.py build/signoff/eco_trial_moved_bad/report.json frozen placement
	@echo "the frozen check failed on the moved cell, as it must"

# The trial's edits and one more net routed again
$(ECO_EXTRA_BAD)/edits.txt: eco/trial/edits.txt tests/cases/eco_bad/extra_net.txt
	mkdir -p $(@D)
	cat $^ > $@

$(eval $(call eco_build,$(ECO_EXTRA_BAD),$(ECO_EXTRA_BAD)/edits.txt))

eco-trial-extra-net-bad: $(ECO_EXTRA_BAD)/final.def
	signoff run $(ECO_CONFIG) -D eco=$(ECO_EXTRA_BAD) --only frozen,goals -j 4 --out build/signoff/eco_trial_extra_net_bad \
	  > $(ECO_EXTRA_BAD)/signoff_run.log 2>&1 || true
	tail -n 3 $(ECO_EXTRA_BAD)/signoff_run.log
	$(PYTHON) scripts/signoff_failed.py build/signoff/eco_trial_extra_net_bad/report.json goals nets_rerouted
	@echo "the nets_rerouted goal failed on the extra net, as it must"

# The drc check runs the deck on a drawn sample of the die's windows of 10 um, and the trial
# run's draw missed both windows that the trial's wires cross (columns 3 and 4 of row 1).
# Seeds 2 and 4 draw one each. The union of the runs is counted against the trial's own GDS
# and DEF, so a run of an older trial fails the count.
ECO_DRC_SEEDS ?= 2 4
ECO_DRC_RUNS := $(ECO_DRC_SEEDS:%=build/signoff/eco_trial_drc_seed%)
ECO_DRC_LAYOUT := --level partition --gds $(ECO_TRIAL)/final.gds --def $(ECO_TRIAL)/final.def \
  $(MACROS:%=--lef $(PLATFORM)/lef/%.lef)

eco-trial-drc-seeds: $(ECO_TRIAL)/final.gds
	for seed in $(ECO_DRC_SEEDS); do \
	  signoff run $(ECO_CONFIG) --only drc --seed $$seed -j 4 --out build/signoff/eco_trial_drc_seed$$seed \
	    | tee $(ECO_TRIAL)/drc_seed$$seed.log || exit 1; \
	done
	$(DRC_WINDOW_SCRIPT) $(ECO_DRC_LAYOUT) $(ECO_TRIAL)/drc_windows.txt $(ECO_DRC_RUNS)
	grep '^squares' $(ECO_TRIAL)/drc_windows.txt

# Flat timing of the top with the trial partition in all eight places: setup and hold at SS
# and hold at FF in every mode, as make check-flat-timing times the released design. A metal
# change has few buffers to mend hold, so this is part of the ECO's checks.
ECO_FLAT := $(ECO_TRIAL)/flat
ECO_FLAT_SPEF := $(ECO_TRIAL)/ldpc_channel.spef

$(ECO_FLAT_SPEF): $(ECO_TRIAL)/final.def scripts/extract_parasitics.tcl
	LEFS="$(CHANNEL_LEFS)" LAYOUT_DEF=$< RC_RULES=$(RC_RULES) SPEF_OUT=$@ \
	  $(EXTRACT_RUN) scripts/extract_parasitics.tcl > $(ECO_TRIAL)/extract.log 2>&1 || \
	  { tail -5 $(ECO_TRIAL)/extract.log; exit 1; }

# Arguments: CORNER MODE
ECO_FLAT_RUN = LIBERTY="$(LIBERTY_$(1))" NETLISTS="$(TOP_FINAL_V) $(ECO_TRIAL)/final.v" TOP=sardoal_ldpc \
	SPEFS="$(TOP_SPEF) $(foreach copy,$(CHANNEL_COPIES),$(copy)=$(ECO_FLAT_SPEF))" SDC=$(FLAT_SDC_$(2)) \
	EXTRA_SDC=$(FLAT_EXCEPTIONS) SIGNOFF_MODE=$(2) FLAT_CORNER=$(1) FLAT_CHECKS="$(FLAT_CHECKS_$(1))" \
	FLAT_REPORT=$(ECO_FLAT)/$(1)-$(2).rpt $(STA_RUN) scripts/flat_timing.tcl

$(FLAT_RUNS:%=$(ECO_FLAT)/%.pass): $(ECO_FLAT)/%.pass: $(ECO_TRIAL)/final.v $(ECO_FLAT_SPEF) $(TOP_FINAL_V) $(TOP_SPEF) \
  $(MACRO_LIBS) $(FLAT_EXCEPTIONS) scripts/flat_timing.tcl scripts/levels.tcl
	@rm -f $@ $(ECO_FLAT)/$*.rpt
	$(call own_check,$(ECO_FLAT)/$*.log,$(call ECO_FLAT_RUN,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))))
	@touch $@

eco-trial-flat: $(ECO_TRIAL)/final.v $(ECO_FLAT_SPEF)
	@$(SUBMAKE) -k -j 2 $(FLAT_RUNS:%=$(ECO_FLAT)/%.pass) || { echo "FAIL flat timing of the ECO trial: see $(ECO_FLAT)/*.log"; exit 1; }
.PHONY: eco-trial-flat

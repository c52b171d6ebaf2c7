# DRC coverage of each level: the sign-off command's drc check runs the deck on a drawn
# fifth of the die's windows, and other seeds draw others

DRC_JOBS ?= 2
DRC_WINDOW_SCRIPT = $(KLAYOUT_PYTHON) scripts/drc_windows.py

# Top
DRC_SEEDS ?= 2 3 4 5
# Seed runs stand outside build/signoff: the top's levels check judges the partition's runs
# there, and a partial drc run of the partition failed it
DRC_SEED_RUNS := $(DRC_SEEDS:%=build/drc_runs/top$(G)_drc_seed%)
DRC_SIGNOFF := build/signoff/sardoal_ldpc$(G)
DRC_RUNS ?= $(DRC_SIGNOFF) $(DRC_SEED_RUNS)
DRC_WINDOWS := build/drc_windows$(G)
DRC_TOP_LAYOUT := --level top --gds $(TOP)/sardoal_ldpc.gds --def $(TOP)/sardoal_ldpc_eco.def \
  --lef $(ABSTRACT)/ldpc_channel.lef

# Partition
DRC_CHANNEL_SEEDS ?= 2 3 4 5
DRC_CHANNEL_SEED_RUNS := $(DRC_CHANNEL_SEEDS:%=build/drc_runs/channel$(G)_drc_seed%)
DRC_CHANNEL_SIGNOFF := build/signoff/ldpc_channel$(G)
DRC_CHANNEL_RUNS ?= $(DRC_CHANNEL_SIGNOFF) $(DRC_CHANNEL_SEED_RUNS)
DRC_WINDOWS_CHANNEL := build/drc_windows_channel$(G)
DRC_CHANNEL_LAYOUT := --level partition --gds $(CHANNEL)/final.gds --def $(CHANNEL)/final.def \
  $(MACROS:%=--lef $(PLATFORM)/lef/%.lef)

.PHONY: drc-seeds-top drc-windows drc-windows-bad drc-seeds-channel drc-windows-channel drc-windows-channel-bad

# Each seed's run in its own folder, one after the other (over an hour each)
drc-seeds-top: $(call as_built,$(TOP)/sardoal_ldpc.gds)
	@mkdir -p $(DRC_WINDOWS)
	for seed in $(DRC_SEEDS); do \
	  nice -n 19 signoff run $(TOP_CONFIG) --only drc --seed $$seed -j $(DRC_JOBS) --out build/drc_runs/top$(G)_drc_seed$$seed \
	    | tee $(DRC_WINDOWS)/drc_seed$$seed.log || exit 1; \
	done

# The partition's GDS is taken as it stands: an absolute path matches no rule of the
# flow, so no layout stage starts here (about 20 minutes a seed on 2 cores)
drc-seeds-channel: $(abspath $(CHANNEL)/final.gds)
	@mkdir -p $(DRC_WINDOWS_CHANNEL)
	for seed in $(DRC_CHANNEL_SEEDS); do \
	  nice -n 19 signoff run $(CHANNEL_CONFIG) --only drc --seed $$seed -j $(DRC_JOBS) --out build/drc_runs/channel$(G)_drc_seed$$seed \
	    | tee $(DRC_WINDOWS_CHANNEL)/drc_seed$$seed.log || exit 1; \
	done

# Union of the runs' windows, and the windows not seen by region
drc-windows:
	$(CHECK_RUN) pass $(DRC_WINDOWS)/windows.log '^PASS drc windows' -- \
	  $(DRC_WINDOW_SCRIPT) $(DRC_TOP_LAYOUT) $(DRC_WINDOWS)/windows.txt $(DRC_RUNS)
	sed -n '/^region /,$$p' $(DRC_WINDOWS)/windows.txt

drc-windows-channel:
	$(CHECK_RUN) pass $(DRC_WINDOWS_CHANNEL)/windows.log '^PASS drc windows' -- \
	  $(DRC_WINDOW_SCRIPT) $(DRC_CHANNEL_LAYOUT) $(DRC_WINDOWS_CHANNEL)/windows.txt $(DRC_CHANNEL_RUNS)
	sed -n '/^region /,$$p' $(DRC_WINDOWS_CHANNEL)/windows.txt

# Bad inputs: a copy of the sign-off run whose first window file holds no shapes, and
# for the partition also a run that judged another GDS, and a DEF without its memories
define drc_empty_window
rm -rf $(1)/bad && mkdir -p $(1)/bad/drc
cp $(2)/report.json $(1)/bad/
for file in $(abspath $(2))/drc/window*.gds; do ln -s $$file $(1)/bad/drc/; done
rm $(1)/bad/drc/window0.gds
$(KLAYOUT_PYTHON) -c 'import klayout.db as db; l = db.Layout(); l.create_cell("$(3)"); l.write("$(1)/bad/drc/window0.gds")'
endef

drc-windows-bad: $(DRC_SIGNOFF)/report.json
	$(call drc_empty_window,$(DRC_WINDOWS),$(DRC_SIGNOFF),sardoal_ldpc)
	$(CHECK_RUN) fail $(DRC_WINDOWS)/windows_bad.log 'FAIL drc windows: .*window0.gds: only 0 small shapes' -- \
	  $(DRC_WINDOW_SCRIPT) $(DRC_TOP_LAYOUT) $(DRC_WINDOWS)/bad.txt $(DRC_WINDOWS)/bad

drc-windows-channel-bad: $(DRC_CHANNEL_SIGNOFF)/report.json
	$(call drc_empty_window,$(DRC_WINDOWS_CHANNEL),$(DRC_CHANNEL_SIGNOFF),ldpc_channel)
	$(CHECK_RUN) fail $(DRC_WINDOWS_CHANNEL)/windows_bad.log 'FAIL drc windows: .*window0.gds: only 0 small shapes' -- \
	  $(DRC_WINDOW_SCRIPT) $(DRC_CHANNEL_LAYOUT) $(DRC_WINDOWS_CHANNEL)/bad.txt $(DRC_WINDOWS_CHANNEL)/bad

	rm -rf $(DRC_WINDOWS_CHANNEL)/other_gds && mkdir -p $(DRC_WINDOWS_CHANNEL)/other_gds
	ln -s $(abspath $(DRC_CHANNEL_SIGNOFF))/drc $(DRC_WINDOWS_CHANNEL)/other_gds/drc
	sed 's|\("$(CHANNEL)/final.gds": "\)[0-9a-f]*|\1000000000000|' $(DRC_CHANNEL_SIGNOFF)/report.json > $(DRC_WINDOWS_CHANNEL)/other_gds/report.json
	$(CHECK_RUN) fail $(DRC_WINDOWS_CHANNEL)/windows_other_gds.log 'FAIL drc windows: .* judged another $(CHANNEL)/final.gds' -- \
	  $(DRC_WINDOW_SCRIPT) $(DRC_CHANNEL_LAYOUT) $(DRC_WINDOWS_CHANNEL)/other_gds.txt $(DRC_WINDOWS_CHANNEL)/other_gds

	sed -E 's/^( *- [^ ]+ )fake(ram|regfile)/\1unknown_\2/' $(CHANNEL)/final.def > $(DRC_WINDOWS_CHANNEL)/no_memories.def
	$(CHECK_RUN) fail $(DRC_WINDOWS_CHANNEL)/windows_no_memories.log 'FAIL drc windows: .*gives 0 memory columns' -- \
	  $(DRC_WINDOW_SCRIPT) $(subst $(CHANNEL)/final.def,$(DRC_WINDOWS_CHANNEL)/no_memories.def,$(DRC_CHANNEL_LAYOUT)) \
	  $(DRC_WINDOWS_CHANNEL)/no_memories.txt $(DRC_CHANNEL_SIGNOFF)

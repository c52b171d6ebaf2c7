# DRC coverage of the top: the sign-off command's drc check runs the deck on a drawn
# fifth of the die's windows, and other seeds draw others

DRC_SEEDS ?= 2 3 4 5
DRC_SEED_RUNS := $(DRC_SEEDS:%=build/signoff/top$(G)_drc_seed%)
DRC_SIGNOFF := build/signoff/sardoal_ldpc$(G)
DRC_RUNS ?= $(DRC_SIGNOFF) $(DRC_SEED_RUNS)
DRC_WINDOWS := build/drc_windows$(G)

.PHONY: drc-seeds-top drc-windows drc-windows-bad

# Each seed's run in its own folder, one after the other (about an hour each on 8 cores)
drc-seeds-top: $(call as_built,$(TOP)/sardoal_ldpc.gds)
	@mkdir -p $(DRC_WINDOWS)
	for seed in $(DRC_SEEDS); do \
	  signoff run $(TOP_CONFIG) --only drc --seed $$seed --out build/signoff/top$(G)_drc_seed$$seed \
	    | tee $(DRC_WINDOWS)/drc_seed$$seed.log || exit 1; \
	done

drc-windows:
	$(CHECK_RUN) pass $(DRC_WINDOWS)/windows.log '^PASS drc windows' -- \
	  $(KLAYOUT_PYTHON) scripts/drc_windows.py $(DRC_WINDOWS)/windows.txt $(DRC_RUNS)
	tail -n 1 $(DRC_WINDOWS)/windows.txt

# A run folder whose first window file holds no shapes must fail
drc-windows-bad: $(DRC_SIGNOFF)/report.json
	rm -rf $(DRC_WINDOWS)/bad && mkdir -p $(DRC_WINDOWS)/bad/drc
	cp $(DRC_SIGNOFF)/report.json $(DRC_WINDOWS)/bad/
	for file in $(DRC_SIGNOFF)/drc/window*.gds; do ln -s $(abspath .)/$$file $(DRC_WINDOWS)/bad/drc/; done
	rm $(DRC_WINDOWS)/bad/drc/window0.gds
	$(KLAYOUT_PYTHON) -c 'import klayout.db as db; l = db.Layout(); l.create_cell("sardoal_ldpc"); l.write("$(DRC_WINDOWS)/bad/drc/window0.gds")'
	$(CHECK_RUN) fail $(DRC_WINDOWS)/windows_bad.log 'FAIL drc windows: .*window0.gds: only 0 small shapes' -- \
	  $(KLAYOUT_PYTHON) scripts/drc_windows.py $(DRC_WINDOWS)/bad.txt $(DRC_WINDOWS)/bad

# Drop-in check of a speed grade against the released floorplan (included by the Makefile)

# The released floorplans: those of the 2,000 MT/s grade in this build, or those of an earlier
# release's build, given by RELEASED_BUILD (for example a build of the tag v1.2)
RELEASED_BUILD ?= build
RELEASED_ABSTRACT := $(RELEASED_BUILD)/top/abstract/ldpc_channel.lef
RELEASED_CHANNEL_DEF := $(RELEASED_BUILD)/channel/final.def
RELEASED_TOP_DEF := $(RELEASED_BUILD)/top/sardoal_ldpc_eco.def

# The grade's files, each of which can be given on the command line instead
DROPIN_ABSTRACT ?= $(ABSTRACT)/ldpc_channel.lef
DROPIN_CHANNEL_DEF ?= $(CHANNEL)/final.def
DROPIN_TOP_DEF ?= $(TOP)/sardoal_ldpc_eco.def
DROPIN_MOVED_PINS ?= tests/dropin/moved_pins$(G).txt
DROPIN := build/dropin$(G)$(if $(filter-out build,$(RELEASED_BUILD)),_against_release)
DROPIN_BAD := $(DROPIN)/bad

.PHONY: check-dropin check-dropin-bad

# The files are named without rules on purpose: the check reads them as they stand and
# never starts a layout stage. With GRADE empty there is no grade to compare, so it fails.
check-dropin:
ifeq ($(GRADE)$(filter-out build,$(RELEASED_BUILD)),)
	@echo "CHECK FAIL drop-in: GRADE is empty and RELEASED_BUILD is this build, so there is nothing to compare with the released layouts"; exit 1
else
	@mkdir -p $(DROPIN)
	$(PYTHON) scripts/check_dropin.py compare \
	  --abstract $(RELEASED_ABSTRACT) $(DROPIN_ABSTRACT) \
	  --partition-def $(RELEASED_CHANNEL_DEF) $(DROPIN_CHANNEL_DEF) \
	  --top-def $(RELEASED_TOP_DEF) $(DROPIN_TOP_DEF) \
	  --moved-pins $(DROPIN_MOVED_PINS) | tee $(DROPIN)/check.log
endif

# Copies of the released files with one partition pin and one top pin moved. The check must
# fail on each planted pin, and still on the top pin once the partition pin is listed.
check-dropin-bad:
	rm -rf $(DROPIN_BAD) && mkdir -p $(DROPIN_BAD)
	$(PYTHON) scripts/check_dropin.py plant \
	  --abstract $(RELEASED_ABSTRACT) $(DROPIN_BAD)/ldpc_channel.lef \
	  --partition-def $(RELEASED_CHANNEL_DEF) $(DROPIN_BAD)/final.def \
	  --top-def $(RELEASED_TOP_DEF) $(DROPIN_BAD)/sardoal_ldpc_eco.def | tee $(DROPIN_BAD)/planted.txt
	: > $(DROPIN_BAD)/moved_pins_none.txt
	$(CHECK_RUN) fail $(DROPIN_BAD)/check.log '^CHECK FAIL drop-in' -- \
	  $(PYTHON) scripts/check_dropin.py compare \
	  --abstract $(RELEASED_ABSTRACT) $(DROPIN_BAD)/ldpc_channel.lef \
	  --partition-def $(RELEASED_CHANNEL_DEF) $(DROPIN_BAD)/final.def \
	  --top-def $(RELEASED_TOP_DEF) $(DROPIN_BAD)/sardoal_ldpc_eco.def \
	  --moved-pins $(DROPIN_BAD)/moved_pins_none.txt
	while read -r word level kind pin rest; do \
	  grep -qF "FAIL $$level pin $$pin moved:" $(DROPIN_BAD)/check.log \
	    || { echo "CHECK FAIL: no FAIL line for the planted $$level pin $$pin"; exit 1; }; \
	done < $(DROPIN_BAD)/planted.txt
	partition_pin=$$(awk '$$2 == "partition" { print $$4 }' $(DROPIN_BAD)/planted.txt); \
	echo "$$partition_pin moved by the planted fault" > $(DROPIN_BAD)/record.rst; \
	echo "$$partition_pin $(DROPIN_BAD)/record.rst" > $(DROPIN_BAD)/moved_pins_listed.txt; \
	$(CHECK_RUN) fail $(DROPIN_BAD)/check_listed.log '^CHECK FAIL drop-in: 1 change .*\(top 1\), 1 listed partition pin moved' -- \
	  $(PYTHON) scripts/check_dropin.py compare \
	  --abstract $(RELEASED_ABSTRACT) $(DROPIN_BAD)/ldpc_channel.lef \
	  --partition-def $(RELEASED_CHANNEL_DEF) $(DROPIN_BAD)/final.def \
	  --top-def $(RELEASED_TOP_DEF) $(DROPIN_BAD)/sardoal_ldpc_eco.def \
	  --moved-pins $(DROPIN_BAD)/moved_pins_listed.txt; \
	if grep -E "^FAIL (abstract|partition) " $(DROPIN_BAD)/check_listed.log; then \
	  echo "CHECK FAIL: the listed partition pin $$partition_pin still failed"; exit 1; fi; \
	grep -E "^LISTED " $(DROPIN_BAD)/check_listed.log
	@echo "check-dropin-bad: the check failed on every planted pin, as it must"

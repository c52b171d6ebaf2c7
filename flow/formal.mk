# Proofs that the mutants of the channel draw which no bench run catches change no output

FORMAL := build/formal

# Unit of each mutant proved by equivalence: top, RTL file, mode
MUTANT_UNIT_25 := min_finder rtl/min_finder.sv replace
MUTANT_UNIT_28 := decision_output rtl/decision_output.sv reset

.PHONY: check-mutant-proofs check-mutant-proofs-bad check-mutant-proofs-locked check-mutant-proofs-bad-locked

# mutant_equiv NAME NUMBER VERDICT EXIT: the unit of mutant NUMBER against the mutated copy NAME
define mutant_equiv
	rm -rf $(FORMAL)/$(1)
	$(PYTHON) formal/mutants.py $(1) $(FORMAL)/mutants/$(1)
	status=0; ( $(call MUTANT_EQUIV,$(FORMAL)/$(1),$(word 1,$(MUTANT_UNIT_$(2))),$(word 2,$(MUTANT_UNIT_$(2))),$(FORMAL)/mutants/$(1)/$(notdir $(word 2,$(MUTANT_UNIT_$(2)))),$(word 3,$(MUTANT_UNIT_$(2)))) ) || status=$$?; \
	verdict=$$(grep -o '"verdict": *"[A-Z-]*"' $(FORMAL)/$(1)/report.json 2>/dev/null | grep -o '[A-Z-]*"$$' | tr -d '"'); \
	echo "mutant $(1): $${verdict:-no verdict} (exit $$status)"; \
	test "$$status" = $(4) && test "$$verdict" = $(3)
endef

# mutant_sby NAME VERDICT TASKS: each task of formal/mutant_NAME.sby must end in VERDICT
define mutant_sby
	cd formal && sby -f --prefix ../$(FORMAL)/mutant_$(1) mutant_$(1).sby $(3) > ../$(FORMAL)/mutant_$(1)_$(word 1,$(3)).log 2>&1 || true
	for task in $(3); do \
	  verdict=$$(cut -d' ' -f1 $(FORMAL)/mutant_$(1)_$$task/status 2>/dev/null); \
	  echo "mutant $(1) $$task: $${verdict:-no verdict}"; \
	  test "$$verdict" = $(2) || exit 1; \
	done
endef

# Both grades share build/formal (formal/mutant_0.sby names its mutant there), and make
# signoff-all runs the grades side by side: each target holds a lock on the folder while it runs
FORMAL_LOCK = flock $(FORMAL).lock $(MAKE) --no-print-directory

check-mutant-proofs:
	@mkdir -p $(FORMAL)
	$(FORMAL_LOCK) check-mutant-proofs-locked

check-mutant-proofs-bad:
	@mkdir -p $(FORMAL)
	$(FORMAL_LOCK) check-mutant-proofs-bad-locked

check-mutant-proofs-locked:
	$(PYTHON) formal/mutants.py 0 $(FORMAL)/mutants/0
	$(call mutant_sby,0,PASS,context miter)
	$(call mutant_equiv,25,25,EQUIVALENT,0)
	$(call mutant_equiv,28,28,EQUIVALENT,0)

# The same machinery on mutants that change an output: each must fail with a difference
check-mutant-proofs-bad-locked:
	$(PYTHON) formal/mutants.py 0-bad $(FORMAL)/mutants/0-bad
	$(call mutant_sby,0,FAIL,bad)
	test -s $(FORMAL)/mutant_0_bad/engine_0/trace.vcd
	$(call mutant_equiv,25-bad,25,NOT-EQUIVALENT,1)
	$(call mutant_equiv,28-bad,28,NOT-EQUIVALENT,1)

# make signoff runs the proofs and their failing case after the levels' own targets
SIGNOFF_TOP_TARGETS += check-mutant-proofs check-mutant-proofs-bad

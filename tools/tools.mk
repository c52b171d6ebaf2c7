# Tool command lines of the build (included by the Makefile)

# Synthesis: gatesyn with the project's script; argument words are OUT_DIR SDC FILES
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3)

# Layout stages: laypnr runs OpenROAD Tcl scripts; each log is scanned by the hook
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0 && tools/pnr_log_check.sh $(2)

# Equivalence: eqcheck, with a job written by tools/eqcheck_job.tcl
EQUIV_TOOL := eqcheck
EQUIV_JOB_SCRIPT := tools/eqcheck_job.tcl
EQUIV_PREPARE = tclsh $(EQUIV_JOB_SCRIPT) $(1) $(2) $(3)
EQUIV_RUN = cd $(1) && $(EQUIV_TOOL) --config job.yaml

# Reference for the equivalence check, written by the synthesis tool from the RTL
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(1) --remove-port scan_out --threads 8 $(foreach lib,$(2),--lib $(lib)) -o $(3) $(4)

# Simulation: poppy
SIM_TOOL := poppy

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version

# Every tool of the build must be on PATH before CI starts
TOOL_COMMANDS := $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) openroad signoff

tool-check:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; done

# Mutant proofs: the unit's RTL reference against the mutant's netlist, RVT cells only.
# Arguments: WORK TOP ORIGINAL_FILES MUTANT_FILES MODE; the status is eqcheck's exit code.
MUTANT_LIBS := $(foreach lib,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
  OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz,\
  $(PLATFORM_LIB)/asap7sc7p5t_$(lib))
MUTANT_EQUIV = mkdir -p $(1)/in \
  && $(SYNTH_TOOL) ref --top $(2) $(MUTANT_LIBS:%=--lib %) -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
  && $(SYNTH_TOOL) --top $(2) $(MUTANT_LIBS:%=--lib %) --threads 4 --same-polarity -o $(1)/in/net.v $(4) \
     > $(1)/synth.log 2>&1 \
  && tclsh tools/mutant_job.tcl $(1) $(2) $(5) $(MUTANT_LIBS) \
  && cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1

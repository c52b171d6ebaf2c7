# Tool command lines of the top's stages (included by flow/top/top.mk, after tools/tools.mk)

# Synthesis of the top; argument words are OUT_DIR SDC CHANNEL_LIB FILES
TOP_SYNTH_RUN = $(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth_top.tcl $(1) $(2) $(3) $(4)

# Cell counts of a netlist, with the partitions' timing view as their macro library
TOP_CELL_COUNTS = $(SYNTH_TOOL) -e "write_cell_counts -netlist $(1) -top sardoal_ldpc $(2)"

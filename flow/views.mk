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
$(foreach sdc,ldpc_channel ldpc_channel_shift,$(eval $(call view_copy,$(VIEWS)/ldpc_channel/$(sdc).sdc,constraints/$(sdc).sdc)))

# Top: the routed top's own files, and its timing view and LEF written one corner a session
# from its extracted wires
$(eval $(call view_copy,$(VIEWS)/sardoal_ldpc/sardoal_ldpc.gds,$(TOP)/sardoal_ldpc.gds))
$(eval $(call view_copy,$(VIEWS)/sardoal_ldpc/sardoal_ldpc.v,$(TOP_FINAL_V)))
$(eval $(call view_copy,$(VIEWS)/sardoal_ldpc/sardoal_ldpc.spef,$(TOP_SPEF)))
$(foreach sdc,sardoal_ldpc sardoal_ldpc_shift,$(eval $(call view_copy,$(VIEWS)/sardoal_ldpc/$(sdc).sdc,constraints/$(sdc).sdc)))

TOP_VIEWS := $(VIEWS)/sardoal_ldpc/sardoal_ldpc.lef $(VIEW_CORNERS:%=$(VIEWS)/sardoal_ldpc/sardoal_ldpc_%.lib)

$(TOP_VIEWS) &: $(TOP_FINAL_DEF) $(CHANNEL_VIEWS) $(ABSTRACT)/ldpc_channel.lef $(TOP_SDC) \
		flow/top/views.tcl $(TOP_FLOW)
	@mkdir -p $(VIEWS)/sardoal_ldpc
	for corner in $(VIEW_CORNERS); do \
	  $(TOP_ENV) VIEW_CORNER=$$corner VIEW_OUT=$(VIEWS)/sardoal_ldpc TOP_DEF=$(TOP_FINAL_DEF) \
	    $(call PNR_RUN,flow/top/views.tcl,$(VIEWS)/sardoal_ldpc/views_$$corner.log) || exit 1; \
	done

views: $(VIEW_FILES) $(TOP_VIEWS)

# make signoff writes them after the checks
SIGNOFF_TOP_TARGETS += views

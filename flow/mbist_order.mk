# Order of the MBIST status bits that cross into tck: the assertion status_before_running_falls
# of the MBIST controller, run in the top bench's MBIST and TAP tests on the RTL, and on a copy
# of the RTL with the previous order, in which running fell on the edge at which refused or done
# rose (included by the Makefile)

include tools/bench.mk

MBIST_ORDER := build/mbist_order
MBIST_ORDER_DESIGN := designs/sardoal_ldpc.json
MBIST_ORDER_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MBIST_ORDER_DESIGN)"))["files"]))')
MBIST_ORDER_MACROS := rtl/macros/fakeram7_256x32.sv rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv
MBIST_ORDER_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MBIST_ORDER_CELLS := $(addprefix $(MBIST_ORDER_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
MBIST_ORDER_BENCH := sardoal_ldpc_tb
MBIST_ORDER_BAD_PATCH := tests/cases/mbist_order/previous_order.patch
MBIST_ORDER_ASSERTION := u_mbist_ctrl\.status_before_running_falls
MBIST_ORDER_CHECK := scripts/run_check.sh
# The top bench's tests that start MBIST: refused starts from AXI (mbist) and from the TAP
# (tap), a whole run (mbist), and none (tap_parked)
MBIST_ORDER_TESTS := mbist tap tap_parked

.PHONY: mbist-order-bench mbist-order-bench-previous ci-mbist-order

$(MBIST_ORDER)/rtl/sources.list: $(MBIST_ORDER_RTL) $(MBIST_ORDER_MACROS) tb/$(MBIST_ORDER_BENCH).sv \
		$(MBIST_ORDER_DESIGN) flow/mbist_order.mk
	mkdir -p $(@D)
	printf '%s\n' $(MBIST_ORDER_CELLS) $(MBIST_ORDER_MACROS) $(MBIST_ORDER_RTL) tb/$(MBIST_ORDER_BENCH).sv > $@

# The RTL with the previous order. A hunk that does not apply exactly stops the build.
$(MBIST_ORDER)/previous/sources.list: $(MBIST_ORDER)/rtl/sources.list $(MBIST_ORDER_BAD_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp rtl/mbist_ctrl.sv $(@D)/rtl/
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(@D) -i $(CURDIR)/$(MBIST_ORDER_BAD_PATCH)
	sed 's|^rtl/mbist_ctrl.sv$$|$(@D)/rtl/mbist_ctrl.sv|' $< > $@
	grep -qx '$(@D)/rtl/mbist_ctrl.sv' $@

# Each test passes on the RTL, and the assertion never fires
mbist-order-bench: $(MBIST_ORDER_TESTS:%=$(MBIST_ORDER)/rtl/%.run)
	@echo "mbist-order-bench: $(words $(MBIST_ORDER_TESTS)) runs passed ($(MBIST_ORDER_TESTS))"

$(MBIST_ORDER)/rtl/%.run: $(MBIST_ORDER)/rtl/sources.list FORCE
	$(MBIST_ORDER_CHECK) pass $(@D)/$*.log 'BENCH PASS' -- \
	  $(call BENCH_SIM,$<,$(MBIST_ORDER_BENCH),+test=$*)
	! grep -E '$(MBIST_ORDER_ASSERTION)' $(@D)/$*.log

# On the previous order the bench's own checks pass and the assertion alone fails the run: twice
# in test mbist (the refused AXI start and the end of the run), once in test tap (the refused
# TAP start)
mbist-order-bench-previous: $(MBIST_ORDER)/previous/sources.list
	$(MBIST_ORDER_CHECK) fail $(MBIST_ORDER)/previous/mbist.log '$(MBIST_ORDER_ASSERTION)' -- \
	  $(call BENCH_SIM,$<,$(MBIST_ORDER_BENCH),+test=mbist)
	test "$$(grep -cE '$(MBIST_ORDER_ASSERTION)' $(MBIST_ORDER)/previous/mbist.log)" -eq 2
	grep -qx 'BENCH PASS' $(MBIST_ORDER)/previous/mbist.log
	$(MBIST_ORDER_CHECK) fail $(MBIST_ORDER)/previous/tap.log '$(MBIST_ORDER_ASSERTION)' -- \
	  $(call BENCH_SIM,$<,$(MBIST_ORDER_BENCH),+test=tap)
	test "$$(grep -cE '$(MBIST_ORDER_ASSERTION)' $(MBIST_ORDER)/previous/tap.log)" -eq 1
	grep -qx 'BENCH PASS' $(MBIST_ORDER)/previous/tap.log

ci-mbist-order:
	$(MAKE) --no-print-directory mbist-order-bench
	$(MAKE) --no-print-directory mbist-order-bench-previous

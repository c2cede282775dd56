# ----------------------------------------------------------------------------
# views_check.mk : own checks of the abstract and timing models
# ----------------------------------------------------------------------------
# Included after handoff.mk. The checks judge the views that are in
# HANDOFF_CHECK_DIR and do not build them, so make views comes first.
# VIEW_CHECKS_DEF names the routed DEF that the views were written from.

VIEW_CHECKS_DEF     ?= $(LAYOUT_DIR)/$(VIEWS_STAGE).def
VIEW_CHECKS_THREADS ?= 4
VIEW_CHECKS_DIR     := $(BUILD)/view_checks
VIEW_CASE_DIR       := $(ROOT)/tests/cases/views
VIEW_CASE_WORK      := $(VIEW_CHECKS_DIR)/case
VIEW_CASE_CORNER    := ss_100C_1v60

VIEW_TIMING_ARGS = --sdc $(SDC_FUNC) --kit-libs $(KIT_REF)/sky130_fd_sc_hd/lib --sram-libs $(SRAM_FLOW_LIBS) \
                   --threads $(VIEW_CHECKS_THREADS)

.PHONY: view-checks view-checks-case

# Both checks run, and the target fails when either does.
view-checks:
	@mkdir -p $(VIEW_CHECKS_DIR)
	@cd $(ROOT); status=0; \
	/usr/bin/time -f 'abstract: %e s' -o $(VIEW_CHECKS_DIR)/abstract.time \
	    $(PYTHON) scripts/check_abstract.py --lef $(HANDOFF_CHECK_DIR)/rxm.lef --def $(VIEW_CHECKS_DEF) \
	    --netlist $(HANDOFF_CHECK_DIR)/rxm.v > $(VIEW_CHECKS_DIR)/abstract.log 2>&1 || status=1; \
	cat $(VIEW_CHECKS_DIR)/abstract.log $(VIEW_CHECKS_DIR)/abstract.time; \
	/usr/bin/time -f 'timing model: %e s, %M kB' -o $(VIEW_CHECKS_DIR)/timing_model.time \
	    $(PYTHON) scripts/check_timing_model.py $(VIEW_TIMING_ARGS) --views $(HANDOFF_CHECK_DIR) \
	    --work $(VIEW_CHECKS_DIR)/timing_model > $(VIEW_CHECKS_DIR)/timing_model.log 2>&1 || status=1; \
	cat $(VIEW_CHECKS_DIR)/timing_model.log $(VIEW_CHECKS_DIR)/timing_model.time; \
	exit $$status

# Each check must be seen to fail. The abstract case is a small block whose
# LEF has a wrong size, a pin on another edge, a pin on another layer, a
# wrong direction, a lost pin, a supply shape on met4, a lost strap and a
# short strap; every MISS line must be the expected one. The model case
# shifts, in a copy of the slow model, one sample input's setup arcs by
# 100 ps, one stream output's delay arcs by 50 ps, one reset's setup arcs by
# 100 ps and the core clock's largest insertion by 50 ps, and each group must
# name its shifted port.
view-checks-case:
	@rm -rf $(VIEW_CASE_WORK) && mkdir -p $(VIEW_CASE_WORK)
	@cd $(ROOT) && if $(PYTHON) scripts/check_abstract.py --lef $(VIEW_CASE_DIR)/bad.lef \
	    --def $(VIEW_CASE_DIR)/abstract.def --netlist $(VIEW_CASE_DIR)/abstract.v > $(VIEW_CASE_WORK)/abstract.log 2>&1; then \
	    cat $(VIEW_CASE_WORK)/abstract.log; echo "view-checks-case: the bad abstract passed"; exit 1; fi
	@cat $(VIEW_CASE_WORK)/abstract.log
	@grep '^MISS' $(VIEW_CASE_WORK)/abstract.log > $(VIEW_CASE_WORK)/abstract_misses.txt || true
	@if diff -u $(VIEW_CASE_DIR)/expected_abstract.txt $(VIEW_CASE_WORK)/abstract_misses.txt; then \
	    echo "view-checks-case: the bad abstract fails with the expected misses"; \
	else echo "view-checks-case: abstract misses differ from the expected list"; exit 1; fi

	@awk -v pin='smp_i[3]' -v type=setup_rising -v shift=0.100 -f $(VIEW_CASE_DIR)/shift_arc.awk \
	    $(HANDOFF_CHECK_DIR)/rxm_$(VIEW_CASE_CORNER).lib > $(VIEW_CASE_WORK)/setup_shifted.lib
	@awk -v pin=rx_tvalid -v type=rising_edge -v shift=0.050 -f $(VIEW_CASE_DIR)/shift_arc.awk \
	    $(VIEW_CASE_WORK)/setup_shifted.lib > $(VIEW_CASE_WORK)/output_shifted.lib
	@awk -v pin=rst_smp_n -v type=setup_rising -v shift=0.100 -f $(VIEW_CASE_DIR)/shift_arc.awk \
	    $(VIEW_CASE_WORK)/output_shifted.lib > $(VIEW_CASE_WORK)/reset_shifted.lib
	@awk -v pin=clk_core -v type=max_clock_tree_path -v shift=0.050 -f $(VIEW_CASE_DIR)/shift_arc.awk \
	    $(VIEW_CASE_WORK)/reset_shifted.lib > $(VIEW_CASE_WORK)/rxm_$(VIEW_CASE_CORNER).lib
	@cd $(ROOT) && if $(PYTHON) scripts/check_timing_model.py $(VIEW_TIMING_ARGS) --views $(HANDOFF_CHECK_DIR) \
	    --corners $(VIEW_CASE_CORNER) --model $(VIEW_CASE_CORNER)=$(VIEW_CASE_WORK)/rxm_$(VIEW_CASE_CORNER).lib \
	    --work $(VIEW_CASE_WORK)/timing_model > $(VIEW_CASE_WORK)/timing_model.log 2>&1; then \
	    cat $(VIEW_CASE_WORK)/timing_model.log; echo "view-checks-case: the shifted model passed"; exit 1; fi
	@cat $(VIEW_CASE_WORK)/timing_model.log
	@while IFS='|' read -r group where; do \
	    label=$$(printf '%-16s' "$$group"); \
	    if ! grep -F "MISS  $(VIEW_CASE_CORNER)  $$label " $(VIEW_CASE_WORK)/timing_model.log | grep -q -F " ps at $$where "; then \
	        echo "view-checks-case: no miss of $$group at $$where"; exit 1; fi; \
	done < $(VIEW_CASE_DIR)/expected_model.txt
	@echo "view-checks-case: the shifted model fails at each shifted port"

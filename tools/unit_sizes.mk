# ----------------------------------------------------------------------------
# unit_sizes.mk : cells and registers of each unit
# ----------------------------------------------------------------------------
# make unit-sizes, or make -f tools/unit_sizes.mk unit-sizes alone.

ifndef SYNTH_NETLIST
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

UNIT_SIZES_DIR   := $(BUILD)/unit_sizes
UNIT_SIZES_SDC   := $(UNIT_SIZES_DIR)/rxm_units.sdc
UNIT_SIZES_TABLE := $(UNIT_SIZES_DIR)/units.tsv
UNIT_SIZES_RST   := $(UNIT_SIZES_DIR)/table.rst

UNIT_SIZES_INPUTS = $(SYNTH_INPUTS) $(SYNTH_NETLIST) $(SYNTH_SDC) $(TOOLS_DIR)/unit_sizes.tcl

$(UNIT_SIZES_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(SYNTH_SDC) content_stamp_force
	$(call content_stamp,$(UNIT_SIZES_INPUTS),MF_TAPS=$(MF_TAPS) LIBRARY_DIRS=$(SYNTH_LIBRARY_DIRS),$(GATESYN))

# The units keep their borders, so the names that the constraints give inside
# a unit take a / behind the unit instance (u_apb_regs/u_core.*). A name that
# then finds nothing is an error, because its exception would be lost and
# the run timed otherwise than the flat one.
$(UNIT_SIZES_TABLE): $(UNIT_SIZES_DIR)/inputs.sha256
	@rm -f $@ $(UNIT_SIZES_RST)
	sed -e 's/\([{ ]\)\(u_[a-z0-9_]*\)\./\1\2\//g' $(SYNTH_SDC) > $(UNIT_SIZES_SDC)
	cd $(ROOT) && \
	SYNTH_OUT=$(UNIT_SIZES_DIR) \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_LIBRARY_DIRS="$(SYNTH_LIBRARY_DIRS)" \
	SYNTH_MF_TAPS=$(MF_TAPS) \
	SYNTH_SDC=$(UNIT_SIZES_SDC) \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_DONT_USE=$(LIB_DIR)/dont_use.tcl \
	SYNTH_LIB_SLOW=$(LIB_SLOW) \
	SYNTH_LIB_MACROS="$(SRAM_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) --run-record $(UNIT_SIZES_DIR)/run_record.txt $(TOOLS_DIR)/unit_sizes.tcl > $(UNIT_SIZES_DIR)/synth.log 2>&1 \
	    || { tail -20 $(UNIT_SIZES_DIR)/synth.log; rm -f $@; exit 1; }
	@if grep 'SDC-002' $(UNIT_SIZES_DIR)/synth.log; then \
	    echo "unit_sizes: a constraint found nothing under the kept units"; rm -f $@; exit 1; fi
	@flat=$$(sed -n 's/^synth: \([0-9]*\) clock gates.*/\1/p' $(SYNTH_DIR)/synth.log); \
	units=$$(sed -n 's/^unit_sizes: \([0-9]*\) clock gates.*/\1/p' $(UNIT_SIZES_DIR)/synth.log); \
	if [ -z "$$flat" ] || [ "$$flat" != "$$units" ]; then \
	    echo "unit_sizes: '$$units' kept cells against '$$flat' in the flat run"; rm -f $@; exit 1; fi
	@grep -E 'Note: \[FLOW-040\]|^unit_sizes:' $(UNIT_SIZES_DIR)/synth.log

$(UNIT_SIZES_RST): $(UNIT_SIZES_TABLE) $(SYNTH_NETLIST) $(ROOT)/scripts/unit_table.py
	$(PYTHON) $(ROOT)/scripts/unit_table.py --units $(UNIT_SIZES_TABLE) --flat $(SYNTH_NETLIST) \
	    --liberty $(LIB_SLOW) $(foreach lib,$(SRAM_LIBS),--macro-liberty $(lib)) --out $@

.PHONY: unit-sizes
unit-sizes: $(UNIT_SIZES_RST)

# ----------------------------------------------------------------------------
# tools.mk : tool commands and the rules of the tool steps
# ----------------------------------------------------------------------------

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(TOOLS_DIR)/..)
BUILD     ?= $(ROOT)/build

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
PYTHON   ?= python3
GATESYN  ?= gatesyn
EQCHECK  ?= eqcheck

SYNTH_THREADS   ?= 8
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S  ?= 3600

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
KIT_REF   := $(PDK_ROOT)/sky130A/libs.ref
LIB_SLOW  := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST  := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYP   := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
# The platform's LEFs, which sign-off reads too. The kit's cell LEF gives the
# diode a gate area besides its diffusion, so the router's antenna check
# passed nets that sign-off failed (runs R3 and R4).
TECH_LEF  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS  := $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sky130_sram_macros/lib/$(name)_TT_1p8V_25C.lib)
SRAM_LEFS  := $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sky130_sram_macros/lef/$(name).lef)

# ----------------------------------------------------------------------------
# Folders and design inputs
# ----------------------------------------------------------------------------
LIB_DIR     := $(BUILD)/lib
SYNTH_DIR   := $(BUILD)/synth
EQCHECK_DIR := $(BUILD)/eqcheck

RTL_FILES       := $(sort $(wildcard $(ROOT)/rtl/*.sv))
SDC_FUNC        := $(ROOT)/constraints/rxm_func.sdc
SDC_SHIFT       := $(ROOT)/constraints/rxm_shift.sdc
SDC_CROSSINGS   := $(ROOT)/constraints/rxm_crossings.sdc
SDC_HELPER_DIR  := /opt/signoff

# matched-filter taps a cycle, 16, 32 or 64
MF_TAPS ?= 16

# Folders of modules that rtl/ lacks, for trial builds while units are missing.
SYNTH_LIBRARY_DIRS ?=
SYNTH_LIBRARY_FILES = $(foreach folder,$(SYNTH_LIBRARY_DIRS),$(wildcard $(folder)/*.sv))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates.
# Each stage keeps STAGE_DIR/inputs.sha256 with the sha256 of every input
# file and one line for each setting; the file is rewritten only when that
# text changes, and the stage's outputs depend on it alone.
#   $(1) input files   $(2) settings, NAME=VALUE words   $(3) version commands
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) && printf 'setting %s\n' $(2) $(foreach command,$(3),&& printf 'version %s\n' "$$($(command) --version 2>&1 | head -1)"); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: content_stamp_force
content_stamp_force:

# ----------------------------------------------------------------------------
# Cell list and macro views
# ----------------------------------------------------------------------------
CELL_LIST      := $(LIB_DIR)/approved_cells.txt
CELL_LIST_OUT  := $(CELL_LIST) $(LIB_DIR)/physical_cells.txt $(LIB_DIR)/dont_use.txt $(LIB_DIR)/dont_use.tcl
SRAM_FLOW_LIBS := $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/sram/$(name)_TT_1p8V_25C.lib)
SRAM_FLOW_LEFS := $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/sram/$(name).lef)

$(LIB_DIR)/inputs.sha256: content_stamp_force
	$(call content_stamp,$(ROOT)/scripts/cell_list.py $(LIB_SLOW) $(LIB_FAST) $(LIB_TYP) $(CELL_LEF) $(SRAM_LIBS) $(SRAM_LEFS))

$(CELL_LIST_OUT) &: $(LIB_DIR)/inputs.sha256
	$(PYTHON) $(ROOT)/scripts/cell_list.py --out $(LIB_DIR)

# The flow reads the SRAMs without their 40 ps pin limit, which stops repair
# at the slow corner. The constraints hold those pins to the design's limit.
$(LIB_DIR)/sram/%.lib: $(LIB_DIR)/inputs.sha256
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $(KIT_REF)/sky130_sram_macros/lib/$*.lib > $@
	@if grep -q 'max_transition *: *0\.04' $@; then echo "sram view: 40 ps limit left in $@"; exit 1; fi

# The macro LEFs give no antenna values, so the router would not see the
# gate area behind an SRAM input. Each input pin gets one in the flow's copy.
$(LIB_DIR)/sram/%.lef: $(LIB_DIR)/inputs.sha256
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;"; added++ } \
	    END { if (added == 0) exit 1 }' $(KIT_REF)/sky130_sram_macros/lef/$*.lef > $@ \
	    || { echo "sram view: no input pin in $*.lef"; rm -f $@; exit 1; }
	@test $$(grep -c ANTENNAGATEAREA $@) = $$(grep -c 'DIRECTION INPUT' $@) \
	    || { echo "sram view: an input of $@ has no gate area"; rm -f $@; exit 1; }

.PHONY: cell_list
cell_list: $(CELL_LIST_OUT) $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS)

# The cell check must be seen to fail on a netlist and a DEF with removed cells.
.PHONY: cell_list_case
cell_list_case: $(CELL_LIST_OUT)
	@cd $(ROOT) && for file in tests/cases/cell_list/bad_cells.v tests/cases/cell_list/bad_cells.def; do \
	    if $(PYTHON) scripts/check_cells.py --approved $(CELL_LIST) --physical $(LIB_DIR)/physical_cells.txt $$file > $(LIB_DIR)/case.log; then \
	        cat $(LIB_DIR)/case.log; echo "cell_list_case: $$file passed the check"; exit 1; fi; \
	    cat $(LIB_DIR)/case.log; \
	    awk '$$1 == "unapproved" {print $$2}' $(LIB_DIR)/case.log >> $(LIB_DIR)/case_offenders.new; \
	done; \
	LC_ALL=C sort $(LIB_DIR)/case_offenders.new > $(LIB_DIR)/case_offenders.txt; rm -f $(LIB_DIR)/case_offenders.new; \
	if LC_ALL=C sort tests/cases/cell_list/expected.txt | diff -u - $(LIB_DIR)/case_offenders.txt; then \
	    echo "cell_list_case: both cases fail with the expected cells"; \
	else echo "cell_list_case: offenders differ from the expected list"; exit 1; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_NETLIST := $(SYNTH_DIR)/rxm.v
SYNTH_SDC     := $(SYNTH_DIR)/rxm.sdc
SYNTH_INPUTS   = $(RTL_FILES) $(SYNTH_LIBRARY_FILES) $(SDC_FUNC) $(SDC_CROSSINGS) $(SDC_HELPER_DIR)/sdc.tcl \
                 $(TOOLS_DIR)/synth.tcl $(LIB_SLOW) $(SRAM_LIBS) $(TECH_LEF) $(LIB_DIR)/dont_use.tcl \
                 $(CELL_LIST) $(ROOT)/scripts/check_cells.py

$(SYNTH_DIR)/inputs.sha256: $(CELL_LIST_OUT) content_stamp_force
	$(call content_stamp,$(SYNTH_INPUTS),MF_TAPS=$(MF_TAPS) LIBRARY_DIRS=$(SYNTH_LIBRARY_DIRS),$(GATESYN))

# The flow gets one SDC file: the functional constraints with the crossings
# written in, since the layout does not run from the project's root.
$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_NETLIST) $(SYNTH_SDC)
	cd $(ROOT) && \
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_LIBRARY_DIRS="$(SYNTH_LIBRARY_DIRS)" \
	SYNTH_MF_TAPS=$(MF_TAPS) \
	SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_DONT_USE=$(LIB_DIR)/dont_use.tcl \
	SYNTH_LIB_SLOW=$(LIB_SLOW) \
	SYNTH_LIB_MACROS="$(SRAM_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run_record.txt $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_NETLIST); exit 1; }
	@grep -E 'Note: \[FLOW-04[06]\]|synth:' $(SYNTH_DIR)/synth.log || true
	cd $(ROOT) && $(PYTHON) scripts/check_cells.py --approved $(CELL_LIST) --physical $(LIB_DIR)/physical_cells.txt $(SYNTH_NETLIST) \
	    || { rm -f $(SYNTH_NETLIST); exit 1; }
	sed -e '/^source constraints\/rxm_crossings.sdc/{r $(SDC_CROSSINGS)' -e 'd;}' $(SDC_FUNC) > $(SYNTH_SDC)
	@if grep -q '^source constraints/' $(SYNTH_SDC); then echo "synth: $(SYNTH_SDC) still sources a project file"; exit 1; fi

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# make eqcheck NETLIST=path proves that netlist equal to the RTL. A netlist
# with scan flops is compared with scan_en held at 0 and the scan outputs
# taken off both designs. The checker refuses linked paths and inputs in its
# working folder, so it runs in the real folder with its inputs in in/.
NETLIST      ?= $(SYNTH_NETLIST)
EQCHECK_NET   = $(abspath $(NETLIST))
EQCHECK_NAME  = $(basename $(notdir $(NETLIST)))
EQCHECK_RUN   = $(EQCHECK_DIR)/$(EQCHECK_NAME)
EQCHECK_SCAN  = $(shell grep -q -E 'sky130_fd_sc_hd__s(e)?df' $(EQCHECK_NET) 2>/dev/null && echo 1 || echo 0)

EQCHECK_INPUTS = $(EQCHECK_NET) $(RTL_FILES) $(SYNTH_LIBRARY_FILES) $(LIB_SLOW) $(SRAM_LIBS) \
                 $(SYNTH_DIR)/inputs.sha256 $(TOOLS_DIR)/eqcheck/write_job.py $(LIB_DIR)/physical_cells.txt

$(EQCHECK_RUN)/inputs.sha256: $(EQCHECK_NET) $(SYNTH_NETLIST) $(CELL_LIST_OUT) content_stamp_force
	$(call content_stamp,$(EQCHECK_INPUTS),MF_TAPS=$(MF_TAPS) SCAN=$(EQCHECK_SCAN) LIBRARY_DIRS=$(SYNTH_LIBRARY_DIRS),$(GATESYN) $(EQCHECK))

# Only exit 0 passes: 1 is a difference and 2 no answer.
$(EQCHECK_RUN)/passed: $(EQCHECK_RUN)/inputs.sha256
	@real=$$(realpath $(EQCHECK_RUN)) && rm -rf $$real/in $$real/passed && mkdir -p $$real/in && \
	cp -r $$(realpath $(SYNTH_DIR)/stages) $$real/in/stages && \
	cd $(ROOT) && \
	$(GATESYN) ref --top rxm --lib $(LIB_SLOW) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	    -G MF_TAPS_PER_CYCLE=$(MF_TAPS) $(foreach folder,$(SYNTH_LIBRARY_DIRS),-y $(folder)) \
	    $(if $(filter 1,$(EQCHECK_SCAN)),--remove-port scan_out) \
	    --findings $$real/in/findings.txt -o $$real/in/ref.v $(RTL_FILES) > $$real/ref.log 2>&1 \
	    || { cat $$real/ref.log; exit 1; } && \
	$(PYTHON) $(TOOLS_DIR)/eqcheck/write_job.py --netlist $(EQCHECK_NET) --folder $$real --scan $(EQCHECK_SCAN) \
	    --physical $(LIB_DIR)/physical_cells.txt --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S) \
	    --libs $(LIB_SLOW) $(SRAM_LIBS) && \
	cd $$real && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -E 'Verdict|PASS|diagnosis' $$real/eqcheck.out | head -12; \
	echo "eqcheck: $(EQCHECK_NET) exit $$status"; \
	if [ $$status -eq 0 ]; then cp $$real/inputs.sha256 $$real/passed; fi; \
	exit $$status

.PHONY: eqcheck equivalence
eqcheck: $(EQCHECK_RUN)/passed

# the names that the rest of the project uses
EQUIVALENCE_DIR := $(EQCHECK_DIR)
equivalence: eqcheck

# ----------------------------------------------------------------------------
# Testbench in the event simulator
# ----------------------------------------------------------------------------
POPPY       ?= poppy
SIM_DIR     := $(BUILD)/bench_sim
SIM_RUNS    := $(shell grep -v '^\s*$$' $(ROOT)/tb/runs.txt | tr ' ' '~')

.PHONY: bench-sim

# Every run of tb/runs.txt in four-state simulation; a run passes when the
# simulator exits 0 and the bench's last verdict is BENCH PASS.
bench-sim:
	@mkdir -p $(SIM_DIR)/logs
	@{ printf '%s\n' $(RTL_FILES) $(ROOT)/tb/models/kit_cells.sv $(ROOT)/tb/models/sram_macros.sv \
	    +incdir+$(ROOT)/tb $(ROOT)/tb/rxm_tb.sv; } > $(SIM_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	    args=$$(echo $$run | tr '~' ' '); name=$$(echo $$args | sed 's/[+ ]//g; s/=/-/g'); \
	    (cd $(ROOT) && timeout 300 $(POPPY) sim -f $(SIM_DIR)/files.f --top rxm_tb $$args +period_ns=12.5) \
	        > $(SIM_DIR)/logs/$$name.log 2>&1; rc=$$?; \
	    last=$$(grep -E 'BENCH (PASS|FAIL)' $(SIM_DIR)/logs/$$name.log | tail -1); \
	    if [ $$rc = 0 ] && echo "$$last" | grep -q 'BENCH PASS'; then passed=$$((passed+1)); echo "PASS  $$args"; \
	    else failed=$$((failed+1)); echo "FAIL  $$args  ($(SIM_DIR)/logs/$$name.log)"; fi; \
	done; \
	echo "bench-sim: $$passed passed, $$failed failed"; test $$failed = 0

# ----------------------------------------------------------------------------
# power.mk : armed-idle against full-analysis power of a netlist
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# NETLIST names the netlist, for example
#   make power-idle NETLIST=build/layout/10_final.v SPEF=build/layout/10_final.spef
# NETLIST also selects the equivalence check's netlist, whose default is the
# synthesized one, so the default here is taken only when NETLIST is not given.
# Without SPEF the parasitics are estimated from the DEF of the same stage.
POWER_NETLIST := $(abspath $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(BUILD)/layout/10_final.v))
POWER_STAGE   := $(basename $(notdir $(POWER_NETLIST)))
POWER_DEF     := $(abspath $(if $(DEF),$(DEF),$(basename $(POWER_NETLIST)).def))
POWER_SPEF    := $(if $(SPEF),$(abspath $(SPEF)))
POWER_DIR     := $(BUILD)/power/$(POWER_STAGE)
POWER_REPORT_DIR = $(POWER_DIR)/report_$(POWER_CORNER)

# The limit is the specification's. The trace holds every net of the
# netlist, so all pins should be annotated: a trace of another netlist or
# scope annotates almost none, while the 1% left covers cells without a
# simulation port. An unannotated pin gets the activity that the timer
# propagates from its annotated inputs.
POWER_LIMIT_PCT    := 15
POWER_COVERAGE_PCT := 99

POWER_THREADS ?= 4
POWER_TIMEOUT ?= 1800
OPENROAD      ?= openroad
TCLSH         ?= tclsh

POWER_KIT_VERILOG := $(KIT_REF)/sky130_fd_sc_hd/verilog
POWER_MODELS      := $(POWER_KIT_VERILOG)/primitives.v $(POWER_KIT_VERILOG)/sky130_fd_sc_hd.v $(ROOT)/tb/models/sram_macros.sv
POWER_BENCH       := $(ROOT)/tb/rxm_tb.sv $(wildcard $(ROOT)/tb/rxm_tb_*.svh) $(ROOT)/tb/power_window.sv
POWER_CASES       := $(wildcard $(ROOT)/tests/cases/noise_only/* $(ROOT)/tests/cases/workload_*/*)

# Functional cell models without timing checks. Flops and latches get 1 ns
# from clock to output, so no flop-to-flop path can race the clock tree,
# whose buffers have none. The bench holds the scan ports at 0.
POWER_SIM_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --timescale 1ns/1ps --threads $(POWER_THREADS)

POWER_LEFS   := $(TECH_LEF) $(CELL_LEF) $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sky130_sram_macros/lef/$(name).lef)
# The corner is typical or slow. The macros have a typical view only, so
# their share is the same estimate at both.
POWER_CORNER ?= typical
POWER_LIBS   := $(if $(filter slow,$(POWER_CORNER)),$(LIB_SLOW),$(LIB_TYP)) $(SRAM_LIBS)
POWER_RC     := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
POWER_LAYOUT := $(if $(POWER_SPEF),$(POWER_SPEF),$(POWER_DEF))

# ----------------------------------------------------------------------------
# Simulations of the netlist
# ----------------------------------------------------------------------------
# Each run goes twice: once whole, for the bench's verdict on the netlist
# and the bounds of its window, and once traced from the start of the
# window to its end, where the tracer stops the run.
.PHONY: power-idle power-idle-case power-idle-sims

$(POWER_DIR)/sim.sha256: content_stamp_force
	$(call content_stamp,$(POWER_NETLIST) $(POWER_MODELS) $(POWER_BENCH) $(POWER_CASES),OPTIONS=$(POWER_SIM_OPTIONS),$(POPPY))

$(POWER_DIR)/files.f: $(POWER_DIR)/sim.sha256
	@printf '%s\n' $(POWER_MODELS) $(POWER_NETLIST) +incdir+$(ROOT)/tb $(ROOT)/tb/rxm_tb.sv > $@

# $(1) log, $(2) run, $(3) more options. The status goes to LOG.status and
# the wall time to LOG.seconds, for the verdict to judge.
define power_sim
	@start=$$(date +%s); \
	cd $(ROOT) && timeout $(POWER_TIMEOUT) $(POPPY) sim -f $(POWER_DIR)/files.f $(POWER_SIM_OPTIONS) --top rxm_tb $(3) \
	    +test=$(2) +period_ns=12.5 > $(1) 2>&1; \
	echo $$? > $(1).status; \
	echo $$(( $$(date +%s) - start )) > $(1).seconds; \
	echo "power: $(notdir $(1)) exit $$(cat $(1).status), $$(cat $(1).seconds) s"
endef

$(POWER_DIR)/armed_idle.log: $(POWER_DIR)/files.f
	$(call power_sim,$@,armed_idle)

$(POWER_DIR)/workload.log: $(POWER_DIR)/files.f
	$(call power_sim,$@,workload)

$(POWER_DIR)/idle.vcd: $(POWER_DIR)/files.f
	@rm -f $@
	$(call power_sim,$(POWER_DIR)/idle_trace.log,armed_idle,$(ROOT)/tb/power_window.sv --top power_window \
	    +power_window=idle +power_trace=$@)
	@test -s $@ || { echo "power: no trace $@"; exit 1; }

$(POWER_DIR)/analysis.vcd: $(POWER_DIR)/files.f
	@rm -f $@
	$(call power_sim,$(POWER_DIR)/analysis_trace.log,workload,$(ROOT)/tb/power_window.sv --top power_window \
	    +power_window=analysis +power_trace=$@)
	@test -s $@ || { echo "power: no trace $@"; exit 1; }

power-idle-sims: $(POWER_DIR)/armed_idle.log $(POWER_DIR)/workload.log $(POWER_DIR)/idle.vcd $(POWER_DIR)/analysis.vcd

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------
# $(1) window name, $(2) activity file, $(3) scope of the design in it,
# $(4) folder of the reports
define power_report
	@mkdir -p $(4)
	cd $(ROOT) && \
	POWER_WINDOW=$(1) \
	POWER_ACTIVITY=$(2) \
	POWER_SCOPE=$(3) \
	POWER_OUT=$(4) \
	POWER_NETLIST=$(POWER_NETLIST) \
	POWER_DEF=$(POWER_DEF) \
	POWER_SPEF=$(POWER_SPEF) \
	POWER_LAYER_RC=$(POWER_RC) \
	POWER_SDC=$(SDC_FUNC) \
	POWER_LEFS="$(POWER_LEFS)" \
	POWER_LIBS="$(POWER_LIBS)" \
	POWER_THREADS=$(POWER_THREADS) \
	timeout $(POWER_TIMEOUT) $(OPENROAD) -no_init -threads $(POWER_THREADS) -exit $(ROOT)/scripts/power_ratio.tcl \
	    > $(4)/$(1).log 2>&1 \
	    || { grep -E 'POWER FAIL|Error' $(4)/$(1).log; rm -f $(4)/$(1).txt; exit 1; }
	@grep -E '^POWER (parasitics|pins_|cells_total)' $(4)/$(1).log
endef

# The netlist, DEF and SPEF are taken as they stand. They are named in the
# stamp, never as prerequisites, so that no layout stage is rebuilt here.
$(POWER_REPORT_DIR)/report.sha256: content_stamp_force
	$(call content_stamp,$(POWER_NETLIST) $(POWER_LAYOUT) $(POWER_LEFS) $(POWER_LIBS) $(POWER_RC) $(SDC_FUNC) \
	    $(SDC_CROSSINGS) $(ROOT)/scripts/power_ratio.tcl,SPEF=$(POWER_SPEF),$(OPENROAD))

$(POWER_REPORT_DIR)/idle.txt: $(POWER_DIR)/idle.vcd $(POWER_REPORT_DIR)/report.sha256
	$(call power_report,idle,$<,rxm_tb/dut,$(@D))

$(POWER_REPORT_DIR)/analysis.txt: $(POWER_DIR)/analysis.vcd $(POWER_REPORT_DIR)/report.sha256
	$(call power_report,analysis,$<,rxm_tb/dut,$(@D))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# $(1) idle report, $(2) idle run log, $(3) idle trace log, $(4) output
define power_check
	$(TCLSH) $(ROOT)/scripts/power_check.tcl -limit $(POWER_LIMIT_PCT) -coverage $(POWER_COVERAGE_PCT) \
	    -idle $(1) -idle-run $(2) -idle-trace $(3) \
	    -full $(POWER_REPORT_DIR)/analysis.txt -full-run $(POWER_DIR)/workload.log \
	    -full-trace $(POWER_DIR)/analysis_trace.log -corner $(POWER_CORNER) > $(4) 2>&1
endef

power-idle: power-idle-sims $(POWER_REPORT_DIR)/idle.txt $(POWER_REPORT_DIR)/analysis.txt
	@for log in armed_idle workload idle_trace analysis_trace; do \
	    echo "power: $$log simulated in $$(cat $(POWER_DIR)/$$log.log.seconds) s, exit $$(cat $(POWER_DIR)/$$log.log.status)"; done
	@$(call power_check,$(POWER_REPORT_DIR)/idle.txt,$(POWER_DIR)/armed_idle.log,$(POWER_DIR)/idle_trace.log,$(POWER_REPORT_DIR)/verdict.txt); \
	status=$$?; cat $(POWER_REPORT_DIR)/verdict.txt; exit $$status

# ----------------------------------------------------------------------------
# The check on bad inputs
# ----------------------------------------------------------------------------
# Two bad idle reports from the same traces: the full-analysis activity read
# as the idle window, which must miss the ratio and the trace, and the idle
# activity read under a scope that matches no net, which must miss the
# coverage. Each must fail with at least its expected misses.
POWER_CASE_DIR = $(POWER_DIR)/case_$(POWER_CORNER)

$(POWER_CASE_DIR)/swapped/idle.txt: $(POWER_DIR)/analysis.vcd $(POWER_REPORT_DIR)/report.sha256
	$(call power_report,idle,$<,rxm_tb/dut,$(@D))

$(POWER_CASE_DIR)/scope/idle.txt: $(POWER_DIR)/idle.vcd $(POWER_REPORT_DIR)/report.sha256
	$(call power_report,idle,$<,rxm_tb/bench,$(@D))

power-idle-case: power-idle-sims $(POWER_REPORT_DIR)/analysis.txt $(POWER_CASE_DIR)/swapped/idle.txt $(POWER_CASE_DIR)/scope/idle.txt
	@failed=0; \
	for case in swapped:idle_report,ratio scope:idle_coverage; do \
	    name=$${case%%:*}; expected=$$(echo $${case#*:} | tr ',' ' '); \
	    if $(call power_check,$(POWER_CASE_DIR)/$$name/idle.txt,$(POWER_DIR)/armed_idle.log,$(POWER_DIR)/idle_trace.log,$(POWER_CASE_DIR)/$$name/verdict.txt); then \
	        cat $(POWER_CASE_DIR)/$$name/verdict.txt; echo "power-idle-case: $$name passed the check"; failed=1; continue; fi; \
	    grep -E '^(MISS|POWER)' $(POWER_CASE_DIR)/$$name/verdict.txt; \
	    for key in $$expected; do \
	        grep -q "^MISS  $$key " $(POWER_CASE_DIR)/$$name/verdict.txt \
	            || { echo "power-idle-case: $$name lacks the miss $$key"; failed=1; }; \
	    done; \
	done; \
	if [ $$failed = 0 ]; then echo "power-idle-case: both bad inputs fail with their expected misses"; fi; \
	exit $$failed

# ----------------------------------------------------------------------------
# Clock network power of each window
# ----------------------------------------------------------------------------
# Tree cells, clock nets and register clock pins by branch, from the same
# netlist, parasitics and traces as the ratio. POWER_ACTIVITY_DIR may name
# the traces of another build, which are then taken as they stand.
.PHONY: power-clock power-clock-case

POWER_ACTIVITY_DIR ?= $(POWER_DIR)

# $(1) window name, $(2) activity file, $(3) scope of the design in it,
# $(4) folder of the reports
define clock_power_report
	@mkdir -p $(4)
	cd $(ROOT) && \
	POWER_WINDOW=$(1) \
	POWER_ACTIVITY=$(2) \
	POWER_SCOPE=$(3) \
	POWER_OUT=$(4) \
	POWER_NETLIST=$(POWER_NETLIST) \
	POWER_SPEF=$(POWER_SPEF) \
	POWER_SDC=$(SDC_FUNC) \
	POWER_LEFS="$(POWER_LEFS)" \
	POWER_LIBS="$(POWER_LIBS)" \
	POWER_COVERAGE_PCT=$(POWER_COVERAGE_PCT) \
	POWER_THREADS=$(POWER_THREADS) \
	timeout $(POWER_TIMEOUT) $(OPENROAD) -no_init -threads $(POWER_THREADS) -exit $(ROOT)/scripts/clock_power.tcl \
	    > $(4)/clock_$(1).log 2>&1 \
	    || { grep -E 'CLOCK POWER FAIL|Error' $(4)/clock_$(1).log; rm -f $(4)/clock_$(1).txt; exit 1; }
	@grep -E '^CLOCK POWER (clock_network|rest|cells_total)_mw' $(4)/clock_$(1).log
endef

$(POWER_REPORT_DIR)/clock_report.sha256: content_stamp_force
	$(call content_stamp,$(POWER_NETLIST) $(POWER_SPEF) $(POWER_LEFS) $(POWER_LIBS) $(SDC_FUNC) \
	    $(SDC_CROSSINGS) $(ROOT)/scripts/clock_power.tcl,SPEF=$(POWER_SPEF),$(OPENROAD))

$(POWER_REPORT_DIR)/clock_idle.txt: $(POWER_ACTIVITY_DIR)/idle.vcd $(POWER_REPORT_DIR)/clock_report.sha256
	$(call clock_power_report,idle,$<,rxm_tb/dut,$(@D))

$(POWER_REPORT_DIR)/clock_analysis.txt: $(POWER_ACTIVITY_DIR)/analysis.vcd $(POWER_REPORT_DIR)/clock_report.sha256
	$(call clock_power_report,analysis,$<,rxm_tb/dut,$(@D))

power-clock: $(POWER_REPORT_DIR)/clock_idle.txt $(POWER_REPORT_DIR)/clock_analysis.txt
	@echo "power-clock: $(POWER_CORNER), reports in $(POWER_REPORT_DIR)"

# The idle trace read under a scope that matches no net must fail on its
# annotation and leave no report.
power-clock-case: $(POWER_ACTIVITY_DIR)/idle.vcd
	@rm -rf $(POWER_CASE_DIR)/clock_scope
	@mkdir -p $(POWER_CASE_DIR)
	@if $(MAKE) --no-print-directory $(POWER_CASE_DIR)/clock_scope/clock_idle.txt > $(POWER_CASE_DIR)/clock_scope.log 2>&1; then \
	    cat $(POWER_CASE_DIR)/clock_scope.log; echo "power-clock-case: the wrong scope passed"; exit 1; fi
	@cat $(POWER_CASE_DIR)/clock_scope.log
	@grep -q '^CLOCK POWER FAIL: the VCD annotates ' $(POWER_CASE_DIR)/clock_scope.log \
	    || { echo "power-clock-case: no annotation failure"; exit 1; }
	@test ! -e $(POWER_CASE_DIR)/clock_scope/clock_idle.txt \
	    || { echo "power-clock-case: a report was left"; exit 1; }
	@echo "power-clock-case: the wrong scope fails on its annotation"

$(POWER_CASE_DIR)/clock_scope/clock_idle.txt: $(POWER_ACTIVITY_DIR)/idle.vcd $(POWER_REPORT_DIR)/clock_report.sha256
	$(call clock_power_report,idle,$<,rxm_tb/bench,$(@D))

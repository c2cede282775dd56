# ----------------------------------------------------------------------------
# gates.mk : scan shift and reset state simulations of the netlist
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# NETLIST and CHAINS name the netlist and its chain report, for example
#   make scan-shift NETLIST=build/layout/6_route.v CHAINS=build/layout/reports/scan_chains.txt
# NETLIST also selects the equivalence check's netlist, whose default is the
# synthesized one, so the default here is taken only when NETLIST is not given.
GATES_DIR     := $(BUILD)/gates
GATES_NETLIST := $(abspath $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(BUILD)/layout/10_final.v))
CHAINS        ?= $(BUILD)/layout/reports/scan_chains.txt
GATES_CHAINS  := $(abspath $(CHAINS))

KIT_VERILOG   := $(KIT_REF)/sky130_fd_sc_hd/verilog
KIT_MODELS    := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
GATES_TB_DIR  := $(ROOT)/tb/gates
GATES_CASE    := $(PYTHON) $(GATES_TB_DIR)/netlist_case.py

# Functional cell models without timing. Each flop and latch gets 1 ns from
# clock to output while clock buffers have none, so no flop-to-flop path can
# race the clock tree.
GATES_SIM_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --timescale 1ns/1ps --threads 4
GATES_TIMEOUT     ?= 1800

# scan margin, cycles shifted beyond the longest chain
SCAN_MARGIN ?= 100
SCAN_SEED   ?= 1

# ----------------------------------------------------------------------------
# Simulation runs
# ----------------------------------------------------------------------------
# $(1) log, $(2) top, $(3) sources and plusargs. The run never stops make:
# its exit status goes to LOG.status and its wall time to LOG.seconds.
define gates_sim
	@mkdir -p $(dir $(1))
	@start=$$(date +%s%N); \
	timeout $(GATES_TIMEOUT) $(POPPY) sim $(GATES_SIM_OPTIONS) $(3) --top $(2) > $(1) 2>&1; \
	echo $$? > $(1).status; \
	end=$$(date +%s%N); \
	awk -v start=$$start -v end=$$end 'BEGIN {printf "%.1f\n", (end - start) / 1e9}' > $(1).seconds
	@grep -v -i 'warning' $(1) | grep -E '^(chain|rx_|apb_|note|ERROR|SCAN|RESET|scan|reset)' || true
endef

# $(1) log, $(2) verdict word. Passes on exit 0 with a PASS verdict last.
define gates_passed
	@status=$$(cat $(1).status); verdict=$$(grep -E '^$(2) (PASS|FAIL)' $(1) | tail -1); \
	echo "$(notdir $(basename $(1))): exit $$status, $$(cat $(1).seconds) s, $${verdict:-no verdict}"; \
	test "$$status" = 0 && echo "$$verdict" | grep -q '^$(2) PASS'
endef

# $(1) log, $(2) verdict word. Passes only on a FAIL verdict from a run
# that finished, so a crash or a missing file never counts as the failure.
define gates_failed
	@status=$$(cat $(1).status); verdict=$$(grep -E '^$(2) (PASS|FAIL)' $(1) | tail -1); \
	echo "$(notdir $(basename $(1))): exit $$status, $$(cat $(1).seconds) s, $${verdict:-no verdict}"; \
	test "$$status" != 0 && echo "$$verdict" | grep -q '^$(2) FAIL'
endef

.PHONY: gates-inputs gates-netlist gates-chains scan-shift scan-shift-case reset-state reset-state-rtl reset-state-case

gates-netlist:
	@test -s $(GATES_NETLIST) || { echo "gates: netlist $(GATES_NETLIST) is missing"; exit 1; }
	@for model in $(KIT_MODELS) $(ROOT)/tb/models/sram_macros.sv; do \
	    test -s $$model || { echo "gates: model $$model is missing"; exit 1; }; done

# The chain report gives one line a chain: chain N CLOCK LENGTH flops ...
# Chains 0 to 5 must be on clk_core, 6 on clk_smp and 7 on pclk.
SCAN_PLUSARGS := $(GATES_DIR)/scan/chains.f

gates-chains:
	@test -s $(GATES_CHAINS) || { echo "gates: chain report $(GATES_CHAINS) is missing"; exit 1; }
	@mkdir -p $(GATES_DIR)/scan
	@awk 'BEGIN { split("clk_core clk_core clk_core clk_core clk_core clk_core clk_smp pclk", clock, " ") } \
	    $$1 == "chain" { \
	        if ($$2 !~ /^[0-7]$$/ || $$4 !~ /^[0-9]+$$/ || $$4 < 1) { print "gates: bad chain line: " $$0; bad = 1; next } \
	        if ($$3 != clock[$$2 + 1]) { print "gates: chain " $$2 " is on " $$3 ", not " clock[$$2 + 1]; bad = 1 } \
	        if ($$2 in seen) { print "gates: chain " $$2 " listed twice"; bad = 1 } \
	        seen[$$2] = 1; printf "+chain%d_length=%d\n", $$2, $$4 } \
	    END { for (chain = 0; chain < 8; chain++) if (!(chain in seen)) { print "gates: chain " chain " missing"; bad = 1 } \
	          exit bad }' $(GATES_CHAINS) > $(SCAN_PLUSARGS).new \
	    || { grep '^gates:' $(SCAN_PLUSARGS).new; rm -f $(SCAN_PLUSARGS).new; exit 1; }
	@mv -f $(SCAN_PLUSARGS).new $(SCAN_PLUSARGS)

gates-inputs: gates-netlist gates-chains

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
SCAN_TB      := $(GATES_TB_DIR)/scan_shift_tb.sv
SCAN_SOURCES  = $(KIT_MODELS) $(ROOT)/tb/models/sram_macros.sv
SCAN_ARGS     = -f $(SCAN_PLUSARGS) +margin=$(SCAN_MARGIN) +seed=$(SCAN_SEED)

scan-shift: gates-inputs
	@echo "scan-shift: $(GATES_NETLIST) with $(GATES_CHAINS)"
	$(call gates_sim,$(GATES_DIR)/scan/scan_shift.log,scan_shift_tb,$(SCAN_SOURCES) $(GATES_NETLIST) $(SCAN_TB) $(SCAN_ARGS))
	$(call gates_passed,$(GATES_DIR)/scan/scan_shift.log,SCAN SHIFT)

# Three faulty inputs, each of which the check must fail on: chain 3 with
# its 100th flop bypassed (one shorter than the report), scan_in[1] and
# scan_in[2] exchanged (two chains of equal length), and chain 5's length
# left out. The other chains must still pass, so the check names the fault.
SCAN_CASE := $(GATES_DIR)/scan_case

scan-shift-case: gates-inputs
	@mkdir -p $(SCAN_CASE)
	$(GATES_CASE) --netlist $(GATES_NETLIST) --out $(SCAN_CASE)/skip_link.v skip-link --chain 3 --position 100
	$(GATES_CASE) --netlist $(GATES_NETLIST) --out $(SCAN_CASE)/swap_inputs.v swap-inputs --chains 1 2
	grep -v '^+chain5_length=' $(SCAN_PLUSARGS) > $(SCAN_CASE)/missing_length.f
	$(call gates_sim,$(SCAN_CASE)/skip_link.log,scan_shift_tb,$(SCAN_SOURCES) $(SCAN_CASE)/skip_link.v $(SCAN_TB) $(SCAN_ARGS))
	$(call gates_failed,$(SCAN_CASE)/skip_link.log,SCAN SHIFT)
	@test "$$(grep -c '^chain .* FAIL$$' $(SCAN_CASE)/skip_link.log)" = 1 && grep -q '^chain 3 .* FAIL$$' $(SCAN_CASE)/skip_link.log \
	    || { echo "scan-shift-case: the bypassed link did not fail chain 3 alone"; exit 1; }
	$(call gates_sim,$(SCAN_CASE)/swap_inputs.log,scan_shift_tb,$(SCAN_SOURCES) $(SCAN_CASE)/swap_inputs.v $(SCAN_TB) $(SCAN_ARGS))
	$(call gates_failed,$(SCAN_CASE)/swap_inputs.log,SCAN SHIFT)
	@test "$$(grep -c '^chain .* FAIL$$' $(SCAN_CASE)/swap_inputs.log)" = 2 \
	    && grep -q '^chain 1 .* FAIL$$' $(SCAN_CASE)/swap_inputs.log && grep -q '^chain 2 .* FAIL$$' $(SCAN_CASE)/swap_inputs.log \
	    || { echo "scan-shift-case: the swapped inputs did not fail chains 1 and 2 alone"; exit 1; }
	$(call gates_sim,$(SCAN_CASE)/missing_length.log,scan_shift_tb,$(SCAN_SOURCES) $(GATES_NETLIST) $(SCAN_TB) -f $(SCAN_CASE)/missing_length.f +margin=$(SCAN_MARGIN) +seed=$(SCAN_SEED))
	$(call gates_failed,$(SCAN_CASE)/missing_length.log,SCAN SHIFT)
	@grep -q '^ERROR chain 5: no length given' $(SCAN_CASE)/missing_length.log \
	    || { echo "scan-shift-case: the missing length was not reported"; exit 1; }
	@echo "scan-shift-case: the check fails on all three faulty inputs"

# ----------------------------------------------------------------------------
# Reset state
# ----------------------------------------------------------------------------
RESET_TB     := $(GATES_TB_DIR)/reset_state_tb.sv
RESET_CYCLES ?= 400

reset-state: gates-netlist
	@echo "reset-state: $(GATES_NETLIST)"
	$(call gates_sim,$(GATES_DIR)/reset/reset_state.log,reset_state_tb,$(KIT_MODELS) $(ROOT)/tb/models/sram_macros.sv $(GATES_NETLIST) $(RESET_TB) +cycles=$(RESET_CYCLES))
	$(call gates_passed,$(GATES_DIR)/reset/reset_state.log,RESET STATE)

# The RTL runs with the file list of design.json and the kit and macro
# models of tb/models, in the same four-state simulator.
RESET_RTL_FILES = $(shell cd $(ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

reset-state-rtl:
	@files="$(RESET_RTL_FILES)"; test -n "$$files" || { echo "reset-state-rtl: no RTL files in design.json"; exit 1; }; \
	for file in $$files; do test -s $(ROOT)/$$file || { echo "reset-state-rtl: $$file is missing"; exit 1; }; done
	$(call gates_sim,$(GATES_DIR)/reset/reset_state_rtl.log,reset_state_tb,$(addprefix $(ROOT)/,$(RESET_RTL_FILES)) $(wildcard $(ROOT)/tb/models/*.sv) $(RESET_TB) +cycles=$(RESET_CYCLES))
	$(call gates_passed,$(GATES_DIR)/reset/reset_state_rtl.log,RESET STATE)

# The faulty copy has the reset of the flop behind rx_tvalid, and of the
# stream's read pointer that loads it, tied inactive. rx_tvalid must be
# reported unknown.
RESET_CASE := $(GATES_DIR)/reset_case

reset-state-case: gates-netlist
	@mkdir -p $(RESET_CASE)
	$(GATES_CASE) --netlist $(GATES_NETLIST) --out $(RESET_CASE)/untied_reset.v \
	    untie-reset --match 'u_stream_out\.(read_pointer|rx_tvalid)\b' --port rx_tvalid
	$(call gates_sim,$(RESET_CASE)/untied_reset.log,reset_state_tb,$(KIT_MODELS) $(ROOT)/tb/models/sram_macros.sv $(RESET_CASE)/untied_reset.v $(RESET_TB) +cycles=$(RESET_CYCLES))
	$(call gates_failed,$(RESET_CASE)/untied_reset.log,RESET STATE)
	@grep -q '^rx_tvalid .* FAIL$$' $(RESET_CASE)/untied_reset.log \
	    || { echo "reset-state-case: rx_tvalid was not reported unknown"; exit 1; }
	@echo "reset-state-case: the check fails on the untied reset"

# ----------------------------------------------------------------------------
# Makefile : build of the Lanai-RXM receiver block
# ----------------------------------------------------------------------------
# Tool commands and the rules that run them are in tools/; this file names
# the targets. Stages are redone when the content of their inputs changes.

.DEFAULT_GOAL := place

include tools/tools.mk
include tools/unit_sizes.mk
include tools/layout.mk
include tools/gates.mk
include tools/handoff.mk
include tools/power.mk
include tools/views_check.mk

.PHONY: celllist floorplan place ci-flow check-layout check-layout-case picture clean

# ----------------------------------------------------------------------------
# Cell list and synthesis
# ----------------------------------------------------------------------------
celllist: cell_list

# synth: from tools/tools.mk, build/synth/rxm.v and build/synth/rxm.sdc

# ----------------------------------------------------------------------------
# Layout through detailed placement
# ----------------------------------------------------------------------------
floorplan: $(LAYOUT_DIR)/2_power.odb

place: $(LAYOUT_DIR)/5_detail.odb

.PHONY: groute cts route eco final
groute: $(LAYOUT_DIR)/6_groute.odb

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO and fill
# ----------------------------------------------------------------------------
cts: $(LAYOUT_DIR)/7_cts.odb

route: $(LAYOUT_DIR)/8_route.odb

# the last repairs on the routed database, which report when nothing is left
eco: $(LAYOUT_DIR)/9_eco.odb

final: $(LAYOUT_DIR)/10_final.odb

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
LAYOUT_CHECK_DEF ?= $(LAYOUT_DIR)/5_detail.def
LAYOUT_CASE      := tests/cases/layout

check-layout: $(LAYOUT_CHECK_DEF) $(LAYOUT_NETLIST) $(CELL_LIST_OUT)
	$(PYTHON) flow/check_layout.py --def $(LAYOUT_CHECK_DEF) --netlist $(LAYOUT_NETLIST) \
	    --settings flow/settings.tcl
	$(PYTHON) scripts/check_cells.py --approved $(CELL_LIST) --physical $(LIB_DIR)/physical_cells.txt \
	    $(LAYOUT_CHECK_DEF)

# The check must be seen to fail. The case has an unmirrored bank, a capture
# register far from its bank, an open channel, a sample pin on the east edge,
# signals allowed on met5, and one chain that crosses domains and ends on a
# synchronizer while the others are missing.
check-layout-case:
	@mkdir -p $(LAYOUT_DIR)
	@if $(PYTHON) flow/check_layout.py --def $(LAYOUT_CASE)/bad.def --netlist $(LAYOUT_CASE)/bad.v \
	    --settings $(LAYOUT_CASE)/bad_settings.tcl > $(LAYOUT_DIR)/case.log; then \
	    cat $(LAYOUT_DIR)/case.log; echo "check-layout-case: the bad case passed"; exit 1; fi
	@cat $(LAYOUT_DIR)/case.log
	@awk '$$1 == "MISS"' $(LAYOUT_DIR)/case.log | cut -c7-28 | sed 's/ *$$//' > $(LAYOUT_DIR)/case_misses.txt
	@if diff -u $(LAYOUT_CASE)/expected.txt $(LAYOUT_DIR)/case_misses.txt; then \
	    echo "check-layout-case: the bad case fails with the expected misses"; \
	else echo "check-layout-case: misses differ from the expected list"; exit 1; fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The flow through global placement and stitching, then the layout checks,
# and the repair count's bad case.
ci-flow: $(LAYOUT_DIR)/4_scan.def
	$(MAKE) check-layout LAYOUT_CHECK_DEF=$(LAYOUT_DIR)/4_scan.def
	$(MAKE) check-layout-case
	$(MAKE) repair-count-case

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
picture: $(PICTURE)

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------
CASES_DIR  := tests/cases
MODEL_DIR  := $(BUILD)/model
CASE_NAMES := $(filter-out cell_list layout hold_area views repair_count,$(notdir $(wildcard $(CASES_DIR)/*)))

.PHONY: cases model-check cases-check model-faults unit-vectors unit-vectors-check

cases:
	$(PYTHON) model/make_cases.py --out $(CASES_DIR)

model-check: unit-vectors-check
	$(PYTHON) model/selftest.py
	$(PYTHON) model/exact_check.py

# Every planted fault must fail a check of the bit-exact model's self-test
# that the model without it passes, not by a crash or an unknown name.
PLANTED_FAULTS := fft_truncate derotator_truncate z_truncate pass2_coarse

model-faults:
	@mkdir -p $(MODEL_DIR)
	@$(PYTHON) model/exact_check.py > $(MODEL_DIR)/fault_none.log 2>&1; \
	grep '^FAIL' $(MODEL_DIR)/fault_none.log > $(MODEL_DIR)/fault_none.fails; \
	failed=0; \
	for fault in $(PLANTED_FAULTS); do \
	    $(PYTHON) model/exact_check.py --plant $$fault > $(MODEL_DIR)/fault_$$fault.log 2>&1; rc=$$?; \
	    first=$$(grep '^FAIL' $(MODEL_DIR)/fault_$$fault.log | grep -v ' stopped: ' \
	        | grep -v -x -F -f $(MODEL_DIR)/fault_none.fails | head -1); \
	    if [ $$rc = 1 ] && [ -n "$$first" ]; then echo "caught  $$fault: $$first"; \
	    else failed=$$((failed+1)); echo "MISSED  $$fault (exit $$rc, $(MODEL_DIR)/fault_$$fault.log)"; fi; \
	done; \
	echo "model-faults: $(words $(PLANTED_FAULTS)) planted, $$failed not caught"; test $$failed = 0

# Stimulus and exact results of the FFT, derotator, equalizer and matched
# filter unit benches
UNITS_DIR  := tests/units
UNIT_NAMES := fft64 derotator equalizer ltf_timing

unit-vectors:
	$(PYTHON) model/make_unit_vectors.py --out $(UNITS_DIR)
	$(PYTHON) model/make_unit_vectors_equalizer.py --out $(UNITS_DIR)
	$(PYTHON) model/make_unit_vectors_ltf.py --out $(UNITS_DIR)

unit-vectors-check:
	@rm -rf $(MODEL_DIR)/units && mkdir -p $(MODEL_DIR)/units
	$(PYTHON) model/make_unit_vectors.py --out $(MODEL_DIR)/units
	$(PYTHON) model/make_unit_vectors_equalizer.py --out $(MODEL_DIR)/units > /dev/null
	$(PYTHON) model/make_unit_vectors_ltf.py --out $(MODEL_DIR)/units
	@for unit in $(UNIT_NAMES); do \
	    diff -rq $(UNITS_DIR)/$$unit $(MODEL_DIR)/units/$$unit || { echo "unit-vectors-check: $$unit differs"; exit 1; }; \
	done
	@echo "unit-vectors-check: $(UNIT_NAMES) equal their generation"

# The committed cases must equal a fresh generation.
cases-check:
	@rm -rf $(MODEL_DIR)/cases && mkdir -p $(MODEL_DIR)/cases
	$(PYTHON) model/make_cases.py --out $(MODEL_DIR)/cases
	@for name in $(CASE_NAMES); do \
	    diff -rq $(CASES_DIR)/$$name $(MODEL_DIR)/cases/$$name || { echo "cases-check: $$name differs"; exit 1; }; \
	done
	@echo "cases-check: $(words $(CASE_NAMES)) cases equal their generation"

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
BENCH_DIR    := $(BUILD)/tb
BENCH_RUNS   := $(shell grep -v '^\s*$$' tb/runs.txt | tr ' ' '~')
BENCH_FILES  := $(RTL_FILES) $(ROOT)/tb/models/kit_cells.sv $(ROOT)/tb/models/sram_macros.sv $(ROOT)/tb/rxm_tb.sv
BENCH_PERIOD := 12.5
VERILATOR    ?= verilator

.PHONY: bench units

$(BENCH_DIR)/inputs.sha256: content_stamp_force
	$(call content_stamp,$(BENCH_FILES) $(wildcard $(ROOT)/tb/*.svh),,$(VERILATOR))

$(BENCH_DIR)/obj/rxm_tb: $(BENCH_DIR)/inputs.sha256
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -j 8 --top-module rxm_tb -I$(ROOT)/tb \
	    --Mdir $(BENCH_DIR)/obj -o rxm_tb $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -A3 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

# Every run of tb/runs.txt, from the repository root, with the core period last.
bench: $(BENCH_DIR)/obj/rxm_tb
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr '~' ' '); name=$$(echo $$args | sed 's/[+ ]//g; s/=/-/g'); \
	    timeout 120 $(BENCH_DIR)/obj/rxm_tb $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	    last=$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$$name.log | tail -1); \
	    if [ "$$(grep -c 'BENCH FAIL' $(BENCH_DIR)/logs/$$name.log)" = 0 ] && echo "$$last" | grep -q 'BENCH PASS'; then \
	        passed=$$((passed+1)); echo "PASS  $$args"; \
	    else failed=$$((failed+1)); echo "FAIL  $$args  ($(BENCH_DIR)/logs/$$name.log)"; fi; \
	    grep -h '^FIGURE' $(BENCH_DIR)/logs/$$name.log | sed 's/^/      /'; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; test $$failed = 0

# The units' own benches, and the matched filter's also at 16 and 64 taps a cycle.
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_RUNS    := $(UNIT_BENCHES) ltf_timing_tb:16 ltf_timing_tb:64

units:
	@mkdir -p $(BUILD)/units
	@passed=0; failed=0; \
	for run in $(UNIT_RUNS); do \
	    bench=$${run%%:*}; taps=$${run#*:}; name=$$bench; parameter=; \
	    if [ "$$taps" != "$$run" ]; then name=$${bench}_$$taps; parameter=-GMF_TAPS_PER_CYCLE=$$taps; fi; \
	    rm -f $(BUILD)/units/$$name.log; \
	    $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 $$parameter \
	        --top-module $$bench -I$(ROOT)/tb --Mdir $(BUILD)/units/$$name -o $$bench \
	        $(RTL_FILES) $(ROOT)/tb/models/kit_cells.sv $(ROOT)/tb/models/sram_macros.sv $(ROOT)/tb/unit/$$bench.sv \
	        > $(BUILD)/units/$$name.build.log 2>&1 \
	    && $(BUILD)/units/$$name/$$bench > $(BUILD)/units/$$name.log 2>&1; \
	    if tail -5 $(BUILD)/units/$$name.log 2>/dev/null | grep -q 'BENCH PASS'; then passed=$$((passed+1)); echo "PASS  $$name"; \
	    else failed=$$((failed+1)); echo "FAIL  $$name ($(BUILD)/units/$$name.log)"; fi; \
	done; \
	echo "units: $$passed passed, $$failed failed"; test $$failed = 0

# ----------------------------------------------------------------------------
# Proofs of surviving mutants
# ----------------------------------------------------------------------------
# estimator_cordic against copies with one update condition changed
# (tb/proofs/cordic_variants.py), proved by temporal induction from a start
# of zeros with the miter's invariant. The three equivalent copies must be
# proved and the copy that skips an iteration must fail. The bound of the
# exponent unit's LTF magnitude sum (tb/proofs/exponent_bound.py) must stay
# below 2^19.
#
# estimator_channel through its store against copies with the port-1 read
# window changed (tb/proofs/channel_variants.py), by temporal induction from
# zeros under the FFT's bin order: the draw's mutant and a copy that drops
# only unused bins must be proved, the copy that loses bin 6 must fail. The
# macro model's read words are undriven nets, and setundef -expose makes them
# free inputs.
#
# Every register on the gated sample and detector branches must be reset by the core reset
# or hold its value in reset, scan off (tb/proofs/sample_branch_resets.py).
# The RTL must pass, and each copy of tb/proofs/reset_variants.py must fail
# with a counterexample.
PROOF_DIR       := $(BUILD)/proofs
PROOF_EQUAL     := split x_step_nonzero_stuck_1 x_step_bit1_stuck_0
PROOF_EQUAL     += xyz_step_nonzero_stuck_1 xyz_step_bit1_stuck_0
PROOF_UNEQUAL   := x_skips_step_15
CHANNEL_EQUAL   := ltf1_window_inverted ltf2_window_from_3
CHANNEL_UNEQUAL := ltf2_window_from_4
RESET_BROKEN    := parity_unreset pointer_port_reset stage_one_unreset
YOSYS           ?= yosys

CHANNEL_SOURCES := $(ROOT)/rtl/estimator_channel.sv $(ROOT)/rtl/estimator_store.sv $(ROOT)/rtl/sram_store.sv \
                   $(ROOT)/tb/models/kit_cells.sv $(ROOT)/tb/proofs/store_macro.sv $(ROOT)/tb/proofs/channel_miter.sv

.PHONY: mutant-proofs

mutant-proofs:
	@rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	$(PYTHON) tb/proofs/cordic_variants.py rtl/estimator_cordic.sv $(PROOF_DIR)
	$(PYTHON) tb/proofs/channel_variants.py rtl $(PROOF_DIR)
	$(PYTHON) tb/proofs/reset_variants.py rtl $(PROOF_DIR)
	@for variant in $(PROOF_EQUAL) $(PROOF_UNEQUAL); do \
	    ( timeout 600 $(YOSYS) -p "read_slang $(ROOT)/rtl/estimator_cordic.sv $(PROOF_DIR)/estimator_cordic_$$variant.sv \
	        $(ROOT)/tb/proofs/cordic_miter.sv --top cordic_miter; proc; memory_map; prep -top cordic_miter; async2sync; \
	        flatten; opt_clean; sat -tempinduct -prove mismatch 0 -prove invariant_broken 0 -set-init-zero \
	        -maxsteps 40 -verify" > $(PROOF_DIR)/$$variant.log 2>&1; echo $$? > $(PROOF_DIR)/$$variant.rc ) & \
	done; wait
	@for variant in $(CHANNEL_EQUAL) $(CHANNEL_UNEQUAL); do \
	    timeout 300 $(YOSYS) -p "read_slang $(CHANNEL_SOURCES) $(PROOF_DIR)/estimator_channel_$$variant.sv \
	        --top channel_miter; proc; prep -top channel_miter; async2sync; flatten; setundef -undriven -expose; \
	        opt_clean; sat -tempinduct -prove mismatch 0 -set stream_ok 1 -set same_words 1 -set-init-zero \
	        -maxsteps 30 -verify" > $(PROOF_DIR)/channel_$$variant.log 2>&1; echo $$? > $(PROOF_DIR)/channel_$$variant.rc; \
	done
	@for variant in clean $(RESET_BROKEN); do \
	    source=$(ROOT)/rtl; [ $$variant = clean ] || source=$(PROOF_DIR)/rtl_$$variant; \
	    YOSYS=$(YOSYS) timeout 900 $(PYTHON) tb/proofs/sample_branch_resets.py $$source $(PROOF_DIR)/resets_$$variant \
	        > $(PROOF_DIR)/resets_$$variant.log 2>&1; echo $$? > $(PROOF_DIR)/resets_$$variant.rc; \
	done
	@failed=0; \
	for variant in $(PROOF_EQUAL) $(PROOF_UNEQUAL) $(addprefix channel_,$(CHANNEL_EQUAL) $(CHANNEL_UNEQUAL)); do \
	    rc=$$(cat $(PROOF_DIR)/$$variant.rc 2>/dev/null || echo none); \
	    proved=0; grep -q 'Induction step proven: SUCCESS' $(PROOF_DIR)/$$variant.log && [ "$$rc" = 0 ] && proved=1; \
	    found=0; grep -q 'model found for base case: FAIL' $(PROOF_DIR)/$$variant.log && found=1; \
	    case " $(PROOF_EQUAL) $(addprefix channel_,$(CHANNEL_EQUAL)) " in *" $$variant "*) ok=$$proved;; *) ok=$$found;; esac; \
	    if [ $$ok = 1 ]; then echo "PASS  $$variant: $$( [ $$proved = 1 ] && echo proved equal || echo counterexample found, as required)"; \
	    else failed=$$((failed+1)); echo "FAIL  $$variant: proved $$proved, counterexample $$found, exit $$rc ($(PROOF_DIR)/$$variant.log)"; fi; \
	done; \
	for variant in clean $(RESET_BROKEN); do \
	    rc=$$(cat $(PROOF_DIR)/resets_$$variant.rc 2>/dev/null || echo none); \
	    want=1; [ $$variant = clean ] && want=0; \
	    summary=$$(grep -h '^registers on\|^proofs:' $(PROOF_DIR)/resets_$$variant.log | tr '\n' ' '); \
	    found=0; grep -q '^proofs: .* [1-9][0-9]* counterexamples' $(PROOF_DIR)/resets_$$variant.log && found=1; \
	    if [ "$$rc" = $$want ] && [ $$found = $$want ]; then echo "PASS  resets_$$variant: $$summary$$( [ $$want = 1 ] && echo '(counterexample, as required)')"; \
	    else failed=$$((failed+1)); echo "FAIL  resets_$$variant: exit $$rc, $$want required ($(PROOF_DIR)/resets_$$variant.log)"; fi; \
	done; \
	if $(PYTHON) tb/proofs/exponent_bound.py rtl > $(PROOF_DIR)/exponent_bound.log 2>&1; then \
	    echo "PASS  exponent_bound: $$(grep 'total <=' $(PROOF_DIR)/exponent_bound.log)"; \
	else failed=$$((failed+1)); echo "FAIL  exponent_bound ($(PROOF_DIR)/exponent_bound.log)"; fi; \
	echo "mutant-proofs: $$failed failed"; test $$failed = 0

# Survivors of the seed 2 and 3 draws: RTL copies with one mutant each
# (tb/proofs/mutant_copies.py). estimator_exponent's copies are compared by
# induction over matched signals, estimator_recip's by recip_miter.sv with
# its invariant. The bad_* copies must fail. The FFT bin bound of
# exponent_bound.py keeps the output clip of fft64 from ever acting.
COPY_DIR          := $(BUILD)/proofs_copies
COPY_EQUIV        := exponent_leading_bit2
COPY_EQUIV_BAD    := bad_exponent_leading_bit3
COPY_RECIP        := recip_handoff_pending
COPY_RECIP_BAD    := bad_recip_handoff_square

.PHONY: mutant-proofs-copies

mutant-proofs: mutant-proofs-copies

mutant-proofs-copies:
	@rm -rf $(COPY_DIR) && mkdir -p $(COPY_DIR)
	$(PYTHON) tb/proofs/mutant_copies.py rtl $(COPY_DIR)
	@for copy in $(COPY_EQUIV) $(COPY_EQUIV_BAD); do \
	    ( timeout 600 $(YOSYS) -p "read_slang $(ROOT)/rtl/estimator_exponent.sv $(COPY_DIR)/$$copy.sv; proc; async2sync; \
	        opt_clean; equiv_make estimator_exponent estimator_exponent_copy equiv; hierarchy -top equiv; \
	        equiv_simple; equiv_induct; equiv_status -assert" > $(COPY_DIR)/$$copy.log 2>&1; \
	      echo $$? > $(COPY_DIR)/$$copy.rc ) & \
	done; \
	for copy in $(COPY_RECIP) $(COPY_RECIP_BAD); do \
	    ( timeout 600 $(YOSYS) -p "read_slang $(ROOT)/rtl/estimator_recip.sv $(COPY_DIR)/$$copy.sv \
	        $(ROOT)/tb/proofs/recip_miter.sv --top recip_miter; proc; memory_map; prep -top recip_miter; async2sync; \
	        flatten; opt_clean; sat -tempinduct -prove mismatch 0 -prove invariant_broken 0 -set-init-zero \
	        -maxsteps 40 -verify" > $(COPY_DIR)/$$copy.log 2>&1; echo $$? > $(COPY_DIR)/$$copy.rc ) & \
	done; wait
	@failed=0; \
	for copy in $(COPY_EQUIV) $(COPY_EQUIV_BAD) $(COPY_RECIP) $(COPY_RECIP_BAD); do \
	    rc=$$(cat $(COPY_DIR)/$$copy.rc 2>/dev/null || echo none); \
	    proved=0; found=0; \
	    case " $(COPY_EQUIV) $(COPY_EQUIV_BAD) " in \
	        *" $$copy "*) grep -q 'Equivalence successfully proven' $(COPY_DIR)/$$copy.log && [ "$$rc" = 0 ] && proved=1; \
	                      grep -q 'unproven \$$equiv cells' $(COPY_DIR)/$$copy.log && [ "$$rc" = 1 ] && found=1;; \
	        *) grep -q 'Induction step proven: SUCCESS' $(COPY_DIR)/$$copy.log && [ "$$rc" = 0 ] && proved=1; \
	           grep -q 'model found for base case: FAIL' $(COPY_DIR)/$$copy.log && found=1;; \
	    esac; \
	    case "$$copy" in bad_*) ok=$$found;; *) ok=$$proved;; esac; \
	    if [ $$ok = 1 ]; then echo "PASS  $$copy: $$( [ $$proved = 1 ] && echo proved equal || echo not proved equal, as required)"; \
	    else failed=$$((failed+1)); echo "FAIL  $$copy: proved $$proved, difference $$found, exit $$rc ($(COPY_DIR)/$$copy.log)"; fi; \
	done; \
	if $(PYTHON) tb/proofs/exponent_bound.py rtl > $(COPY_DIR)/fft_clip.log 2>&1 \
	    && grep -q 'so the output clip never acts' $(COPY_DIR)/fft_clip.log; then \
	    echo "PASS  fft_clip: $$(grep 'bin magnitude <=' $(COPY_DIR)/fft_clip.log)"; \
	else failed=$$((failed+1)); echo "FAIL  fft_clip ($(COPY_DIR)/fft_clip.log)"; fi; \
	echo "mutant-proofs-copies: $$failed failed"; test $$failed = 0

# Survivors of the seed 2 and 3 draws, proved on RTL copies
# (tb/proofs/survivor_copies.py) by PDR (prove.sh) or by induction over
# matched signals (equiv.sh). Where a miter assumes a property of the unit
# ahead of it, another proof here shows that unit guarantees it. Each proof
# is a target of its own, run four at a time; the bad_* copies must fail.
SURVIVOR_DIR   := $(BUILD)/proofs_survivors
PROVE          := sh $(ROOT)/tb/proofs/prove.sh $(SURVIVOR_DIR)
EQUIV          := sh $(ROOT)/tb/proofs/equiv.sh $(SURVIVOR_DIR)
SURVIVOR_FFT   := $(ROOT)/rtl/fft64.sv $(ROOT)/rtl/fft_stage.sv $(ROOT)/rtl/fft_twiddle.sv
SURVIVOR_EQ    := $(ROOT)/rtl/equalizer.sv $(ROOT)/rtl/equalizer_rotator.sv $(ROOT)/rtl/equalizer_multiplier.sv \
                  $(ROOT)/rtl/equalizer_evm.sv
SURVIVOR_BANKS := $(ROOT)/rtl/replay_sequencer.sv $(ROOT)/rtl/capture_bank.sv $(ROOT)/rtl/sram_bank.sv \
                  $(ROOT)/tb/proofs/sram_cut.sv

SURVIVOR_PROOFS :=
SURVIVOR_PROOFS += survivor-sequencer-tags survivor-sequencer-tags-bad
SURVIVOR_PROOFS += survivor-derotator-tags survivor-derotator-tags-bad
SURVIVOR_PROOFS += survivor-sequencer-solve survivor-sequencer-solve-bad
SURVIVOR_PROOFS += survivor-solve-done survivor-solve-done-bad
SURVIVOR_PROOFS += survivor-solve-outputs survivor-solve-outputs-bad survivor-sequencer-solve-early
SURVIVOR_PROOFS += survivor-replay-solve survivor-replay-solve-derotator-bad survivor-replay-solve-fft-bad
SURVIVOR_PROOFS += survivor-apb-saved survivor-apb-saved-bad
SURVIVOR_PROOFS += survivor-capture-read survivor-capture-read-bad
SURVIVOR_PROOFS += survivor-sequencer-pass survivor-sequencer-pass-bad
SURVIVOR_PROOFS += survivor-derotator-pass survivor-derotator-pass-bad
SURVIVOR_PROOFS += survivor-fft-pass survivor-fft-pass-bad
SURVIVOR_PROOFS += survivor-equalizer-kind survivor-equalizer-kind-bad
SURVIVOR_PROOFS += survivor-recip-sign survivor-recip-sign-bad survivor-recip-sign-store-bad

.PHONY: mutant-proofs-survivors survivor-copies $(SURVIVOR_PROOFS)

mutant-proofs: mutant-proofs-survivors

mutant-proofs-survivors:
	@rm -rf $(SURVIVOR_DIR) && mkdir -p $(SURVIVOR_DIR)
	$(PYTHON) tb/proofs/survivor_copies.py rtl $(SURVIVOR_DIR)
	@$(MAKE) --no-print-directory -k -j4 $(SURVIVOR_PROOFS); \
	passed=$$(grep -c '^PASS' $(SURVIVOR_DIR)/summary.txt); \
	echo "mutant-proofs-survivors: $$passed of $(words $(SURVIVOR_PROOFS)) passed"; \
	test "$$passed" = "$(words $(SURVIVOR_PROOFS))" && ! grep -q '^FAIL' $(SURVIVOR_DIR)/summary.txt

# seed 2 mutant 7: derotator entry tags, with the sequencer's tags held per body
survivor-sequencer-tags:
	@$(PROVE) sequencer_tags proved sequencer_tags_check $(ROOT)/rtl/replay_sequencer.sv \
	    $(ROOT)/tb/proofs/sequencer_tags_check.sv
survivor-sequencer-tags-bad:
	@$(PROVE) bad_sequencer_body_start refuted sequencer_tags_check $(SURVIVOR_DIR)/bad_sequencer_body_start.sv \
	    $(ROOT)/tb/proofs/sequencer_tags_check.sv
survivor-derotator-tags:
	@$(PROVE) derotator_entry_index1 proved derotator_tags_miter $(ROOT)/rtl/derotator.sv \
	    $(SURVIVOR_DIR)/derotator_entry_index1.sv $(ROOT)/tb/proofs/derotator_tags_miter.sv
survivor-derotator-tags-bad:
	@$(PROVE) bad_derotator_entry_index1 refuted derotator_tags_miter $(ROOT)/rtl/derotator.sv \
	    $(SURVIVOR_DIR)/bad_derotator_entry_index1.sv $(ROOT)/tb/proofs/derotator_tags_miter.sv

# seed 2 mutant 91: solve_done without reset, read only in SOLVE after a restart
survivor-sequencer-solve:
	@$(PROVE) sequencer_solve proved sequencer_solve_check $(ROOT)/rtl/replay_sequencer.sv \
	    $(ROOT)/tb/proofs/sequencer_solve_check.sv
survivor-sequencer-solve-bad:
	@$(PROVE) bad_sequencer_no_ltf1 refuted sequencer_solve_check $(SURVIVOR_DIR)/bad_sequencer_no_ltf1.sv \
	    $(ROOT)/tb/proofs/sequencer_solve_check.sv
survivor-solve-done:
	@$(PROVE) solve_done_no_reset proved solve_done_miter $(ROOT)/rtl/estimator_solve.sv \
	    $(SURVIVOR_DIR)/solve_done_no_reset.sv $(ROOT)/tb/proofs/solve_done_miter.sv
survivor-solve-done-bad:
	@$(PROVE) bad_solve_done_no_restart refuted solve_done_miter $(ROOT)/rtl/estimator_solve.sv \
	    $(SURVIVOR_DIR)/bad_solve_done_no_restart.sv $(ROOT)/tb/proofs/solve_done_miter.sv
survivor-solve-outputs:
	@EQUIV_BLACKLIST=$(ROOT)/tb/proofs/solve_done.blacklist $(EQUIV) solve_outputs proved estimator_solve \
	    estimator_solve_copy $(ROOT)/rtl/estimator_solve.sv $(SURVIVOR_DIR)/solve_done_no_reset.sv
survivor-solve-outputs-bad:
	@EQUIV_BLACKLIST=$(ROOT)/tb/proofs/solve_done.blacklist $(EQUIV) bad_solve_busy_done refuted estimator_solve \
	    estimator_solve_copy $(ROOT)/rtl/estimator_solve.sv $(SURVIVOR_DIR)/bad_solve_busy_done.sv
survivor-sequencer-solve-early:
	@$(PROVE) bad_sequencer_solve_after_ltf2 refuted sequencer_solve_check \
	    $(SURVIVOR_DIR)/bad_sequencer_solve_after_ltf2.sv $(ROOT)/tb/proofs/sequencer_solve_check.sv

# The restart proof is inductive with its replay history, so k-induction
# decides it at depth 2. The bad copies drop that history and are searched
# to 140 edges, so that their counterexample is one of the property.
REPLAY_INDUCTION := PROOF_ENGINE="smtbmc yices" PROOF_DEPTH=2
REPLAY_SEARCH    := PROOF_ENGINE="smtbmc yices" PROOF_DEPTH=140 PROOF_DEFINES=WITHOUT_HISTORY

survivor-replay-solve:
	@$(REPLAY_INDUCTION) $(PROVE) replay_solve proved replay_solve_check $(ROOT)/rtl/derotator.sv $(SURVIVOR_FFT) \
	    $(ROOT)/tb/proofs/replay_solve_check.sv
survivor-replay-solve-derotator-bad:
	@$(REPLAY_SEARCH) $(PROVE) bad_derotator_latency refuted replay_solve_check \
	    $(SURVIVOR_DIR)/bad_derotator_latency.sv $(SURVIVOR_FFT) $(ROOT)/tb/proofs/replay_solve_check.sv
survivor-replay-solve-fft-bad:
	@$(REPLAY_SEARCH) $(PROVE) bad_fft_latency refuted replay_solve_check $(ROOT)/rtl/derotator.sv \
	    $(SURVIVOR_DIR)/bad_fft_latency.sv $(ROOT)/rtl/fft_stage.sv $(ROOT)/rtl/fft_twiddle.sv \
	    $(ROOT)/tb/proofs/replay_solve_check.sv

# seed 2 mutant 106, seed 3 mutant 93: saved fields of apb_regs_core
survivor-apb-saved:
	@$(PROVE) apb_saved_accept_inverted proved apb_saved_miter $(ROOT)/rtl/apb_regs_core.sv $(ROOT)/rtl/sync_2ff.sv \
	    $(SURVIVOR_DIR)/apb_saved_accept_inverted.sv $(ROOT)/tb/proofs/apb_saved_miter.sv
survivor-apb-saved-bad:
	@$(PROVE) bad_apb_saved_check_pending refuted apb_saved_miter $(ROOT)/rtl/apb_regs_core.sv $(ROOT)/rtl/sync_2ff.sv \
	    $(SURVIVOR_DIR)/bad_apb_saved_check_pending.sv $(ROOT)/tb/proofs/apb_saved_miter.sv

# seed 3 mutant 20: bank 5's extra reads never reach a valid replay word
survivor-capture-read:
	@$(PROVE) capture_bank_address11 proved capture_read_miter $(SURVIVOR_BANKS) \
	    $(SURVIVOR_DIR)/capture_bank_address11.sv $(ROOT)/tb/proofs/capture_read_miter.sv
survivor-capture-read-bad:
	@$(PROVE) bad_capture_bank_address11_low refuted capture_read_miter $(SURVIVOR_BANKS) \
	    $(SURVIVOR_DIR)/bad_capture_bank_address11_low.sv $(ROOT)/tb/proofs/capture_read_miter.sv

# seed 3 mutant 101: pass 2 bins are data bins, from the sequencer to the equalizer
survivor-sequencer-pass:
	@$(PROVE) sequencer_pass proved sequencer_pass_check $(ROOT)/rtl/replay_sequencer.sv \
	    $(ROOT)/tb/proofs/sequencer_pass_check.sv
survivor-sequencer-pass-bad:
	@$(PROVE) bad_sequencer_pass2_kind refuted sequencer_pass_check $(SURVIVOR_DIR)/bad_sequencer_pass2_kind.sv \
	    $(ROOT)/tb/proofs/sequencer_pass_check.sv
survivor-derotator-pass:
	@$(PROVE) derotator_pass proved derotator_pass_check $(ROOT)/rtl/derotator.sv \
	    $(ROOT)/tb/proofs/derotator_pass_check.sv
survivor-derotator-pass-bad:
	@$(PROVE) bad_derotator_pass refuted derotator_pass_check $(SURVIVOR_DIR)/bad_derotator_pass.sv \
	    $(ROOT)/tb/proofs/derotator_pass_check.sv
survivor-fft-pass:
	@$(PROVE) fft_pass proved fft_pass_check $(SURVIVOR_FFT) $(ROOT)/tb/proofs/fft_pass_check.sv
survivor-fft-pass-bad:
	@$(PROVE) bad_fft_pass refuted fft_pass_check $(SURVIVOR_DIR)/bad_fft_pass.sv $(ROOT)/rtl/fft_stage.sv \
	    $(ROOT)/rtl/fft_twiddle.sv $(ROOT)/tb/proofs/fft_pass_check.sv
survivor-equalizer-kind:
	@$(EQUIV) equalizer_pass2_kind proved equalizer_kind_clean equalizer_kind_copy $(SURVIVOR_EQ) \
	    $(SURVIVOR_DIR)/equalizer_pass2_kind.sv $(ROOT)/tb/proofs/equalizer_kind_sides.sv
survivor-equalizer-kind-bad:
	@$(EQUIV) bad_equalizer_pass2_pass refuted equalizer_kind_clean equalizer_kind_copy $(SURVIVOR_EQ) \
	    $(SURVIVOR_DIR)/bad_equalizer_pass2_pass.sv $(ROOT)/tb/proofs/equalizer_kind_sides.sv

# seed 3 mutant 107: the sign of H_I taken in every fetch state, with the store
survivor-recip-sign:
	@$(PROVE) recip_negative_every_state proved recip_sign_miter $(ROOT)/rtl/estimator_recip.sv \
	    $(ROOT)/rtl/estimator_store.sv $(ROOT)/rtl/sram_store.sv $(ROOT)/tb/proofs/sram_cut.sv \
	    $(SURVIVOR_DIR)/recip_negative_every_state.sv $(ROOT)/tb/proofs/recip_sign_miter.sv
survivor-recip-sign-bad:
	@$(PROVE) bad_recip_negative_wait refuted recip_sign_miter $(ROOT)/rtl/estimator_recip.sv \
	    $(ROOT)/rtl/estimator_store.sv $(ROOT)/rtl/sram_store.sv $(ROOT)/tb/proofs/sram_cut.sv \
	    $(SURVIVOR_DIR)/bad_recip_negative_wait.sv $(ROOT)/tb/proofs/recip_sign_miter.sv
survivor-recip-sign-store-bad:
	@$(PROVE) bad_store_capture_every_edge refuted recip_sign_miter $(ROOT)/rtl/estimator_recip.sv \
	    $(SURVIVOR_DIR)/bad_store_capture_every_edge.sv $(ROOT)/rtl/sram_store.sv $(ROOT)/tb/proofs/sram_cut.sv \
	    $(SURVIVOR_DIR)/recip_negative_every_state.sv $(ROOT)/tb/proofs/recip_sign_miter.sv

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF ?= signoff

.PHONY: signoff-function signoff-early signoff

# lock, design and the bench on the RTL, with mutants and coverage
signoff-function:
	$(SIGNOFF) run signoff/rxm.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_function

# constraints and taps on the stitched placement
signoff-early: $(LAYOUT_DIR)/4_scan.def
	$(SIGNOFF) run signoff/rxm.toml --early $(LAYOUT_DIR)/4_scan.def --out $(BUILD)/signoff_early

# The whole block from a clean checkout to GDS, the sign-off command, then
# the project's own checks, each of which runs whatever the others give.
# SIGNOFF_ARGS=--record makes the sign-off run one of record.
SIGNOFF_ARGS ?=

signoff: gds
	@status=0; \
	$(SIGNOFF) run signoff/rxm.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# The IR-drop check's sources at both ends of every met5 strap, and at the
# west ends alone, from the power grid. They are committed, and this target
# writes them again after a change of the grid.
.PHONY: power-sources
power-sources: $(LAYOUT_DIR)/2_power.def
	$(PYTHON) scripts/power_sources.py $< > signoff/rxm.sources.toml
	$(PYTHON) scripts/power_sources.py $< --ends west --name rxm.sources_west.toml > signoff/rxm.sources_west.toml

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
# Insertion delay and skew of each clock at the three corners in both modes,
# with each branch's delay ahead of and behind its gate, from the hand-off
# netlist and each corner's extraction. CLOCK_VIEWS_DIR may name the views
# of another build, which are then taken as they stand.
CLOCK_LATENCY_DIR := $(BUILD)/clock_latency
CLOCK_VIEWS_DIR   ?= $(HANDOFF_DIR)

.PHONY: clock-latency
clock-latency: $(if $(filter $(HANDOFF_DIR),$(CLOCK_VIEWS_DIR)),views) $(SRAM_FLOW_LIBS)
	@mkdir -p $(CLOCK_LATENCY_DIR)
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    for mode in func shift; do \
	        cd $(ROOT) && CLOCK_LIB=$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	        CLOCK_SRAM_LIBS="$(SRAM_FLOW_LIBS)" CLOCK_NETLIST=$(CLOCK_VIEWS_DIR)/rxm.v \
	        CLOCK_SPEF=$(CLOCK_VIEWS_DIR)/rxm_$$corner.spef CLOCK_SDC=$(ROOT)/constraints/rxm_$$mode.sdc \
	        CLOCK_OUT=$(CLOCK_LATENCY_DIR)/$${mode}_$$corner.txt \
	        sta -exit scripts/clock_latency.tcl > $(CLOCK_LATENCY_DIR)/$${mode}_$$corner.log 2>&1 \
	        || { grep -E 'FAIL|Error' $(CLOCK_LATENCY_DIR)/$${mode}_$$corner.log; exit 1; }; \
	        echo "$$mode $$corner: $$(sed -n 3,5p $(CLOCK_LATENCY_DIR)/$${mode}_$$corner.txt | tr -s ' ' | tr '\n' ';')"; \
	    done; \
	done

# ----------------------------------------------------------------------------
# SRAM address and mask pins
# ----------------------------------------------------------------------------
# Transition, load and driver of each pin at the three corners, from the
# hand-off netlist and each corner's extraction. Sign-off judges the limit.
MACRO_PIN_DIR := $(BUILD)/macro_pins

.PHONY: macro-pins
macro-pins: views
	@mkdir -p $(MACRO_PIN_DIR)
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    cd $(ROOT) && MACRO_PIN_LIB=$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	    MACRO_PIN_SRAM_LIBS="$(SRAM_FLOW_LIBS)" MACRO_PIN_NETLIST=$(HANDOFF_DIR)/rxm.v \
	    MACRO_PIN_SPEF=$(HANDOFF_DIR)/rxm_$$corner.spef MACRO_PIN_SDC=$(SDC_FUNC) \
	    MACRO_PIN_OUT=$(MACRO_PIN_DIR)/$$corner.txt \
	    sta -exit scripts/macro_pin_report.tcl > $(MACRO_PIN_DIR)/$$corner.log 2>&1 \
	    || { grep -E 'FAIL|Error' $(MACRO_PIN_DIR)/$$corner.log; exit 1; }; \
	    echo "$$corner: $$(grep '^macro pins' $(MACRO_PIN_DIR)/$$corner.log)"; \
	done

# ----------------------------------------------------------------------------
# Timing paths by class
# ----------------------------------------------------------------------------
# The worst setup and hold path of each class (scripts/path_classes.tcl) in
# both modes at the slow and the fast corner, from the hand-off netlist and
# each corner's extraction. A report for the records; the sign-off command
# times the block.
PATH_CLASS_DIR := $(BUILD)/path_classes

.PHONY: path-classes
path-classes: views
	@mkdir -p $(PATH_CLASS_DIR)
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    for mode in func shift; do \
	        cd $(ROOT) && PATH_LIB=$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	        PATH_SRAM_LIBS="$(SRAM_FLOW_LIBS)" PATH_NETLIST=$(HANDOFF_DIR)/rxm.v \
	        PATH_SPEF=$(HANDOFF_DIR)/rxm_$$corner.spef PATH_SDC=$(ROOT)/constraints/rxm_$$mode.sdc \
	        PATH_OUT=$(PATH_CLASS_DIR)/$${mode}_$$corner.txt \
	        sta -exit scripts/path_classes.tcl > $(PATH_CLASS_DIR)/$${mode}_$$corner.log 2>&1 \
	        || { grep -E 'FAIL|Error' $(PATH_CLASS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	        echo "== $$mode $$corner"; grep -E '^[a-z_]+ +(setup|hold) +(slack|no path)' $(PATH_CLASS_DIR)/$${mode}_$$corner.log; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Own checks of the routed block
# ----------------------------------------------------------------------------
# What the sign-off command does not measure: the cell list in every netlist,
# the floorplan and scan targets, hold-buffer area, clock branches, scan
# shift, the state after reset, the idle power ratio and the hand-off views'
# abstract and timing models. Each has a case that must fail.
CELL_NETLISTS := $(SYNTH_NETLIST) $(LAYOUT_DIR)/5_detail.v $(LAYOUT_DIR)/7_tree.v $(LAYOUT_DIR)/7_cts.v \
                 $(LAYOUT_DIR)/8_route.v $(LAYOUT_DIR)/9_eco.v $(LAYOUT_DIR)/10_final.v

.PHONY: own-checks own-check-cases cell-lists check-layout-final hold-area hold-area-case

own-checks: cell-lists check-layout-final hold-area repair-count clock-report scan-shift reset-state reset-state-rtl power-idle-final \
            view-checks-final

# the abstract and the timing models of the views just built, against the
# routed block
.PHONY: view-checks-final
view-checks-final: views
	$(MAKE) view-checks

# the idle ratio and the clock network power on the routed netlist at the
# typical and the slow corner, each with its own extraction
.PHONY: power-idle-final power-clock-case-final
power-clock-case-final: views
	$(MAKE) power-clock-case POWER_CORNER=typical SPEF=$(HANDOFF_DIR)/rxm_tt_025C_1v80.spef

power-idle-final: views
	$(MAKE) power-idle POWER_CORNER=typical SPEF=$(HANDOFF_DIR)/rxm_tt_025C_1v80.spef
	$(MAKE) power-idle POWER_CORNER=slow SPEF=$(HANDOFF_DIR)/rxm_ss_100C_1v60.spef
	$(MAKE) power-clock POWER_CORNER=typical SPEF=$(HANDOFF_DIR)/rxm_tt_025C_1v80.spef
	$(MAKE) power-clock POWER_CORNER=slow SPEF=$(HANDOFF_DIR)/rxm_ss_100C_1v60.spef

own-check-cases: cell_list_case check-layout-case hold-area-case repair-count-case clock-report-case scan-shift-case \
                 reset-state-case power-idle-case power-clock-case-final gds-case view-checks-case

# each stage writes its netlist with its database, and the clock-tree stage
# also the netlist of the tree alone
$(LAYOUT_DIR)/5_detail.v $(LAYOUT_DIR)/7_cts.v $(LAYOUT_DIR)/8_route.v $(LAYOUT_DIR)/9_eco.v $(LAYOUT_DIR)/10_final.v: $(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/7_tree.v: $(LAYOUT_DIR)/7_cts.odb ;

cell-lists: $(CELL_NETLISTS) $(CELL_LIST_OUT)
	@for netlist in $(CELL_NETLISTS); do \
	    $(PYTHON) scripts/check_cells.py --approved $(CELL_LIST) --physical $(LIB_DIR)/physical_cells.txt \
	        $$netlist || exit 1; \
	done

check-layout-final: $(LAYOUT_DIR)/10_final.def
	$(MAKE) check-layout LAYOUT_CHECK_DEF=$(LAYOUT_DIR)/10_final.def

hold-area: $(LAYOUT_DIR)/10_final.def $(CELL_LIST_OUT)
	$(PYTHON) scripts/hold_area.py --def $(LAYOUT_DIR)/10_final.def --lef $(CELL_LEF) $(SRAM_FLOW_LEFS) \
	    --physical $(LIB_DIR)/physical_cells.txt

# a small placement whose two hold buffers are a quarter of its cell area
hold-area-case: $(CELL_LIST_OUT)
	@if $(PYTHON) scripts/hold_area.py --def tests/cases/hold_area/bad.def --lef $(CELL_LEF) \
	    --physical $(LIB_DIR)/physical_cells.txt; then echo "hold-area-case: the bad case passed"; exit 1; fi
	@echo "hold-area-case: the bad case fails"

# Buffers and inverters that the layout added after synthesis, apart from the
# kinds whose count their cause fixes, and the synthesized netlist's own, each
# against its bound (Lanai-RXM Specification, section 4.8). REPAIR_STAGE names
# another stage's netlist for judging a run before routing.
REPAIR_MAX       := 5500
SYNTH_BUFFER_MAX := 3937
REPAIR_STAGE     ?= 10_final
REPAIR_CASE      := tests/cases/repair_count

.PHONY: repair-count repair-count-case
repair-count: $(LAYOUT_DIR)/$(REPAIR_STAGE).v $(SYNTH_NETLIST)
	@mkdir -p $(LAYOUT_DIR)/reports
	$(PYTHON) scripts/repair_count.py --synth $(SYNTH_NETLIST) --netlist $(LAYOUT_DIR)/$(REPAIR_STAGE).v \
	    --max-repair $(REPAIR_MAX) --max-synth $(SYNTH_BUFFER_MAX) \
	    --list $(LAYOUT_DIR)/reports/$(REPAIR_STAGE)_repair_buffers.txt

# three counted cells over a bound of two, two synthesized over a bound of one
repair-count-case:
	@mkdir -p $(LAYOUT_DIR)
	@if $(PYTHON) scripts/repair_count.py --synth $(REPAIR_CASE)/synth.v --netlist $(REPAIR_CASE)/layout.v \
	    --max-repair 2 --max-synth 1 > $(LAYOUT_DIR)/repair_case.log; then \
	    cat $(LAYOUT_DIR)/repair_case.log; echo "repair-count-case: the bad case passed"; exit 1; fi
	@cat $(LAYOUT_DIR)/repair_case.log
	@if grep '^FAIL' $(LAYOUT_DIR)/repair_case.log | diff -u $(REPAIR_CASE)/expected.txt -; then \
	    echo "repair-count-case: the bad case fails on both bounds"; \
	else echo "repair-count-case: misses differ from the expected list"; exit 1; fi

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean:
	rm -rf $(LAYOUT_DIR) $(SYNTH_DIR) $(LIB_DIR) $(EQUIVALENCE_DIR)

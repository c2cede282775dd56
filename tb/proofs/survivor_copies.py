#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# survivor_copies.py : RTL copies for the seed 2 and 3 survivor proofs
# ----------------------------------------------------------------------------
# Usage: survivor_copies.py RTL_DIR OUT_DIR
#
# Each copy is one RTL file with one piece of text replaced, written as
# OUT_DIR/NAME.sv. Copies for a miter are renamed MODULE_copy, copies for a
# property check keep the module name and stand in for the RTL file. The
# script fails if the text is no longer in the RTL exactly once. Copies
# named bad_* are changes that their proof must reject.
import os
import sys

# ---------------------------------------------------------------------------
# Text of the RTL that the copies change
# ---------------------------------------------------------------------------
ENTRY_TAGS = "if (replay_valid && replay_index == 6'd0) begin\n                entry_tags <="
SAVED = "if (accept) begin\n            saved_pretrigger <= cfg_pretrigger;"
READ_HERE = "assign read_here  = read_enable & (read_address[11:9] == 3'(BANK));"
PASS2 = "assign pass2_bin    = bin_valid && bin_pass && (bin_kind == 2'd2);"
NEGATIVE_I = ("if (fetch_state == FETCH_ABSOLUTE) begin\n"
              "            negative_i  <= port_read_data[31];\n"
              "            negative_q  <= port_read_data[15];\n")
NEGATIVE_I_SPLIT = ("if (fetch_state == FETCH_ABSOLUTE) begin\n"
                    "            negative_q  <= port_read_data[15];\n")
SOLVE_DONE = "            count      <= '0;\n            solve_done <= 1'b0;\n        end else if (restart) begin"
BODY_START = "assign body_start   = valid_line[3] && step_line[3] == 6'd0;"
SOLVE_KIND = "body_kind   <= KIND_DATA;\n                        body_symbol <= '0;\n                        body_pass   <= 1'b1;"
DEROTATOR_TAGS = "entry_tags <= {replay_kind, replay_symbol, replay_pass};"
FFT_TAGS = "entry_tags <= {rotated_kind, rotated_symbol, rotated_pass};"
STORE_CAPTURE = "if (port0_read_2) begin\n            port0_read_data <= port0_macro_data;"
DEROTATOR_LATENCY = "localparam int LATENCY    = ITERATIONS + 4;"
FFT_LAST_STAGE = ".DELAY     (32),"
LTF2_END = "KIND_LTF2: begin\n                                body_kind  <= KIND_DATA;\n                                body_first <= body_first + 12'd80;"
LTF1_RESTART = "body_kind   <= KIND_LTF1;\n                        body_symbol <= '0;\n                        body_pass   <= 1'b0;"

# name: (file, module, renamed, RTL text, copy text)
COPIES = {
    # seed 2 mutant 7: replay_index[1] stuck at 0 in the entry tag load
    "derotator_entry_index1": ("derotator.sv", "derotator", True, ENTRY_TAGS,
                               ENTRY_TAGS.replace("replay_index == 6'd0",
                                                  "{replay_index[5:2], 1'b0, replay_index[0]} == 6'd0")),
    "bad_derotator_entry_index1": ("derotator.sv", "derotator", True, ENTRY_TAGS,
                                   ENTRY_TAGS.replace("replay_index == 6'd0", "replay_index == 6'd1")),
    # replay tags loaded at step 1 (index 32) in place of step 0
    "bad_sequencer_body_start": ("replay_sequencer.sv", "replay_sequencer", False, BODY_START,
                                 BODY_START.replace("6'd0;", "6'd1;")),

    # seed 2 mutant 91: solve_done left out of the reset
    "solve_done_no_reset": ("estimator_solve.sv", "estimator_solve", True, SOLVE_DONE,
                            "            count      <= '0;\n        end else if (restart) begin"),
    # solve_done left out of the restart as well
    "bad_solve_done_no_restart": ("estimator_solve.sv", "estimator_solve", True,
                                  SOLVE_DONE + "\n            state      <= SOLVE_IDLE;\n            solve_done <= 1'b0;",
                                  "            count      <= '0;\n        end else if (restart) begin"
                                  "\n            state      <= SOLVE_IDLE;"),
    # busy also high in SOLVE_DONE
    "bad_solve_busy_done": ("estimator_solve.sv", "estimator_solve", True,
                            "assign busy = (state != SOLVE_IDLE) && (state != SOLVE_DONE);",
                            "assign busy = (state != SOLVE_IDLE);"),
    # pass 1 starts with a data body, so no LTF 1 bin restarts the estimator
    "bad_sequencer_no_ltf1": ("replay_sequencer.sv", "replay_sequencer", False, LTF1_RESTART,
                              LTF1_RESTART.replace("KIND_LTF1", "KIND_DATA")),

    # 40 more edges through the derotator, or through the FFT's last stage
    "bad_derotator_latency": ("derotator.sv", "derotator", False, DEROTATOR_LATENCY,
                              DEROTATOR_LATENCY.replace("+ 4", "+ 44")),
    "bad_fft_latency": ("fft64.sv", "fft64", False, FFT_LAST_STAGE, FFT_LAST_STAGE.replace("32", "72")),
    # SOLVE at the end of the LTF 2 body
    "bad_sequencer_solve_after_ltf2": ("replay_sequencer.sv", "replay_sequencer", False, LTF2_END,
                                       LTF2_END + "\n                                solve_request <= 1'b1;"
                                       "\n                                state         <= SOLVE;"),

    # seed 2 mutant 106 and seed 3 mutant 93: accept inverted in the saved fields
    "apb_saved_accept_inverted": ("apb_regs_core.sv", "apb_regs_core", True, SAVED,
                                  SAVED.replace("if (accept)", "if (!accept)")),
    "bad_apb_saved_check_pending": ("apb_regs_core.sv", "apb_regs_core", True, SAVED,
                                    SAVED.replace("if (accept)", "if (check_pending)")),

    # seed 3 mutant 20: read_address[11] stuck at 1 in the bank match
    "capture_bank_address11": ("capture_bank.sv", "capture_bank", True, READ_HERE,
                               "assign read_here  = read_enable & ((BANK == 5) ? ({1'b1, read_address[10:9]} == 3'(BANK))"
                               " : (read_address[11:9] == 3'(BANK)));"),
    # read_address[11] stuck at 0 in bank 5, which then misses its own reads
    "bad_capture_bank_address11_low": ("capture_bank.sv", "capture_bank", True, READ_HERE,
                                       "assign read_here  = read_enable & ((BANK == 5) ? ({1'b0, read_address[10:9]} == 3'(BANK))"
                                       " : (read_address[11:9] == 3'(BANK)));"),

    # seed 3 mutant 101: 'bin_kind == 2' stuck at 1 in pass2_bin
    "equalizer_pass2_kind": ("equalizer.sv", "equalizer", True, PASS2,
                             PASS2.replace(" && (bin_kind == 2'd2)", " && 1'b1")),
    "bad_equalizer_pass2_pass": ("equalizer.sv", "equalizer", True, PASS2,
                                 PASS2.replace("bin_pass && ", "")),
    # pass 2 replays an LTF 2 body
    "bad_sequencer_pass2_kind": ("replay_sequencer.sv", "replay_sequencer", False, SOLVE_KIND,
                                 SOLVE_KIND.replace("KIND_DATA", "KIND_LTF2")),
    "bad_derotator_pass": ("derotator.sv", "derotator", False, DEROTATOR_TAGS,
                           DEROTATOR_TAGS.replace("replay_pass}", "1'b1}")),
    "bad_fft_pass": ("fft64.sv", "fft64", False, FFT_TAGS,
                     FFT_TAGS.replace("rotated_pass}", "1'b1}")),

    # seed 3 mutant 107: the sign of H_I loaded in every fetch state
    "recip_negative_every_state": ("estimator_recip.sv", "estimator_recip", True, NEGATIVE_I,
                                   "negative_i  <= port_read_data[31];\n        " + NEGATIVE_I_SPLIT),
    # the sign taken in FETCH_WAIT, from the previous read
    "bad_recip_negative_wait": ("estimator_recip.sv", "estimator_recip", True, NEGATIVE_I,
                                "negative_i  <= (fetch_state == FETCH_WAIT) ? port_read_data[31] : negative_i;\n        "
                                + NEGATIVE_I_SPLIT),
    # port 0's read capture loaded on every edge
    "bad_store_capture_every_edge": ("estimator_store.sv", "estimator_store", False, STORE_CAPTURE,
                                     STORE_CAPTURE.replace("if (port0_read_2)", "if (1'b1)")),
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: survivor_copies.py RTL_DIR OUT_DIR")
    os.makedirs(sys.argv[2], exist_ok=True)
    for name, (file_name, module, renamed, old, new) in COPIES.items():
        path = os.path.join(sys.argv[1], file_name)
        source = open(path).read()
        if source.count(old) != 1:
            sys.exit("survivor_copies: %s: text not found once in %s: %s" % (name, path, old))
        text = source.replace(old, new)
        if renamed:
            header = "module %s " % module
            if text.count(header) != 1:
                sys.exit("survivor_copies: %s: module header of %s not found" % (name, module))
            text = text.replace(header, "module %s_copy " % module)
        text = "// generated by tb/proofs/survivor_copies.py from %s: %s\n%s" % (path, name, text)
        open(os.path.join(sys.argv[2], name + ".sv"), "w").write(text)


if __name__ == "__main__":
    main()

#!/bin/sh
# ----------------------------------------------------------------------------
# prove.sh : one property proof from a start of zeros
# ----------------------------------------------------------------------------
# Usage: prove.sh OUT_DIR NAME proved|refuted TOP FILE...
#
# Undriven nets (cut macro outputs) take a free value in every cycle, before
# any optimization can treat them as constants. Asynchronous resets act at
# once (async2sync) and every register starts at 0. Logic that the two
# sides of a miter share is then merged, with PROOF_REDUCE=1 also where
# they compute the same function in another form.
# PROOF_ENGINE and PROOF_DEPTH select another engine, such as k-induction.
# PROOF_DEFINES names macros for the checker, separated by spaces.
# The line PASS or FAIL goes to OUT_DIR/summary.txt. A time-out, an
# undecided proof or a tool error fails.
set -u
out=$1; name=$2; expect=$3; top=$4; shift 4
limit=${PROOF_TIMEOUT:-600}
mkdir -p "$out"
summary="$out/summary.txt"

files=""
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "FAIL  $name: missing $file" | tee -a "$summary"; exit 1
    fi
    files="$files $(realpath "$file")"
done

sby_file="$out/$name.sby"
{
    echo "[options]"
    echo "mode prove"
    [ -n "${PROOF_DEPTH:-}" ] && echo "depth $PROOF_DEPTH"
    echo "[engines]"
    echo "${PROOF_ENGINE:-abc pdr}"
    echo "[script]"
    defines=""
    for define in ${PROOF_DEFINES:-}; do
        defines="$defines -D $define"
    done
    echo "read_slang$defines$files --top $top"
    echo "hierarchy -top $top"
    echo "proc"
    echo "flatten"
    echo "setundef -undriven -anyseq"
    echo "prep -top $top"
    echo "memory_map"
    echo "async2sync"
    echo "setundef -zero -init"
    echo "opt -full"
    if [ "${PROOF_REDUCE:-0}" = 1 ]; then
        echo "freduce"
        echo "opt -full"
    fi
} > "$sby_file"

start=$(date +%s)
timeout "$limit" sby -f -d "$out/$name" "$sby_file" > "$out/$name.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))

result=none
grep -q 'DONE (PASS' "$out/$name.log" && result=proved
grep -q 'DONE (FAIL' "$out/$name.log" && grep -q 'failed assertion' "$out/$name.log" && result=refuted

if [ "$result" = "$expect" ]; then
    echo "PASS  $name: $result as required (${seconds} s)" | tee -a "$summary"
    exit 0
fi
echo "FAIL  $name: $result, $expect required, exit $rc (${seconds} s, $out/$name.log)" | tee -a "$summary"
exit 1

#!/bin/sh
# ----------------------------------------------------------------------------
# equiv.sh : one equivalence proof of two modules by matched signals
# ----------------------------------------------------------------------------
# Usage: equiv.sh OUT_DIR NAME proved|refuted GOLD GATE FILE...
#
# Signals of the same name are paired and proved equal by induction, each
# step assuming every pair equal before it. A copy counts as refuted when a
# pair stays unproven. EQUIV_BLACKLIST names a file of signals left unpaired. The line PASS or FAIL goes to OUT_DIR/summary.txt.
set -u
out=$1; name=$2; expect=$3; gold=$4; gate=$5; shift 5
limit=${PROOF_TIMEOUT:-600}
mkdir -p "$out"
summary="$out/summary.txt"

files=""
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "FAIL  $name: missing $file" | tee -a "$summary"; exit 1
    fi
    files="$files $file"
done

blacklist=""
if [ -n "${EQUIV_BLACKLIST:-}" ]; then
    [ -f "$EQUIV_BLACKLIST" ] || { echo "FAIL  $name: missing $EQUIV_BLACKLIST" | tee -a "$summary"; exit 1; }
    blacklist="-blacklist $EQUIV_BLACKLIST"
fi

start=$(date +%s)
timeout "$limit" yosys -p "read_slang$files --top $gold --top $gate; proc; memory_map; async2sync; opt_clean; \
    equiv_make $blacklist $gold $gate equiv; hierarchy -top equiv; equiv_simple; equiv_induct; equiv_status -assert" \
    > "$out/$name.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))

result=none
grep -q 'Equivalence successfully proven' "$out/$name.log" && [ $rc = 0 ] && result=proved
grep -q 'unproven \$equiv cells in module' "$out/$name.log" && [ $rc = 1 ] && result=refuted

if [ "$result" = "$expect" ]; then
    echo "PASS  $name: $result as required (${seconds} s)" | tee -a "$summary"
    exit 0
fi
echo "FAIL  $name: $result, $expect required, exit $rc (${seconds} s, $out/$name.log)" | tee -a "$summary"
exit 1

#!/usr/bin/env bash
# ============================================================================
# by_corner.sh  One timing check at the slow and fast corners
# ============================================================================
set -uo pipefail

name=$1
database=$2
report=$3
spef=${4:-}
threads=${CHECK_THREADS:-2}
work=${CHECK_WORK:-$(dirname "$report")}/$name

mkdir -p "$work"
: > "$report"
# Each corner runs in a session of its own, with only its libraries loaded
failed=0
for corner in slow fast; do
    part=$work/$corner.txt
    log=$work/$corner.log
    rm -f "$part"
    CHECK_CORNER=$corner CHECK_DB=$database CHECK_SPEF=${spef//\{corner\}/$corner} CHECK_REPORT=$part \
        timeout 1800 openroad -exit -no_init -threads "$threads" "tests/signoff/$name.tcl" > "$log" 2>&1
    status=$?
    if [ -s "$part" ]; then
        cat "$part" >> "$report"
    else
        echo "$name $corner: no report (exit $status)" >> "$report"
        grep -E "ERROR|Error" "$log" | head -n 5 >> "$report"
    fi
    if [ "$status" -ne 0 ] || [ ! -s "$part" ]; then
        failed=1
    fi
    echo >> "$report"
done

echo "$name $([ "$failed" -eq 0 ] && echo PASS || echo FAIL)" >> "$report"
cat "$report"
exit "$failed"

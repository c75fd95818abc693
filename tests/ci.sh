#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run at every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $1"
    else
        failed=$((failed + 1))
        failures+=("$1")
        echo "FAIL  $1 (exit $2, log build/ci/$1.log)"
    fi
}

# Function checks, in the background beside the flow
# Bench, mutants and coverage need only the sources, so they share the machine with
# synthesis and placement. Four cores go to them and eight to the flow.
signoff run signoff/platte_sae.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out build/ci/function > build/ci/function.log 2>&1 &
function_pid=$!

# Reference model
python3 model/check_model.py > build/ci/model.log 2>&1
record model $?

python3 model/check_model.py --self-test-bad > build/ci/model_bad.log 2>&1
bad=$?
record model_rejects_bad_input $((bad == 0 ? 1 : 0))

# Flow through global placement, floorplan check and early sign-off
make ci-flow NUM_CORES=8 > build/ci/flow.log 2>&1
record flow $?

wait "$function_pid"
record function $?

tail -n 25 build/ci/function.log
tail -n 12 build/ci/flow.log
echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0

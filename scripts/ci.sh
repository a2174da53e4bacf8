#!/bin/bash
# every step runs; the last line counts them
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - started)) s)"
        tail -25 "build/ci/$name.log"
    fi
}

step function signoff run signoff/ldim.toml --only lock,design,bench,coverage,mutants --out build/signoff-function
step flow scripts/ci_flow.sh
step scan-check make --no-print-directory check-scan-placed
step scan-sim make --no-print-directory scan-sim SCAN_NETLIST=build/flow/placed.v SCAN_DEF=build/flow/placed.def
step scan-sim-case make --no-print-directory scan-sim-case SCAN_NETLIST=build/flow/placed.v SCAN_DEF=build/flow/placed.def
step reset-sim make --no-print-directory reset-sim
step reset-sim-case make --no-print-directory reset-sim-case

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# every step runs; the last line counts them
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - started)) s)" > "build/ci/$name.result"
    else
        echo "FAIL $name ($((SECONDS - started)) s)" > "build/ci/$name.result"
    fi
}

# the patched copies of revisions 0x01 and 0x02, made once before the steps that read them
step sources make --no-print-directory mend-source eco-source

# the sign-off groups that need only the sources run beside the layout steps, which use 4 threads
step function signoff run signoff/ldim.toml --only lock,design,bench,coverage,mutants --out build/signoff-function &
(
    step flow env THREADS=4 scripts/ci_flow.sh
    step scan-check sh -c "make --no-print-directory check-scan-placed && make --no-print-directory check-scan-case"
    step scan-sim make --no-print-directory scan-sim SCAN_NETLIST=build/flow/placed.v SCAN_DEF=build/flow/placed.def
    step scan-sim-case make --no-print-directory scan-sim-case SCAN_NETLIST=build/flow/placed.v SCAN_DEF=build/flow/placed.def
) &
(
    step function-90 signoff run signoff/ldim.toml -D grade=90 --only design,bench --out build/signoff-function-90
    step eco-function signoff run signoff/eco/ldim.toml --only lock,design,bench --out build/signoff-eco-function
    step eco-bench-cases make --no-print-directory eco-bench-cases
    step reset-sim make --no-print-directory reset-sim
    step reset-sim-case make --no-print-directory reset-sim-case
    step sram-model make --no-print-directory sram-model
    step sram-model-case make --no-print-directory sram-model-case
    step bench-meetings-case make --no-print-directory bench-meetings-case
    step bench-resend-case make --no-print-directory bench-resend-case
) &
wait

for name in sources function function-90 eco-function eco-bench-cases flow scan-check scan-sim scan-sim-case reset-sim reset-sim-case sram-model sram-model-case bench-meetings-case bench-resend-case; do
    result=$(cat "build/ci/$name.result" 2>/dev/null || echo "FAIL $name (no result)")
    echo "$result"
    if [[ $result == PASS* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -25 "build/ci/$name.log"
    fi
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

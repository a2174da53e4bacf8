#!/bin/sh
# usage: tests/cases/scan_sim_swapped_inputs.sh NETLIST DEF
# a copy of the routed netlist with the inputs of chains 2 and 5 swapped must fail the scan simulation
set -e
cd "$(dirname "$0")/../.."
netlist=$1
def=$2
copy=build/scan-case
rm -rf $copy
mkdir -p $copy

# a swap keeps every chain's length, so only the data can show it
sed -e 's/(\.A(scan_in\[2\])/(.A(swap_marker)/' \
    -e 's/(\.A(scan_in\[5\])/(.A(scan_in[2])/' \
    -e 's/(\.A(swap_marker)/(.A(scan_in[5])/' "$netlist" > $copy/swapped.v
test "$(grep -c '(\.A(scan_in\[[25]\])' $copy/swapped.v)" -eq 2
! cmp -s "$netlist" $copy/swapped.v

if make --no-print-directory scan-sim SCAN_NETLIST=$copy/swapped.v SCAN_DEF="$def" SCAN_DIR=$copy/sim \
    SCAN_RESETS=released > $copy/make.log 2>&1; then
    echo "FAIL the scan simulation passed a netlist with two chain inputs swapped"
    exit 1
fi
grep "^chain" $copy/sim/released.log
grep -q "chain 2: .*went in" $copy/sim/released.log
grep -q "chain 5: .*went in" $copy/sim/released.log
echo "PASS the scan simulation fails on the swapped copy"

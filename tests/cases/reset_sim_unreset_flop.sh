#!/bin/sh
# a copy of the RTL whose reset synchronizers ignore their reset must fail the reset simulation
set -e
cd "$(dirname "$0")/../.."
copy=build/reset-case
rm -rf $copy
mkdir -p $copy/rtl
cp rtl/*.sv $copy/rtl/
sed -i "s/if (!reset_n) begin/if (1'b0) begin/" $copy/rtl/ldim_reset_sync.sv
grep -q "if (1'b0) begin" $copy/rtl/ldim_reset_sync.sv
files="$copy/rtl/ldim_pkg.sv $(ls $copy/rtl/*.sv | grep -v ldim_pkg)"
if make --no-print-directory reset-sim RESET_DESIGN="$files" RESET_DIR=$copy/sim > $copy/make.log 2>&1; then
    echo "FAIL the reset simulation passed a design whose resets never act"
    exit 1
fi
grep -c "unknown" $copy/sim/reset.log | sed 's/^/unknown outputs reported: /'
echo "PASS the reset simulation fails on the unreset copy"

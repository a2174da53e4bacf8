#!/bin/sh
# usage: tests/cases/sram_model_early_read.sh [BUILD]
# a copy of the project's SRAM models whose port 1 takes the word at the rising edge instead of the
# falling edge must fail the comparison, which only writes landing inside the pix_clk high phase show
set -e
cd "$(dirname "$0")/../.."
build=${1:-build}
copy=$build/sram-model-case
rm -rf $copy
mkdir -p $copy/models

for model in tb/models/sky130_sram_*.v; do
    sed -e 's/^\(  reg \[31:0\] mem .*\)$/\1\n  reg [31:0] early1;/' \
        -e 's/^\(    addr1_reg <= addr1;\)$/\1\n    early1 <= mem[addr1];/' \
        -e 's/dout1 <= mem\[addr1_reg\];/dout1 <= early1;/' $model > $copy/models/$(basename $model)
    test "$(grep -c early1 $copy/models/$(basename $model))" -eq 3
done

if make --no-print-directory sram-model SRAM_MODEL_FILES="$(ls $copy/models/*.v)" SRAM_MODEL_DIR=$copy/sim \
    SRAM_MODEL_CYCLES=200000 > $copy/make.log 2>&1; then
    echo "FAIL the comparison passed models whose port 1 reads at the rising edge"
    exit 1
fi
grep "mismatches" $copy/sim/compare.log
grep -q "^MISMATCH 1k cfg/pix port 1" $copy/sim/compare.log
grep -q "^MISMATCH 2k cfg/pix port 1" $copy/sim/compare.log
echo "PASS the comparison fails on the early-read copy"

#!/bin/sh
# usage: BENCH_BUILD="simulator build command" tests/cases/bench_resend_counted.sh [BUILD]
# a copy of the mended RTL that counts the resent set as skipped when a new set replaces it must fail the
# mended testbench's resets run at both link resets across a level run, each with FRAMES[31:16] raised
set -e
: "${BENCH_BUILD:?BENCH_BUILD must give the simulator's build command}"
cd "$(dirname "$0")/../.."
build=${1:-build}
source=$build/mend/source
test -f $source/rtl/ldim_sequencer.sv -a -f $source/tb/ldim_tb.sv || {
    echo "FAIL no mended copy in $source, run make mend-source first"
    exit 1
}
copy=$build/bench-resend-case
rm -rf $copy
mkdir -p $copy/rtl

cp $source/rtl/*.sv $copy/rtl/
sed -e 's/^      if (state == LEVEL \&\& level_done \&\& set_unstarted) begin$/      if (state == LEVEL \&\& level_done \&\& set_pending) begin/' \
    $source/rtl/ldim_sequencer.sv > $copy/rtl/ldim_sequencer.sv
test "$(diff $source/rtl/ldim_sequencer.sv $copy/rtl/ldim_sequencer.sv | grep -c '^>')" -eq 1

# the two kit cells of the RTL, as plain logic
cat > $copy/cells.v <<'END'
module sky130_fd_sc_hd__mux2_4 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
END

rtl=""
for file in $(python3 -c "import json; print(' '.join(f.split('/')[-1] for f in json.load(open('eco/design_mended.json'))['files']))"); do
    rtl="$rtl $copy/rtl/$file"
done
$BENCH_BUILD --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 2 \
    --Mdir $copy/obj --top-module ldim_tb -o bench -I$copy/rtl \
    $copy/cells.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    $rtl $source/tb/ldim_model_pkg.sv $source/tb/ldim_tb.sv > $copy/build.log 2>&1

$copy/obj/bench +test=resets +period_ns=13.333 > $copy/resets.log 2>&1 || true
if tail -n 20 $copy/resets.log | grep -q "^BENCH PASS"; then
    echo "FAIL the resets run passed on the copy that counts the resent set"
    exit 1
fi
count=$(grep -c "ERROR FRAMES\[31:16\] went from" $copy/resets.log || true)
if [ "$count" -ne 2 ]; then
    echo "FAIL the resets run raised FRAMES[31:16] over $count link resets of 2 on the copy that counts the resent set"
    grep -m 3 "ERROR" $copy/resets.log || true
    exit 1
fi
grep "ERROR FRAMES\[31:16\] went from" $copy/resets.log
echo "PASS the resets run fails at both link resets across a level run"

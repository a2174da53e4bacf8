#!/bin/sh
# usage: BENCH_BUILD="simulator build command" tests/cases/bench_meetings_missed.sh [BUILD]
# a copy of the testbench whose link release comes one clock before the level unit starts, and whose
# STATUS clears all come after their events, must fail the resets and frame_errors runs: the stream
# then starts before the level run, and no clear meets its event
set -e
: "${BENCH_BUILD:?BENCH_BUILD must give the simulator's build command}"
cd "$(dirname "$0")/../.."
build=${1:-build}
source=$build/mend/source
test -f $source/tb/ldim_tb.sv || {
    echo "FAIL no mended copy in $source, run make mend-source first"
    exit 1
}
copy=$build/bench-meetings-case
rm -rf $copy
mkdir -p $copy/tb

sed -e 's/^    #(pix_period + 1\.0);$/    #(1.0);/' \
    -e 's/status_clear_trials(3, 1100, STATUS_TRIALS, 5, 6);/status_clear_trials(3, 1100, STATUS_TRIALS, 20, 1);/' \
    $source/tb/ldim_tb.sv > $copy/tb/ldim_tb.sv
test "$(diff $source/tb/ldim_tb.sv $copy/tb/ldim_tb.sv | grep -c '^>')" -eq 2
cp $source/tb/ldim_model_pkg.sv $copy/tb/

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

rtl=$(python3 -c "import json; print(' '.join(json.load(open('eco/design_mended.json'))['files']))")
$BENCH_BUILD --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 2 \
    --Mdir $copy/obj --top-module ldim_tb -o bench -I$source/rtl \
    $copy/cells.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    $rtl $copy/tb/ldim_model_pkg.sv $copy/tb/ldim_tb.sv > $copy/build.log 2>&1

for run in resets frame_errors; do
    $copy/obj/bench +test=$run +period_ns=13.333 > $copy/$run.log 2>&1 || true
    if tail -n 20 $copy/$run.log | grep -q "^BENCH PASS"; then
        echo "FAIL the $run run passed with the meetings moved"
        exit 1
    fi
done
grep -m 1 -E "ERROR (set .* word|unexpected word)" $copy/resets.log
grep -m 1 "ERROR no STATUS clear met" $copy/frame_errors.log
echo "PASS both runs fail with the meetings moved"

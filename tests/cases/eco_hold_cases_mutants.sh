#!/bin/sh
# usage: BENCH_BUILD="simulator build command" tests/cases/eco_hold_cases_mutants.sh [BUILD]
# four faulty copies of the patched RTL, one for each of the bench's later hold cases, must each fail
# their run of the patched testbench with that case's own message
set -e
: "${BENCH_BUILD:?BENCH_BUILD must give the simulator's build command}"
cd "$(dirname "$0")/../.."
build=${1:-build}
source=$build/eco/source
test -f $source/rtl/ldim_sequencer.sv -a -f $source/tb/ldim_tb.sv || {
    echo "FAIL no patched copy in $source, run make eco-source first"
    exit 1
}
cases=$build/eco-bench-cases
rm -rf $cases
mkdir -p $cases

# the two kit cells of the RTL, as plain logic
cat > $cases/cells.v <<'END'
module sky130_fd_sc_hd__mux2_4 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
END

files=$(python3 -c "import json; print(' '.join(f.split('/')[-1] for f in json.load(open('eco/design.json'))['files']))")

# copy NAME FILE SED: the patched RTL with one file changed in exactly one line
mutant() {
    mkdir -p $cases/$1/rtl
    cp $source/rtl/*.sv $cases/$1/rtl/
    sed -e "$3" $source/rtl/$2 > $cases/$1/rtl/$2
    test "$(diff $source/rtl/$2 $cases/$1/rtl/$2 | grep -c '^>')" -eq 1
    rtl=""
    for file in $files; do
        rtl="$rtl $cases/$1/rtl/$file"
    done
    $BENCH_BUILD --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 2 \
        --Mdir $cases/$1/obj --top-module ldim_tb -o bench -I$cases/$1/rtl \
        $cases/cells.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
        $rtl $source/tb/ldim_model_pkg.sv $source/tb/ldim_tb.sv > $cases/$1/build.log 2>&1
}

# hold taken at the capture straight from CTRL, ahead of the rest of the record
mutant window ldim_config_sync.sv \
    's/^      config_active <= pending;$/      config_active <= {config_registers.hold, pending[$bits(config_t) - 2:0]};/'

# hold decided on a first run having been made instead of on valid levels, so it outlasts enable cleared
mutant first_set ldim_sequencer.sv \
    's/frame_was_good \&\& !(hold \&\& levels_valid)/frame_was_good \&\& !(hold \&\& (levels_valid || level_first))/'

# enable cleared stops the streamer in mid-set
mutant mid_set ldim.sv \
    '/u_level_streamer (/,/rst_n/s/\.rst_n(fifo_write_reset_n)/.rst_n(fifo_write_reset_n \& config_active.enable)/'

# a link reset while held leaves the held set unsent
mutant link_reset ldim_sequencer.sv \
    's/^      set_pending_next = levels_valid;$/      set_pending_next = levels_valid \&\& !hold;/'

# two runs at a time
run() {
    $cases/$1/obj/bench +test=$2 +period_ns=13.333 > $cases/$1/$2.log 2>&1 || true
}
run window resets &
run first_set frame_errors &
wait
run mid_set frame_errors &
run link_reset resets &
wait

status=0
for entry in "window:resets:ERROR unexpected word" \
             "first_set:frame_errors:ERROR after the first set since enable was set again" \
             "mid_set:frame_errors:ERROR after enable was cleared in mid-set" \
             "link_reset:resets:ERROR no word of the held set in flight"; do
    name=${entry%%:*}
    rest=${entry#*:}
    run=${rest%%:*}
    message=${rest#*:}
    log=$cases/$name/$run.log
    if tail -n 20 $log | grep -q "^BENCH PASS"; then
        echo "FAIL the $run run passed on the $name copy"
        status=1
    elif ! grep -m 1 "$message" $log; then
        echo "FAIL the $run run failed on the $name copy without \"$message\""
        status=1
    fi
done
test $status -eq 0 && echo "PASS each hold case fails on its faulty copy"
exit $status

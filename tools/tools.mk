# synthesis
SYNTH_EXE = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_UNITS_RUN = $(SYNTH_EXE) tools/synth_units.tcl
# every run writes its record of choices (how each operator was built, which polarity each register
# took) beside its netlist; a run given a record builds as it says: $(call SYNTH_FOLLOW_RUN,RECORD)
SYNTH_CHOICES = choices.txt
SYNTH_FOLLOW_RUN = SYNTH_LIKE=$(1) $(SYNTH_RUN)
# what a run given a record followed, from the log
SYNTH_FOLLOW_SUMMARY = grep -E "FLOW-063"
# a record of choices with the keys of a later run's record where they differ, for a trial
SYNTH_REKEY = python3 tools/choices_rekey.py
# the forms in which the products were built, with their area and the time of their latest input, from the log
SYNTH_PRODUCT_FORMS = sh -c 'sed -n "/^Operators that were built whole/,/^Note:/p" "$$1" | grep "sum of product" | \
    sed "s/^ *\([0-9.]*\) *\([0-9.]*\) *[0-9.]* *[0-9]* bits, sum of product /\1 um2, inputs at \2 ns, /" | sort | uniq -c' --
# size, slack and the latest path, from the log
SYNTH_SUMMARY = grep -E "FLOW-040|FLOW-046"

# place and route, through the flow scripts
export OPENROAD_EXE = /usr/local/bin/laypnr
PNR_EXE = $(OPENROAD_EXE)
PNR_RUN = $(PNR_EXE) -exit -no_splash

# equivalence
EQUIV_EXE = eqcheck
EQUIV_SCRIPT = tools/equiv.sh

# simulation
SIM_EXE = poppy

# four-state simulation of the reset, on the RTL or a netlist
RESET_SIM_RUN = $(SIM_EXE) sim -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --top ldim_reset_tb

# four-state shift of the scan chains through the routed netlist
SCAN_SIM_RUN = $(SIM_EXE) sim --threads 4 -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --top ldim_scan_tb

# layout: the tree builder's skew bound, and the repair of the routed design
export CTS_SKEW_ARGS = -max_skew 0.25
ECO_SCRIPT = tools/eco.tcl
ECO_INPUTS = $(ECO_SCRIPT) tools/eco_slew.tcl flow/scan_entry.tcl

# the project's SRAM models beside the kit's own, which set no time unit
SRAM_SIM_RUN = $(SIM_EXE) sim --threads 2 --timescale 1ns/1ps --top sram_compare_tb

# build of the testbench as the sign-off builds it, for the bench's failing cases
BENCH_BUILD_RUN = $(SIM_EXE) verilate

# the metal-only change's route: held nets, the router's own count and each antenna check
ECO_ROUTE_SUMMARY = grep -E "nets held|ANT-000[12]|DRT-9951|^antenna:"
# exit 0 only if the last antenna check in the log found no violation
ECO_ANTENNA_CLEAN = sh -c 'grep "ANT-0002" "$$1" | tail -n 1 | grep -q "Found 0 net violations" && \
    grep "ANT-0001" "$$1" | tail -n 1 | grep -q "Found 0 pin violations"' --

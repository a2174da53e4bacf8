# synthesis
SYNTH_EXE = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_UNITS_RUN = $(SYNTH_EXE) tools/synth_units.tcl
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

#!/bin/sh
# usage: tools/equiv.sh FOLDER NETLIST STAGES SOURCES...
# the checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/ below it.
set -e
folder=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3

rm -rf "$folder"
mkdir -p "$folder/in"
cp "$SLOW_CELL_LIB" "$folder/in/cells.lib"
cp $MACRO_LIBS "$folder/in/"
# the stitched chains drive scan_out, which the RTL ties low: the port leaves both sides, and the
# chains are checked by the scan shift simulation
sed -e '/^ *scan_out,$/d' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' "$netlist" > "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

libraries="--lib $folder/in/cells.lib"
for view in $MACRO_LIBS; do
    libraries="$libraries --lib $folder/in/$(basename $view)"
done
gatesyn ref --top ldim $libraries --remove-port scan_out -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" "$@"

# functional mode only: scan and the clock muxes are held off, as sign-off's [[inserted]] entry says
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ldim'
verilog_design2_top: 'ldim'
liberty_files: ['in/cells.lib'$(for view in $MACRO_LIBS; do printf ", 'in/%s'" $(basename $view); done)]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['pix_clk', 'cfg_clk', 'led_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
budget_wall_s: 1200
threads: 8
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$folder"
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
grep "Verdict" run.txt
exit ${status:-0}

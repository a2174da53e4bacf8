#!/bin/bash
# usage: PNR_RUN=... tests/cases/handoff_views_altered.sh HANDOFF_DIR FINAL.def FINAL.odb "SS_LIBS" FOLDER
set -e
views=$(realpath "$1")
final_def=$2
database=$3
libraries=$4
folder=$5
rm -rf "$folder"
mkdir -p "$folder/views"
for view in "$views"/*; do
    ln -s "$view" "$folder/views/"
done
export THREADS=${THREADS:-2}

# the abstract with vin_data[0] moved 10 um north
rm "$folder/views/ldim.lef"
awk '/^  PIN vin_data\[0\]$/ {inside = 1} /^  END vin_data\[0\]$/ {inside = 0}
     inside && $1 == "RECT" {$3 += 10; $5 += 10} {print}' "$views/ldim.lef" > "$folder/views/ldim.lef"
if python3 scripts/check_handoff.py abstract "$folder/views/ldim.lef" "$final_def" signoff/ldim.power.toml \
        > "$folder/abstract.log" 2>&1; then
    echo "abstract check passed a moved pin"
    exit 1
fi
grep -A1 "^FAIL" "$folder/abstract.log"
grep -q "vin_data\[0\]" "$folder/abstract.log"

# the abstract with the access channel of cfg_clk closed between the pin and the outline
python3 - "$views/ldim.lef" "$final_def" "$folder/closed.lef" <<'PYTHON'
import re
import sys
lef = open(sys.argv[1]).read()
pin = re.search(r"^  PIN cfg_clk$.*?LAYER met3 ;\s*RECT (.*?) ;", lef, re.M | re.S)
x0, y0, x1, y1 = (float(value) for value in pin.group(1).split())
design = open(sys.argv[2]).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M).group(1))
area = re.search(r"^DIEAREA (.*?);", design, re.M | re.S).group(1)
points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
face = min(ax for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1])
           if ax == bx and ax >= x1 and min(ay, by) < y1 and max(ay, by) > y0)
obstruction = lef.index("LAYER met3 ;", lef.index("\n  OBS"))
plug = f"LAYER met3 ;\n      RECT {x1:.3f} {y0:.3f} {face:.3f} {y1:.3f} ;"
open(sys.argv[3], "w").write(lef[:obstruction] + plug + lef[obstruction + len("LAYER met3 ;"):])
PYTHON
if python3 scripts/check_handoff.py abstract "$folder/closed.lef" "$final_def" signoff/ldim.power.toml \
        > "$folder/closed.log" 2>&1; then
    echo "abstract check passed a closed access channel"
    exit 1
fi
grep "^FAIL" "$folder/closed.log"
grep -q "without a free straight path to it: cfg_clk (met3)" "$folder/closed.log"

# the ss model with the setup arcs of vin_de scaled by 1.5
rm "$folder/views/ldim_ss.lib"
python3 - "$views/ldim_ss.lib" "$folder/views/ldim_ss.lib" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("vin_de")')
arc = text.index("timing_type : setup_rising;", start)
end = text.index("timing()", arc) if "timing()" in text[arc:arc + 4000] else arc + 4000
scaled = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) * 1.5:.5f}", text[arc:end])
open(sys.argv[2], "w").write(text[:arc] + scaled + text[end:])
PYTHON
python3 scripts/check_handoff.py wrapper "$views/ldim.v" "$folder/wrapper.v"
python3 scripts/check_handoff.py constraints "$views/ldim_model.sdc" "$folder/ports_ldim.sdc"
HANDOFF_DIR="$folder/views" CHECK_DIR="$folder" STEP=layout VIEW=ldim DATABASE="$database" RC_CORNER=max \
    CORNER_LIBS="$libraries" $PNR_RUN scripts/check_handoff.tcl > "$folder/layout_ss.log" 2>&1
HANDOFF_DIR="$folder/views" CHECK_DIR="$folder" STEP=model VIEW=ldim CORNER=ss \
    $PNR_RUN scripts/check_handoff.tcl > "$folder/model_ss.log" 2>&1
if python3 scripts/check_handoff.py ports "$folder/layout_ss.log" "$folder/model_ss.log" ss > "$folder/ports.log" 2>&1; then
    echo "port timing check passed a scaled setup arc"
    exit 1
fi
grep "^FAIL" "$folder/ports.log"
grep -q "vin_de max" "$folder/ports.log"
echo "handoff check cases: all three altered views failed"

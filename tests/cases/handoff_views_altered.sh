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
python3 scripts/check_handoff.py constraints "$views/model.sdc" "$folder/ports.sdc"
HANDOFF_DIR="$folder/views" CHECK_DIR="$folder" STEP=layout DATABASE="$database" RC_CORNER=max \
    CORNER_LIBS="$libraries" $PNR_RUN scripts/check_handoff.tcl > "$folder/layout_ss.log" 2>&1
HANDOFF_DIR="$folder/views" CHECK_DIR="$folder" STEP=model CORNER=ss \
    $PNR_RUN scripts/check_handoff.tcl > "$folder/model_ss.log" 2>&1
if python3 scripts/check_handoff.py ports "$folder/layout_ss.log" "$folder/model_ss.log" ss > "$folder/ports.log" 2>&1; then
    echo "port timing check passed a scaled setup arc"
    exit 1
fi
grep "^FAIL" "$folder/ports.log"
grep -q "vin_de max" "$folder/ports.log"
echo "handoff check cases: both altered views failed"

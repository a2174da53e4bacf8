#!/bin/sh
# usage: PYTHON_EXE=... tests/cases/eco_xor_layers_added.sh BASE.gds CHANGE.gds FOLDER
set -e
base=$1
change=$2
folder=$3
mkdir -p "$folder"

# one copy of the change with a poly square on the top cell and an li1 square inside the tie cell, which
# every spare group holds; another with a met2 square on the top cell
$PYTHON_EXE - "$change" "$folder" <<'PYTHON'
import sys
import klayout.db as db

change, folder = sys.argv[1:]
for name, shapes in (("base_layers", ((66, 20, None), (67, 20, "sky130_fd_sc_hd__conb_1"))),
                     ("met2", ((69, 20, None),))):
    layout = db.Layout()
    layout.read(change)
    for layer, datatype, cell in shapes:
        target = layout.top_cells()[0] if cell is None else layout.cell(cell)
        target.shapes(layout.layer(layer, datatype)).insert(db.DBox(100.0, 100.0, 101.0, 101.0) if cell is None
                                                            else db.DBox(0.0, 0.0, 0.2, 0.2))
    layout.write(f"{folder}/{name}.gds")
PYTHON

# poly and li1 added: the XOR must fail and name both
status=0
$PYTHON_EXE scripts/gds_xor.py "$base" "$folder/base_layers.gds" "$folder/base_layers.txt" \
    > "$folder/base_layers.log" 2>&1 || status=$?
cat "$folder/base_layers.log"
if [ $status -ne 1 ]; then
    echo "gds xor did not fail on poly and li1 added (status $status)"
    exit 1
fi
grep -q "^differs  66/20 poly.drawing" "$folder/base_layers.log"
grep -q "^differs  67/20 li1.drawing" "$folder/base_layers.log"

# met2 added: the XOR must pass and name it
if ! $PYTHON_EXE scripts/gds_xor.py "$base" "$folder/met2.gds" "$folder/met2.txt" > "$folder/met2.log" 2>&1; then
    cat "$folder/met2.log"
    echo "gds xor failed on a met2 shape"
    exit 1
fi
cat "$folder/met2.log"
grep -q "^differs  69/20 met2.drawing" "$folder/met2.log"

#!/bin/sh
set -e
cd "$(dirname "$0")/.."
jobs=${THREADS:-8}

make synth THREADS=$jobs
make place THREADS=$jobs
make check-floorplan
make check-floorplan-case
make report-place
make equiv

# the early sign-off of the placed layout, for each grade side by side
signoff run signoff/ldim.toml --early build/flow/placed.def --out build/signoff-early > build/signoff-early.log 2>&1 &
released=$!
signoff run signoff/ldim.toml -D grade=90 --early build/flow/placed.def --out build/signoff-early-90 \
    > build/signoff-early-90.log 2>&1 &
grade=$!
status=0
wait $released || status=1
wait $grade || status=1
tail -n 4 build/signoff-early.log build/signoff-early-90.log
exit $status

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
signoff run signoff/ldim.toml --early build/flow/placed.def --out build/signoff-early

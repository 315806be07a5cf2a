#!/usr/bin/env bash
# ==========================================================================
# run_probes.sh: build and run the intake depth and lifetime probes
# ==========================================================================

# The clock gate cell model comes from the sign-off bench build, so
# 'make bench' must have run first.
set -euo pipefail
cd "$(dirname "$0")/../.."
models=build/signoff/bench/bench/models.sv
[ -f "$models" ] || { echo "run_probes: $models missing, run 'make bench' first"; exit 1; }
out=build/study/probes
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Build
for probe in desc_depth_probe lifetime_probe; do
  verilator --timing --binary -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD --timescale 1ns/1ps -DFUNCTIONAL --top-module $probe -Irtl \
    "$models" $rtl tb/models/fakeregfile_128x64.sv scripts/study/$probe.sv \
    -j 2 --Mdir "$out/$probe" -o probe > "$out/$probe.build.log" 2>&1
done

# Runs
for length in 32 128 4096 4097 8192 12289 65536; do
  "$out/desc_depth_probe/probe" +length=$length | grep '^length'
done
for round_trip in 64 75 76 80; do
  "$out/lifetime_probe/probe" +round_trip=$round_trip | grep '^round trip'
done

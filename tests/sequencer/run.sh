#!/bin/sh
# Sequencer unit bench and its control-flow coverage, from the project's root
set -e
out=build/tb/sequencer
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $out/obj \
  --top-module ulbf_power_sequencer_tb -o sequencer_tb \
  rtl/ulbf_sync.sv rtl/ulbf_sequencer_override.sv rtl/ulbf_power_sequencer.sv \
  tests/sequencer/ulbf_power_sequencer_tb.sv > $out/build.log 2>&1
$out/obj/sequencer_tb > $out/trace.log
grep '^ERROR\|^BENCH' $out/trace.log
grep -q '^BENCH PASS$' $out/trace.log
python3 tests/sequencer/coverage.py --rtl rtl/ulbf_power_sequencer.sv --spec doc/interface.rst $out/trace.log

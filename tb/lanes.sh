#!/bin/sh
# The testbench on builds with LANES = 5 and 6, against the model's files for those widths.
# Signoff's bench may not override parameters, so this is a project check of its own.
cd "$(dirname "$0")/.."
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ulbf.json'))['files']))")
status=0
for lanes in 5 6; do
  out=build/tb/lanes$lanes
  mkdir -p $out
  sed "s/LANES = 4;/LANES = $lanes;/" rtl/ulbf_sizing_pkg.sv > $out/ulbf_sizing_pkg.sv
  lane_files=$(echo "$files" | sed "s|rtl/ulbf_sizing_pkg.sv|$out/ulbf_sizing_pkg.sv|")
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
    --Mdir $out/obj -Itb --top-module ulbf_tb -o bench \
    tb/models/*.v $lane_files tb/ulbf_tb_power_manager.sv tb/ulbf_tb.sv > $out/build.log 2>&1 || {
    echo "LANES $lanes: the build failed, see $out/build.log"
    status=1
    continue
  }
  for run in "+test=workload" "+test=gram_gaps" "+test=streams +seed=1" \
             "+test=formation +case=formation_2sb,formation_fullscale" \
             "+test=formation +case=formation_1sb,formation_singular,formation_mask16"; do
    log=$out/$(echo "$run" | tr -d '+' | tr ' =,' '___').log
    $out/obj/bench $run +lanes=$lanes > $log 2>&1 || true
    verdict=$(grep '^BENCH' $log | tail -n 1)
    echo "LANES $lanes $run: ${verdict:-no verdict}"
    [ "$verdict" = "BENCH PASS" ] || status=1
  done
done
exit $status

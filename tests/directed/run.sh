#!/bin/sh
# Directed tests of design review cases, from the project's root, all or those named
# A listed miss must fail and every other test must pass, so the list stays true.
# LANES=5 or 6 in the environment builds the design with that lane count.
lanes=${LANES:-4}
out=build/directed
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ulbf.json'))['files']))")
if [ $lanes != 4 ]; then
  out=build/directed/lanes$lanes
  mkdir -p $out
  sed "s/LANES = 4;/LANES = $lanes;/" rtl/ulbf_sizing_pkg.sv > $out/ulbf_sizing_pkg.sv
  files=$(echo "$files" | sed "s|rtl/ulbf_sizing_pkg.sv|$out/ulbf_sizing_pkg.sv|")
fi
mkdir -p $out
# The bench's largest generated file takes over half an hour to compile optimized, and
# about four minutes unoptimized, while every run still ends in seconds.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 3 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir $out/obj -Itb --top-module ulbf_directed_tb -o directed_tb \
  tb/models/*.v $files tb/ulbf_tb_power_manager.sv tests/directed/ulbf_directed_tb.sv > $out/build.log 2>&1 || {
  echo "build failed, see $out/build.log"
  exit 1
}

tests=${*:-gram_hold pgood_fault pgood_stall pgood_gram mute_clear_drain mute_clear_armed reset_off_request pause_after_switch pause_pending realign_reset join_wait_formation slot_switch_once join_lag realign_backlog realign_short join_stall join_backlog join_enable_wait window_estimate join_rejoin_split join_after_alone join_placement_sweep bist_formation_due scan_mode_checks}
status=0
for test in $tests; do
  log=$out/$test.log

  # Tiles 0 to 3 are never clocked before scan_mode in scan_mode_checks, so it runs from
  # several random power-up states and passes only if every run does.
  seeds=none
  [ $test = scan_mode_checks ] && seeds="1 2 3 4 5 6 7 8 9 10 11 12"
  result=PASS
  : > $log
  for seed in $seeds; do
    start="+test=$test +lanes=$lanes"
    [ $seed = none ] || start="$start +verilator+rand+reset+2 +verilator+seed+$seed"
    echo "run $start" >> $log
    timeout 300 $out/obj/directed_tb $start > $log.run 2>&1
    [ "$(grep '^BENCH' $log.run | tail -n 1)" = "BENCH PASS" ] || result=FAIL
    cat $log.run >> $log
  done
  rm -f $log.run

  listed=$(grep -v '^#' tests/directed/known_misses.txt | awk -v name=$test '$1 == name { print $2 }')
  if [ -n "$listed" ]; then
    echo "$test: $result (known miss, $listed)"
    [ $result = FAIL ] || { echo "$test passes but is listed as a known miss"; status=1; }
  else
    echo "$test: $result"
    [ $result = PASS ] || { grep -E '^ERROR|%Error' $log | head -n 5; status=1; }
  fi
done
exit $status

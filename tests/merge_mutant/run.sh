#!/bin/sh
# Survivor of sign-off's mutant draw that only a build with 5 or 6 lanes can catch: the
# layer merge's pending flag inverted where it is read. With LANES = 4 the second slot
# is tied off and the pending part stays zero, so the inverted flag changes nothing.
# The bench runs at LANES = 5 must fail on the mutant. With --unchanged the same build is
# made without the mutation, and then every run must pass. LANES=4 in the environment
# builds the shipped width, on which the mutant survives and the check fails.
cd "$(dirname "$0")/../.."
mutate=1
[ "$1" = "--unchanged" ] && mutate=0
lanes=${LANES:-5}
out=build/tb/merge_mutant_${lanes}_$mutate
rm -rf $out
mkdir -p $out

# Build of the RTL at the chosen width, with the mutation
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ulbf.json'))['files']))") || {
  echo "MERGE MUTANT FAIL: cannot read the file list"
  exit 1
}
sed "s/LANES = 4;/LANES = $lanes;/" rtl/ulbf_sizing_pkg.sv > $out/ulbf_sizing_pkg.sv
grep -q "LANES = $lanes;" $out/ulbf_sizing_pkg.sv || { echo "MERGE MUTANT FAIL: LANES not set"; exit 1; }
cp rtl/ulbf_layer_merge.sv $out/ulbf_layer_merge.sv
if [ $mutate = 1 ]; then
  sed -i "s/if (pending_valid && s0_valid) begin/if (!pending_valid \&\& s0_valid) begin/" $out/ulbf_layer_merge.sv
  changed=$(diff rtl/ulbf_layer_merge.sv $out/ulbf_layer_merge.sv | grep -c '^>')
  if [ "$changed" != 1 ]; then
    echo "MERGE MUTANT FAIL: the mutation changed $changed lines, not 1"
    exit 1
  fi
fi
build_files=$(echo "$files" | sed -e "s|rtl/ulbf_sizing_pkg.sv|$out/ulbf_sizing_pkg.sv|" \
  -e "s|rtl/ulbf_layer_merge.sv|$out/ulbf_layer_merge.sv|")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
  --Mdir $out/obj -Itb --top-module ulbf_tb -o bench \
  tb/models/*.v $build_files tb/ulbf_tb_power_manager.sv tb/ulbf_tb.sv > $out/build.log 2>&1 || {
  echo "MERGE MUTANT FAIL: the build failed, see $out/build.log"
  exit 1
}

# Runs
failed=0
passed=0
for run in "+test=workload" "+test=formation +case=formation_2sb,formation_fullscale"; do
  log=$out/$(echo "$run" | tr -d '+' | tr ' =,' '___').log
  $out/obj/bench $run +lanes=$lanes > $log 2>&1
  verdict=$(grep '^BENCH' $log | tail -n 1)
  echo "LANES $lanes $run: ${verdict:-no verdict}"
  case "$verdict" in
    "BENCH PASS") passed=$((passed + 1)) ;;
    "BENCH FAIL"*) failed=$((failed + 1)) ;;
    *) echo "MERGE MUTANT FAIL: no verdict in $log"; exit 1 ;;
  esac
done

if [ $mutate = 1 ]; then
  if [ $failed -gt 0 ]; then
    echo "MERGE MUTANT PASS: caught by $failed of $((failed + passed)) runs"
    exit 0
  fi
  echo "MERGE MUTANT FAIL: the mutant survived every run"
  exit 1
fi
if [ $failed -gt 0 ]; then
  echo "MERGE MUTANT FAIL: $failed runs fail without the mutation"
  exit 1
fi
echo "MERGE MUTANT PASS: every run passes without the mutation"
exit 0

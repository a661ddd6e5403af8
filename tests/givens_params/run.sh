#!/bin/sh
# Rotation parameter unit bench, on the RTL or on another copy of the module given as the argument
# Usage: tests/givens_params/run.sh [module.sv] [+seed=N]
verdict() {
  echo "GIVENS_PARAMS $1 ($shown$2)"
  [ "$1" = PASS ]
  exit $?
}

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=rtl/ulbf_givens_params.sv
shown=$rtl
seed=
for argument in "$@"; do
  case $argument in
    +seed=*) seed=$argument ;;
    *) shown=$argument; rtl=$(realpath -e "$argument" 2> /dev/null) || verdict FAIL ", no such file" ;;
  esac
done
cd "$root" || verdict FAIL ", no project root"
command -v verilator > /dev/null || verdict FAIL ", verilator not found"

out=build/tb/givens_params/$(basename "$rtl" .sv)
rm -rf "$out"
mkdir -p "$out" || verdict FAIL ", cannot make $out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$out/obj" \
  --top-module ulbf_givens_params_tb -o givens_params_tb \
  "$rtl" tests/givens_params/ulbf_givens_params_tb.sv > "$out/build.log" 2>&1 ||
  verdict FAIL ", build failed, see $out/build.log"

timeout 300 "$out/obj/givens_params_tb" $seed > "$out/run.log" 2>&1
status=$?
grep '^ERROR' "$out/run.log" | head -n 5
bench=$(grep '^BENCH' "$out/run.log" | tail -n 1)
figures=$(awk '$1 == "FIGURE" && $2 ~ /^(rotations|reciprocals|resets)$/ { printf ", %s %s", $3, $2 }' "$out/run.log")
[ $status -eq 0 ] && [ "$bench" = "BENCH PASS" ] && verdict PASS "$figures"
verdict FAIL ", ${bench:-no verdict from the bench, exit $status}, see $out/run.log"

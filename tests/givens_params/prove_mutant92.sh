#!/bin/sh
# Proof that sign-off's surviving mutant 92 of ulbf_givens_params changes no output.
# The mutant takes the ROOT state's load of the dividers' feed in every other state, ahead
# of the case, so DIVIDE and RECIP_ALIGN still win in their own states. Both copies get
# probe ports for the invariants in miter92_induct.sv, and the miter is proved by
# k-induction (SymbiYosys with yices, about 7 minutes). With --first-match the mutant's
# load wins over DIVIDE instead, which changes the rotations, and the proof must fail.
# Usage: tests/givens_params/prove_mutant92.sh [--first-match]
verdict() {
  echo "MUTANT92 PROOF $1 ($2)"
  [ "$1" = PASS ]
  exit $?
}

cd "$(dirname "$0")/../.." || verdict FAIL "no project root"
command -v sby > /dev/null || verdict FAIL "sby not found"
command -v yices-smt2 > /dev/null || verdict FAIL "yices-smt2 not found"
variant=parallel
[ "$1" = "--first-match" ] && variant=first_match
out=build/tb/givens_params/proof_$variant
rm -rf "$out"
mkdir -p "$out" || verdict FAIL "cannot make $out"

# Copies of the RTL with probe ports, one with the mutation
python3 - "$out" "$variant" <<'PYTHON' || verdict FAIL "the RTL no longer matches the copies' edits"
import sys
out, variant = sys.argv[1], sys.argv[2]
source = open("rtl/ulbf_givens_params.sv").read()

def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"found {text.count(old)} times: {old.strip()}")
    return text.replace(old, new)

probes = """
  assign probe_common = 1024'({state, done, mode_recip, value[0], value[1], value[2], value[3], negative,
                               magnitude[0], magnitude[1], magnitude[2], magnitude[3], shift,
                               u[0], u[1], u[2], u[3], count, sum_squares, root_rem, root, divisor,
                               square_sum, square_carry, ca_i, ca_q, cb_i, cb_q, d, recip, recip_length});
  assign probe_feed = {div_feed[3], div_feed[2], div_feed[1], div_feed[0]};
  assign probe_rem = {div_rem[3], div_rem[2], div_rem[1], div_rem[0]};
  assign probe_quotient = {quotient[3], quotient[2], quotient[1], quotient[0]};
  assign probe_u = {u[3], u[2], u[1], u[0]};
  assign probe_state = state;
  assign probe_count = count;
  assign probe_mode_recip = mode_recip;

endmodule
"""
ports = """  output logic [1023:0] probe_common,
  output logic [67:0]  probe_feed,
  output logic [71:0]  probe_rem,
  output logic [67:0]  probe_quotient,
  output logic [63:0]  probe_u,
  output logic [3:0]   probe_state,
  output logic [4:0]   probe_count,
  output logic         probe_mode_recip,
"""

def probed(name):
    text = edit(source, "module ulbf_givens_params (\n", f"module {name} (\n" + ports)
    return edit(text, "\nendmodule\n", probes)

open(f"{out}/params_gold.sv", "w").write(probed("params_gold"))

gate = probed("params_gate")
root_load = "            div_feed[x] <= {u[x][0], 16'd0};\n"
gate = edit(gate, root_load, "")
mutant = """      if (state != ROOT) begin
        for (int x = 0; x < 4; x++) begin
          div_feed[x] <= {u[x][0], 16'd0};
        end
      end
"""
if variant == "parallel":
    gate = edit(gate, "      case (state)\n", mutant + "      case (state)\n")
else:
    gate = edit(gate, "\n      endcase\n", "\n      endcase\n" + mutant)
open(f"{out}/params_gate.sv", "w").write(gate)
PYTHON

cp tests/givens_params/miter92_induct.sv "$out/"
cat > "$out/miter92.sby" <<'SBY'
[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang -D FORMAL params_gold.sv params_gate.sv miter92_induct.sv
prep -top miter92_induct

[files]
params_gold.sv
params_gate.sv
miter92_induct.sv
SBY

(cd "$out" && timeout 1800 sby -f miter92.sby > sby.log 2>&1)
result=$(grep -o 'DONE ([A-Z]*' "$out/sby.log" | tail -n 1 | sed 's/DONE (//')
[ "$result" = PASS ] && verdict PASS "$variant: $(grep -o 'successful proof by k-induction' "$out/sby.log" | head -n 1)"
verdict FAIL "$variant: sby ${result:-gave no result}, see $out/sby.log"

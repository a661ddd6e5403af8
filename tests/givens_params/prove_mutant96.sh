#!/bin/sh
# Proof that sign-off's surviving mutant 96 of ulbf_givens_params changes no output of
# ulbf_givens. The mutant reads mode_recip as 0 where d is loaded in FINISH, so a
# reciprocal also overwrites d with the rotation's value of its divisor and shift. The
# unit's own testbench sees that at the port d. The Givens engine reads d only when the
# parameter unit reports done for a rotation, whose FINISH has written d again.
#
# d is written in four places and read in none inside the unit, so the mutant unit is the
# RTL's with d alone replaced. The miter's copy of the unit keeps the mutant's d as a
# second register beside the RTL's, loaded in the same places and in the reciprocal's
# FINISH too. The proof shows that the two are equal in every cycle in which the engine
# takes d, so the engine runs the same with either unit. The complex multiplier is cut
# out and its products are free inputs, which only adds behaviour, because they reach
# nothing but the workspace write data. The proof is by k-induction (SymbiYosys with
# yices).
#
# With --read-always the miter asks for d to be equal in every cycle, which the mutant
# breaks after a reciprocal, and the proof must fail.
# Usage: tests/givens_params/prove_mutant96.sh [--read-always]
verdict() {
  echo "MUTANT96 PROOF $1 ($2)"
  [ "$1" = PASS ]
  exit $?
}

cd "$(dirname "$0")/../.." || verdict FAIL "no project root"
command -v sby > /dev/null || verdict FAIL "sby not found"
command -v yices-smt2 > /dev/null || verdict FAIL "yices-smt2 not found"
command -v python3 > /dev/null || verdict FAIL "python3 not found"
variant=engine_reads
case "$1" in
  "") ;;
  --read-always) variant=read_always ;;
  *) verdict FAIL "unknown option $1" ;;
esac
out=build/tb/givens_params/proof96_$variant
rm -rf "$out"
mkdir -p "$out" || verdict FAIL "cannot make $out"

# Parameter unit with the mutant's d, and the engine without its multiplier
python3 - "$out" <<'PYTHON' || verdict FAIL "the RTL no longer matches the copies' edits"
import re
import sys
out = sys.argv[1]

def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"found {text.count(old)} times: {old.strip()}")
    return text.replace(old, new)

# Parameter unit with the mutant's d beside the RTL's
source = open("rtl/ulbf_givens_params.sv").read()
code = re.sub(r"//[^\n]*", "", source)
if len(re.findall(r"(?<![\w.'])d(?!\w)", code)) != 5 or len(re.findall(r"(?<![\w.])d <=", code)) != 4:
    sys.exit("ulbf_givens_params reads d, or writes it in another place")
params = edit(source, "module ulbf_givens_params (\n", """module params_probed (
  output logic [30:0] probe_d_mutant,
  output logic [3:0]  probe_state,
  output logic        probe_mode_recip,
""")
params = edit(params, "  logic        mode_recip;\n", "  logic        mode_recip;\n  logic [30:0] d_mutant;\n")
for load in ("'0", "31'h7fff_ffff", "31'(48'(divisor) << shift)"):
    text = f"d <= {load};\n"
    for match in reversed(list(re.finditer(rf"\n( *){re.escape(text)}", params))):
        indent = match.group(1)
        params = params[:match.end()] + f"{indent}d_mutant <= {load};\n" + params[match.end():]
params = edit(params, """          if (mode_recip) begin
            recip <= {1'b0, quotient[0]};
          end else if (divisor == 17'd0) begin
""", """          if (mode_recip) begin
            recip <= {1'b0, quotient[0]};
            if (divisor == 17'd0) begin
              d_mutant <= '0;
            end else if ((48'(divisor) << shift) > 48'h7fff_ffff) begin
              d_mutant <= 31'h7fff_ffff;
            end else begin
              d_mutant <= 31'(48'(divisor) << shift);
            end
          end else if (divisor == 17'd0) begin
""")
if params.count("d_mutant <=") != 7:
    sys.exit("the mutant's d is not loaded in every place that d is")
params = edit(params, "\nendmodule\n", """
  assign probe_d_mutant = d_mutant;
  assign probe_state = state;
  assign probe_mode_recip = mode_recip;

endmodule
""")
open(f"{out}/params_probed.sv", "w").write(params)

# Engine: d read only in PREP_WAIT on done of an operation other than a normalization
engine = open("rtl/ulbf_givens.sv").read()
if len(re.findall(r"(?<!\w)params_d(?!\w)", engine)) != 4:
    sys.exit("ulbf_givens reads params_d in another place")
wait_branch = re.search(r"\n        PREP_WAIT: begin\n          if \(params_done\) begin\n"
                        r"            if \(prep_op.kind == NORMALIZE\) begin\n(.*?)\n            end else begin\n"
                        r"(.*?)\n            end\n", engine, re.S)
if not wait_branch or "params_d" in wait_branch.group(1) or wait_branch.group(2).count("params_d") != 2:
    sys.exit("ulbf_givens takes params_d outside the rotation branch of PREP_WAIT")
engine = edit(engine, "module ulbf_givens (\n", """module givens_cut (
  input  logic [50:0]   free_product_i_sum,
  input  logic [50:0]   free_product_i_carry,
  input  logic [50:0]   free_product_q_sum,
  input  logic [50:0]   free_product_q_carry,
  output logic [1:0]    probe_state,
  output logic [3:0]    probe_prep_state,
  output logic [1:0]    probe_kind,
  output logic          probe_params_start,
  output logic          probe_params_reciprocal,
  output logic          probe_params_done,
  output logic [30:0]   probe_d,
  output logic [30:0]   probe_d_mutant,
  output logic [3:0]    probe_params_state,
  output logic          probe_mode_recip,
""")
engine = edit(engine, """    .recip        (params_recip),
    .recip_length (params_length)
  );
""", """    .recip        (params_recip),
    .recip_length (params_length),
    .probe_d_mutant   (probe_d_mutant),
    .probe_state      (probe_params_state),
    .probe_mode_recip (probe_mode_recip)
  );

  assign probe_state = state;
  assign probe_prep_state = prep_state;
  assign probe_kind = prep_op.kind;
  assign probe_params_start = params_start;
  assign probe_params_reciprocal = params_reciprocal;
  assign probe_params_done = params_done;
  assign probe_d = params_d;
""")
engine = edit(engine, "  ulbf_givens_params u_params (\n", "  params_probed u_params (\n")
multiplier = re.search(r"  ulbf_complex_multiplier #\(\.W\(W\)\) u_multiplier \(\n.*?\n  \);\n", engine, re.S)
if not multiplier:
    sys.exit("no complex multiplier instance in ulbf_givens")
engine = engine.replace(multiplier.group(0), """  assign product_i_sum = free_product_i_sum;
  assign product_i_carry = free_product_i_carry;
  assign product_q_sum = free_product_q_sum;
  assign product_q_carry = free_product_q_carry;
""")
open(f"{out}/givens_cut.sv", "w").write(engine)
PYTHON

cp tests/givens_params/miter96_induct.sv "$out/" || verdict FAIL "cannot copy the miter"
define=""
[ "$variant" = read_always ] && define="-D READ_ALWAYS"
cat > "$out/miter96.sby" <<SBY
[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
read_slang -D FORMAL $define params_probed.sv givens_cut.sv miter96_induct.sv
prep -top miter96_induct

[files]
params_probed.sv
givens_cut.sv
miter96_induct.sv
SBY

(cd "$out" && timeout 3600 sby -f miter96.sby > sby.log 2>&1)
result=$(grep -o 'DONE ([A-Z]*' "$out/sby.log" | tail -n 1 | sed 's/DONE (//')
[ "$result" = PASS ] || verdict FAIL "$variant: sby ${result:-gave no result}, see $out/sby.log"

# The proof is empty unless the model's mutant can differ from the RTL at d
cat > "$out/cover96.sby" <<'SBY'
[options]
mode cover
depth 40

[engines]
smtbmc yices

[script]
read_slang -D FORMAL -D COVER params_probed.sv givens_cut.sv miter96_induct.sv
prep -top mutant96_cover

[files]
params_probed.sv
givens_cut.sv
miter96_induct.sv
SBY
(cd "$out" && timeout 1200 sby -f cover96.sby > cover.log 2>&1)
result=$(grep -o 'DONE ([A-Z]*' "$out/cover.log" | tail -n 1 | sed 's/DONE (//')
[ "$result" = PASS ] || verdict FAIL "$variant: no trace where the mutant's d differs, cover ${result:-gave no result}, see $out/cover.log"
verdict PASS "$variant: $(grep -o 'successful proof by k-induction' "$out/sby.log" | head -n 1), the mutant's d differs after a reciprocal (cover)"

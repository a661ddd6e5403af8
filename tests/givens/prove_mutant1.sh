#!/bin/sh
# Proof that sign-off's surviving mutant 1 of ulbf_givens changes no output.
# The mutant resets total_shift to 5'b00100 instead of zero. The shift still moves down
# the rounding pipeline for three cycles after a reset, but the data beside it is the
# reset zero, and zero shifts to zero. Both copies get probe ports for the invariants in
# miter1_induct.sv, and the miter is proved by k-induction (SymbiYosys with yices).
#
# The parameter unit and the complex multiplier are cut out of both copies, and their
# outputs come from one set of free miter inputs. This is sound because the miter also
# proves that their inputs are equal in both copies in every cycle. Every register of
# the two submodules is reset by rst_n, so two real instances with the same inputs
# since the first cycle give the same outputs, which is one choice of the free inputs.
#
# With --stuck the mutant's total_shift is also stuck at 5'b00100, which changes the
# written data, and the proof must fail.
# Usage: tests/givens/prove_mutant1.sh [--stuck]
verdict() {
  echo "MUTANT1 PROOF $1 ($2)"
  [ "$1" = PASS ]
  exit $?
}

cd "$(dirname "$0")/../.." || verdict FAIL "no project root"
command -v sby > /dev/null || verdict FAIL "sby not found"
command -v yices-smt2 > /dev/null || verdict FAIL "yices-smt2 not found"
variant=reset_value
case "$1" in
  "") ;;
  --stuck) variant=stuck ;;
  *) verdict FAIL "unknown option $1" ;;
esac
out=build/tb/givens_proof/proof_$variant
rm -rf "$out"
mkdir -p "$out" || verdict FAIL "cannot make $out"

# Copies of the RTL with probe ports and free submodule outputs, one with the mutation
python3 - "$out" "$variant" <<'PYTHON' || verdict FAIL "the RTL no longer matches the copies' edits"
import sys
out, variant = sys.argv[1], sys.argv[2]
source = open("rtl/ulbf_givens.sv").read()

def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"found {text.count(old)} times: {old.strip()}")
    return text.replace(old, new)

ports = """  input  logic          free_params_done,
  input  logic [17:0]   free_params_ca_i,
  input  logic [17:0]   free_params_ca_q,
  input  logic [17:0]   free_params_cb_i,
  input  logic [17:0]   free_params_cb_q,
  input  logic [30:0]   free_params_d,
  input  logic [17:0]   free_params_recip,
  input  logic [4:0]    free_params_length,
  input  logic [50:0]   free_product_i_sum,
  input  logic [50:0]   free_product_i_carry,
  input  logic [50:0]   free_product_q_sum,
  input  logic [50:0]   free_product_q_carry,
  output logic [2047:0] probe_common,
  output logic [160:0]  probe_params_in,
  output logic [99:0]   probe_multiplier_in,
  output logic [4:0]    probe_total_shift,
  output logic [4:0]    probe_low_shift,
  output logic [4:0]    probe_rounded_shift,
  output logic [203:0]  probe_total_data,
  output logic [153:0]  probe_low_data,
  output logic [101:0]  probe_rounded_data,
"""

params = """  ulbf_givens_params u_params (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (params_start),
    .reciprocal   (params_reciprocal),
    .a_i          (prep_a_i),
    .a_q          (prep_a_q),
    .b_i          (prep_b_i),
    .b_q          (prep_b_q),
    .diagonal     (diagonal[prep_op.row_x]),
    .done         (params_done),
    .ca_i         (params_ca_i),
    .ca_q         (params_ca_q),
    .cb_i         (params_cb_i),
    .cb_q         (params_cb_q),
    .d            (params_d),
    .recip        (params_recip),
    .recip_length (params_length)
  );
"""
params_free = """  assign params_done = free_params_done;
  assign params_ca_i = free_params_ca_i;
  assign params_ca_q = free_params_ca_q;
  assign params_cb_i = free_params_cb_i;
  assign params_cb_q = free_params_cb_q;
  assign params_d = free_params_d;
  assign params_recip = free_params_recip;
  assign params_length = free_params_length;
  assign probe_params_in = {params_start, params_reciprocal, prep_a_i, prep_a_q, prep_b_i, prep_b_q,
                            diagonal[prep_op.row_x]};
"""

multiplier = """  ulbf_complex_multiplier #(.W(W)) u_multiplier (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_i             (multiplier_a[31:0]),
    .a_q             (multiplier_a[63:32]),
    .b_i             (stage2_coef[17:0]),
    .b_q             (stage2_coef[35:18]),
    .product_i_sum   (product_i_sum),
    .product_i_carry (product_i_carry),
    .product_q_sum   (product_q_sum),
    .product_q_carry (product_q_carry)
  );
"""
multiplier_free = """  assign product_i_sum = free_product_i_sum;
  assign product_i_carry = free_product_i_carry;
  assign product_q_sum = free_product_q_sum;
  assign product_q_carry = free_product_q_carry;
  assign probe_multiplier_in = {multiplier_a, stage2_coef};
"""

# Every register but the three shifts, 1,921 bits
probes = """
  assign probe_common = 2048'({state, subband_q, load_count, busy, done,
    load1_valid, load1_gram, load1_index, load2_valid, load2_addr, load2_data, load2_unit,
    prep_state, prep_op, prep_valid, next_op, next_ready, prep_a_i, prep_a_q, prep_b_i, prep_b_q,
    params_start, params_reciprocal, previous_d, next_shift_r, next_shift_q,
    next_coef[0], next_coef[1], next_coef[2], next_coef[3],
    diagonal[0], diagonal[1], diagonal[2], diagonal[3], diagonal[4], diagonal[5], diagonal[6], diagonal[7],
    issuing, current_op, column, step, current_shift_r, current_shift_q,
    current_coef[0], current_coef[1], current_coef[2], current_coef[3],
    row_count[0], row_count[1], row_count[2], row_count[3],
    row_count[4], row_count[5], row_count[6], row_count[7],
    stage1_valid, stage1_take_p, stage1_take_q, stage1_use_q, stage1_first, stage1_last,
    stage1_coef, stage1_addr, stage1_shift,
    stage2_valid, stage2_use_q, stage2_first, stage2_last, stage2_coef, stage2_addr, stage2_shift,
    operand_p, operand_q,
    tag_valid, tag_first, tag_last, tag_addr[0], tag_addr[1], tag_addr[2],
    tag_shift[0], tag_shift[1], tag_shift[2],
    held_i_sum, held_i_carry, held_q_sum, held_q_carry, total_i, total_q, total_valid, total_addr,
    low_i, low_q, low_i_carry, low_q_carry, high_i_sum, high_i_carry, high_q_sum, high_q_carry,
    low_valid, low_addr, rounded_i, rounded_q, rounded_valid, rounded_addr,
    ws_wen, ws_waddr, ws_wdata});
  assign probe_total_shift = total_shift;
  assign probe_low_shift = low_shift;
  assign probe_rounded_shift = rounded_shift;
  assign probe_total_data = {total_i, total_q};
  assign probe_low_data = {low_i, low_q, low_i_carry, low_q_carry, high_i_sum, high_i_carry, high_q_sum, high_q_carry};
  assign probe_rounded_data = {rounded_i, rounded_q};

endmodule
"""

def probed(name):
    text = edit(source, "module ulbf_givens (\n", f"module {name} (\n" + ports)
    text = edit(text, params, params_free)
    text = edit(text, multiplier, multiplier_free)
    return edit(text, "\nendmodule\n", probes)

open(f"{out}/givens_gold.sv", "w").write(probed("givens_gold"))

gate = probed("givens_gate")
gate = edit(gate, "      total_shift <= '0;\n", "      total_shift <= 5'b00100;\n")
if variant == "stuck":
    gate = edit(gate, "      total_shift <= tag_shift[2];\n", "      total_shift <= 5'b00100;\n")
open(f"{out}/givens_gate.sv", "w").write(gate)
PYTHON

cp tests/givens/miter1_induct.sv "$out/"
cat > "$out/miter1.sby" <<'SBY'
[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang -D FORMAL givens_gold.sv givens_gate.sv miter1_induct.sv
prep -top miter1_induct

[files]
givens_gold.sv
givens_gate.sv
miter1_induct.sv
SBY

(cd "$out" && timeout 1800 sby -f miter1.sby > sby.log 2>&1)
result=$(grep -o 'DONE ([A-Z]*' "$out/sby.log" | tail -n 1 | sed 's/DONE (//')
[ "$result" = PASS ] && verdict PASS "$variant: $(grep -o 'successful proof by k-induction' "$out/sby.log" | head -n 1)"
verdict FAIL "$variant: sby ${result:-gave no result}, see $out/sby.log"

#!/bin/sh
# Port miter of ulbf_scheduler and sign-off mutant 93, which takes head_marks[7][0] as
# head_sos[7] without have[7]. Both copies get a probe port of their registers, and the
# miter is tried by k-induction (SymbiYosys with yices) with the registers' equality as
# invariant. For mutant 93 the proof fails: while tile 7's count is zero, its read pointer
# rests on a start-of-symbol entry and position_new_symbol is clear, the mutant raises
# need_new_symbol and drops need_started (need_subband, need_slot and, a cycle later,
# job_push_set can follow). After a failed proof the script replays a legal input
# sequence that shows this (a 16-cycle reset, eight subcarriers of a symbol into every
# tile, all issued, then none) and names the step at which the ports differ.
# With --unmutated both copies are the RTL and the proof must pass. With --upper-have the
# mutant also takes have[7] as 1 in upper_have.
# Usage: tests/scheduler/prove_mutant93.sh [--unmutated | --upper-have]
verdict() {
  echo "MUTANT93 PROOF $1 ($2)"
  [ "$1" = PASS ]
  exit $?
}

cd "$(dirname "$0")/../.." || verdict FAIL "no project root"
command -v sby > /dev/null || verdict FAIL "sby not found"
command -v yices-smt2 > /dev/null || verdict FAIL "yices-smt2 not found"
variant=mutant93
case "$1" in
  "") ;;
  --unmutated) variant=unmutated ;;
  --upper-have) variant=upper_have ;;
  *) verdict FAIL "unknown option $1" ;;
esac
out=build/tb/scheduler_proof/$variant
rm -rf "$out"
mkdir -p "$out" || verdict FAIL "cannot make $out"

# Copies of the RTL with a probe port, one with the mutation
python3 - "$out" "$variant" <<'PYTHON' || verdict FAIL "the RTL no longer matches the copies' edits"
import sys
out, variant = sys.argv[1], sys.argv[2]
source = open("rtl/ulbf_scheduler.sv").read()

def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"found {text.count(old)} times: {old.strip()}")
    return text.replace(old, new)

probes = """
  logic [31:0]  probe_count;
  logic [23:0]  probe_write;
  logic [23:0]  probe_read;
  logic [191:0] probe_marks;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      probe_count[4 * t +: 4] = sample_count[t];
      probe_write[3 * t +: 3] = write_pointer[t];
      probe_read[3 * t +: 3] = read_pointer[t];
      for (int e = 0; e < 8; e++) begin
        probe_marks[24 * t + 3 * e +: 3] = marks[t][e];
      end
    end
  end

  assign probe_state = 512'({status_q, tiles_rst_q, head4_q, join_wait_q, stop_q, probe_marks, probe_count,
                            probe_write, probe_read, position_subband, position_carrier,
                            position_new_symbol, position_started, symbol_slot, last_eos, last_set,
                            credits, space_count, gram_space_count, mute_pending, hold, mute_go,
                            join_go, join_sent, tok_valid, tok_gram, tok_set, job_push, job_push_gram,
                            job_push_set, job_push_eos, job_push_subband, job_push_column, gram_ack,
                            slot_end, set_jobs[0], set_jobs[1], set_jobs[2],
                            join_alone, rejoin, rejoin_sent, align_seen, align_done,
                            align_count, realign});

endmodule
"""

def probed(name):
    text = edit(source, "module ulbf_scheduler #(\n", f"module {name} #(\n")
    text = edit(text, "  output logic        drained\n);\n",
                "  output logic        drained,\n  output logic [511:0] probe_state\n);\n")
    return edit(text, "\nendmodule\n", probes)

open(f"{out}/scheduler_gold.sv", "w").write(probed("scheduler_gold"))

gate = probed("scheduler_gate")
if variant != "unmutated":
    gate = edit(gate, "      head_sos[t] = have[t] & head_marks[t][0];\n",
                "      head_sos[t] = (t == 7 ? 1'b1 : have[t]) & head_marks[t][0];\n")
if variant == "upper_have":
    gate = edit(gate, "  assign upper_have = &have[7:4];\n", "  assign upper_have = &{1'b1, have[6:4]};\n")
open(f"{out}/scheduler_gate.sv", "w").write(gate)
PYTHON

cp tests/scheduler/miter93_induct.sv "$out/"
cat > "$out/miter93.sby" <<'SBY'
[tasks]
prove
replay

[options]
prove: mode prove
prove: depth 2
replay: mode bmc
replay: depth 80

[engines]
smtbmc yices

[script]
prove: read_slang -D FORMAL scheduler_gold.sv scheduler_gate.sv miter93_induct.sv
replay: read_slang -D FORMAL -D REPLAY scheduler_gold.sv scheduler_gate.sv miter93_induct.sv
prep -top miter93_induct
memory_map
opt -fast

[files]
scheduler_gold.sv
scheduler_gate.sv
miter93_induct.sv
SBY

# Proof
(cd "$out" && timeout 1800 sby -f miter93.sby prove > prove.log 2>&1)
[ $? -eq 124 ] && verdict FAIL "$variant: proof timed out, see $out/prove.log"
result=$(grep -o 'DONE ([A-Z]*' "$out/prove.log" | tail -n 1 | sed 's/DONE (//')
[ "$result" = PASS ] && verdict PASS "$variant: $(grep -o 'successful proof by k-induction' "$out/prove.log" | head -n 1)"

# Counterexample on a legal input sequence
(cd "$out" && timeout 900 sby -f miter93.sby replay > replay.log 2>&1)
[ $? -eq 124 ] && verdict FAIL "$variant: proof ${result:-gave no result}, replay timed out, see $out/replay.log"
line=$(grep -n 'assert (gold_ports == gate_ports);' "$out/miter93_induct.sv" | cut -d: -f1)
step=$(grep -o "failed assertion .*miter93_induct.sv:$line\..* step [0-9]*" "$out/replay.log" | head -n 1 | sed 's/.* step //')
[ -n "$step" ] && verdict FAIL "$variant: proof ${result:-gave no result}, ports differ in step $step of the replay, see $out/miter93_replay/engine_0/trace.vcd"
verdict FAIL "$variant: proof ${result:-gave no result}, no port difference in the replay, see $out/prove.log"

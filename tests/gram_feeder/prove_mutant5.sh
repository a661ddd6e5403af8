#!/bin/sh
# Proof that sign-off's surviving mutant 5 of ulbf_gram_feeder changes no output of ulbf.
# The mutant reads bit 1 of the feeder's state as 0 where busy is formed, so busy drops
# in WEIGHTS alone. The top reads busy only in STATUS.ENGINES_IDLE, next to the formation
# flag, which is set through every feeder run. The miter in miter5_induct.sv holds the
# slot control, the feeder (with the mutant's busy as a second output) and the formation
# unit, and registers ENGINES_IDLE once with each flag. Everything else the top feeds in
# is a free input, which only adds behaviour.
#
# The flush after a loss of VDD_SW resets the feeder and restarts a formation in its
# Gram phase through the slot control. Both take it through one register, as the
# formation unit and the status register take the core reset, so the miter has a free
# flush input timed like its reset. The feeder is reset while either is active, and the
# slot control reads the flush itself. The flush is free in every cycle, not only in the
# sequencer's 16-cycle pulses, which again only adds behaviour. A cover run then shows
# that a flush can restart the feeder into WEIGHTS while every other unit is idle.
#
# The formation unit's gated clock becomes a flop enable with the same condition. Of the
# Givens engine only its control block is kept, copied from the RTL, with the conditions
# that it reads from the rest of the engine made free. The weight former is cut out too,
# and its busy flag is kept as a copy of the RTL's. The former's done is then free, under
# the assumption that it is only high while the former is busy, which
# former_done_induct.sv proves on the real weight former first. Both proofs are by
# k-induction (SymbiYosys with yices).
#
# With --stuck-high the mutant's bit reads as 1, so busy is high in IDLE too, and the
# proof must fail.
# Usage: tests/gram_feeder/prove_mutant5.sh [--stuck-high]
verdict() {
  echo "MUTANT5 PROOF $1 ($2)"
  [ "$1" = PASS ]
  exit $?
}

cd "$(dirname "$0")/../.." || verdict FAIL "no project root"
command -v sby > /dev/null || verdict FAIL "sby not found"
command -v yices-smt2 > /dev/null || verdict FAIL "yices-smt2 not found"
command -v python3 > /dev/null || verdict FAIL "python3 not found"
variant=stuck_low
case "$1" in
  "") ;;
  --stuck-high) variant=stuck_high ;;
  *) verdict FAIL "unknown option $1" ;;
esac
out=build/tb/gram_feeder_proof/proof_$variant
rm -rf "$out"
mkdir -p "$out" || verdict FAIL "cannot make $out"

# Probed copies of the slot control, the feeder, the formation unit and the weight former
python3 - "$out" "$variant" <<'PYTHON' || verdict FAIL "the RTL no longer matches the copies' edits"
import sys
out, variant = sys.argv[1], sys.argv[2]

def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"found {text.count(old)} times: {old.strip()}")
    return text.replace(old, new)

def require(text, old, times=1):
    if text.count(old) != times:
        sys.exit(f"found {text.count(old)} times, not {times}: {old.strip()}")

# The top as the miter models it: busy read only in ENGINES_IDLE, one reset stage for
# every unit, and the flush through one stage into the feeder's reset and the slot control
top = open("rtl/ulbf.sv").read()
require(top, "feeder_busy", 3)
require(top, "engines_idle <=", 2)
require(top, "    if (!apb_rst_n) begin\n      engines_idle <= 1'b0;\n")
require(top, "      engines_idle <= !ctrl_enable & !forming & !feeder_busy & !form_busy & acc_idle & loader_idle\n"
             "                    & queue_empty & !bist_busy;\n")
for unit, source in (("apb", "core_rst_n"), ("slot_control", "core_rst_n"), ("formation", "core_rst_n"),
                     ("feeder", "data_path_rst_n"), ("slot_control_flush", "!flush")):
    stage = unit.replace("_flush", "") + ("_flush_stage" if unit.endswith("_flush") else "_reset_stage")
    local = unit + ("_n" if unit.endswith("_flush") else "_rst_n")
    require(top, f"  ulbf_reset_stage u_{stage} (\n    .clk         (clk),\n"
                 f"    .rst_n       ({source}),\n    .scan_mode   (scan_mode),\n"
                 f"    .local_rst_n ({local})\n  );\n")
require(top, "  assign data_path_rst_n = core_rst_n & !flush;\n")
require(top, "slot_control_flush_n", 3)
require(top, "    .flush             (!slot_control_flush_n),\n")
require(top, "  ulbf_gram_feeder u_gram_feeder (\n    .clk           (clk),\n    .rst_n         (feeder_rst_n),\n"
             "    .scan_mode     (scan_mode),\n    .start         (gram_start),\n    .mask16        (form_mask16),\n"
             "    .subbands_m1   (carrier_subbands_m1),\n")
require(top, "    .busy          (feeder_busy),\n    .all_stored    (gram_all_stored)\n  );\n")
require(top, "  ulbf_slot_control u_slot_control (\n    .clk               (clk),\n"
             "    .rst_n             (slot_control_rst_n),\n    .flush             (!slot_control_flush_n),\n")
require(top, "    .gram_all_stored   (gram_all_stored),\n    .form_done         (form_done),\n"
             "    .est_released      (est_released),\n")
require(top, "    .form_mask16       (form_mask16),\n")
require(top, "    .gram_start        (gram_start),\n    .form_start        (form_start),\n"
             "    .forming           (forming),\n")
require(top, "  ulbf_formation u_formation (\n    .clk          (clk),\n    .rst_n        (formation_rst_n),\n"
             "    .scan_mode    (scan_mode),\n    .start        (form_start),\n    .mask16       (form_mask16),\n"
             "    .num_subbands ({1'b0, carrier_subbands_m1} + 5'd1),\n    .weight_shift (weight_shift),\n"
             "    .busy         (form_busy),\n    .done         (form_done),\n    .est_released (est_released),\n")

# Slot control with its Gram phase flag as a probe
slot = open("rtl/ulbf_slot_control.sv").read()
slot = edit(slot, "module ulbf_slot_control (\n", "module slot_control_probed (\n  output logic         probe_gram_stored,\n")
slot = edit(slot, "\nendmodule\n", "\n  assign probe_gram_stored = gram_stored;\n\nendmodule\n")
open(f"{out}/slot_control_probed.sv", "w").write(slot)

# Feeder with the mutant's busy beside the RTL's
feeder = open("rtl/ulbf_gram_feeder.sv").read()
feeder = edit(feeder, "module ulbf_gram_feeder (\n",
              "module feeder_probed (\n  output logic [2:0]   probe_state,\n  output logic         busy_mutant,\n")
stuck = "1'b0" if variant == "stuck_low" else "1'b1"
feeder = edit(feeder, "  assign busy = (state != IDLE);\n",
              "  assign busy = (state != IDLE);\n"
              f"  assign busy_mutant = ({{state[2], {stuck}, state[0]}} != 3'd0);\n"
              "  assign probe_state = state;\n")
open(f"{out}/feeder_probed.sv", "w").write(feeder)

# Formation unit with a flop enable for the clock gate and both engines cut out
formation = open("rtl/ulbf_formation.sv").read()
formation = edit(formation, "module ulbf_formation (\n", """module formation_cut (
  input  logic [8:0]   free_engine_conditions,
  input  logic         free_former_done,
  input  logic         free_former_estimates_done,
  output logic [4:0]   probe_control,
  output logic [30:0]  probe_counts,
""")
formation = edit(formation, """  ulbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | active | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );
""", """  logic gate_open;

  assign gate_open = start | active | !rst_n | scan_mode;
""")
formation = edit(formation, "  always_ff @(posedge gated_clk) begin\n    if (!rst_n) begin\n      active <= 1'b0;\n",
                 "  always_ff @(posedge clk) if (gate_open) begin\n    if (!rst_n) begin\n      active <= 1'b0;\n")
formation = edit(formation, """  ulbf_givens u_givens (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .start      (engine_start),
    .subband    (4'(engine_next - 5'd1)),
    .busy       (engine_busy),
    .done       (engine_done),
    .wm_request (engine_wm_request),
    .wm_addr    (engine_wm_addr),
    .wm_grant   (engine_wm_grant),
    .wm_rdata   (wm_rdata),
    .ws_ren     (engine_ren),
    .ws_raddr   (engine_raddr),
    .ws_rdata   (engine_rdata),
    .ws_wen     (engine_wen),
    .ws_waddr   (engine_waddr),
    .ws_wdata   (engine_wdata)
  );
""", """  logic [1:0] engine_state;

  givens_control u_givens (
    .clk          (clk),
    .gate_open    (gate_open),
    .rst_n        (rst_n),
    .start        (engine_start),
    .subband      (4'(engine_next - 5'd1)),
    .load_advance (free_engine_conditions[0]),
    .load1_valid  (free_engine_conditions[1]),
    .load2_valid  (free_engine_conditions[2]),
    .ws_wen       (free_engine_conditions[3]),
    .prep_valid   (free_engine_conditions[4]),
    .next_ready   (free_engine_conditions[5]),
    .issuing      (free_engine_conditions[6]),
    .rows_idle    (free_engine_conditions[7]),
    .prep_state   ({3'd0, free_engine_conditions[8]}),
    .busy         (engine_busy),
    .done         (engine_done),
    .probe_state  (engine_state)
  );

  assign engine_wm_request = 1'b0;
  assign engine_wm_addr = '0;
  assign engine_ren = 1'b0;
  assign engine_raddr = '0;
  assign engine_wen = 1'b0;
  assign engine_waddr = '0;
  assign engine_wdata = '0;
""")
formation = edit(formation, """  ulbf_weight_former u_former (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .start          (former_start),
    .subband        (4'(former_next - 5'd1)),
    .mask16         (mask_q),
    .weight_shift   (shift_q),
    .busy           (former_busy),
    .done           (former_done),
    .estimates_done (former_estimates_done),
    .ws_ren         (former_ren),
    .ws_raddr       (former_raddr),
    .ws_rdata       (former_rdata),
    .em_ce          (em_ce),
    .em_addr        (former_em_addr),
    .em_rdata       (em_rdata),
    .wm_write       (former_write),
    .wm_addr        (former_wm_addr),
    .wm_wdata       (wm_wdata)
  );
""", """  always_ff @(posedge clk) if (gate_open) begin
    if (!rst_n) begin
      former_busy <= 1'b0;
    end else begin
      if (former_start && !former_busy) begin
        former_busy <= 1'b1;
      end
      if (former_done) begin
        former_busy <= 1'b0;
      end
    end
  end

  assign former_done = free_former_done;
  assign former_estimates_done = free_former_estimates_done;
  assign former_ren = 1'b0;
  assign former_raddr = '0;
  assign former_write = 1'b0;
  assign former_wm_addr = '0;
  assign former_em_addr = '0;
  assign em_ce = '0;
  assign wm_wdata = '0;
""")
# The unit's own checks read the engines that are cut out
formation = edit(formation, """  logic reset_seen = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_n && reset_seen && !scan_mode) begin
      assert (!(engine_running && former_running && engine_workspace == former_workspace));
      assert (!(engine_start && engine_busy));
      assert (!(former_start && former_busy));
    end
  end
""", """  assign probe_control = {active, done, former_running, former_start, former_busy};
  assign probe_counts = {subbands_q, engine_next, engine_finished, former_next, former_finished,
                         engine_running, engine_start, engine_done, engine_state};
""")
open(f"{out}/formation_cut.sv", "w").write(formation)

# Givens engine control alone, with the engine's own conditions as free inputs
givens = open("rtl/ulbf_givens.sv").read()
typedef = """  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN
  } state_t;
"""
control = """  // Engine control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      subband_q <= '0;
      load_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            subband_q <= subband;
            load_count <= '0;
            busy <= 1'b1;
            state <= LOAD;
          end
        end

        LOAD: begin
          if (load_advance) begin
            load_count <= load_count + 8'd1;
          end
          if (load_count[7] && !load1_valid && !load2_valid && !ws_wen) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (!prep_valid && !next_ready && !issuing && rows_idle && prep_state == PREP_IDLE) begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end
"""
require(givens, typedef)
require(givens, control)
# state, busy and done are written in that block alone
import re
for name, times in (("state", 5), ("busy", 3), ("done", 3)):
    if len(re.findall(rf"(?<![\w.]){name} <=", givens)) != times:
        sys.exit(f"ulbf_givens writes {name} outside its control block")
control = edit(control, "  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      state <= IDLE;\n",
               "  always_ff @(posedge clk) if (gate_open) begin\n    if (!rst_n) begin\n      state <= IDLE;\n")
open(f"{out}/givens_control.sv", "w").write("""module givens_control (
  input  logic       clk,
  input  logic       gate_open,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] subband,
  input  logic       load_advance,
  input  logic       load1_valid,
  input  logic       load2_valid,
  input  logic       ws_wen,
  input  logic       prep_valid,
  input  logic       next_ready,
  input  logic       issuing,
  input  logic       rows_idle,
  input  logic [3:0] prep_state,
  output logic       busy,
  output logic       done,
  output logic [1:0] probe_state
);
  localparam logic [3:0] PREP_IDLE = 4'd0;

""" + typedef + """
  state_t     state;
  logic [3:0] subband_q;
  logic [7:0] load_count;

""" + control + """
  assign probe_state = state;

endmodule
""")

# Weight former with its valid flags and count as probes, and its busy flag as copied above
former = open("rtl/ulbf_weight_former.sv").read()
require(former, """    if (!rst_n) begin
      subband_q <= '0;
      issuing <= 1'b0;
      count <= '0;
      busy <= 1'b0;
    end else begin
      if (start && !busy) begin
        subband_q <= subband;
        issuing <= 1'b1;
        count <= '0;
        busy <= 1'b1;
      end else if (issuing) begin
""")
require(former, "      if (done) begin\n        busy <= 1'b0;\n      end\n")
if len(re.findall(r"(?<![\w.])busy <=", former)) != 3:
    sys.exit("ulbf_weight_former writes busy in another place")
former = edit(former, "module ulbf_weight_former (\n",
              "module former_probed (\n  output logic [11:0] probe_valid,\n  output logic [10:0] probe_count,\n")
former = edit(former, "\nendmodule\n", """
  assign probe_valid = {issuing, read_valid, operand_valid, tag_valid, total_valid, low_valid, rounded_valid,
                        wm_write, done, read_final};
  assign probe_count = count;

endmodule
""")
open(f"{out}/former_probed.sv", "w").write(former)
PYTHON

for file in ulbf_fifo.sv ulbf_complex_multiplier.sv ulbf_booth_product.sv; do
  cp "rtl/$file" "$out/" || verdict FAIL "cannot copy rtl/$file"
done
cp tests/gram_feeder/miter5_induct.sv tests/gram_feeder/former_done_induct.sv "$out/" ||
  verdict FAIL "cannot copy the miters"

# The assumption first: the former's done only while it is busy
cat > "$out/former_done.sby" <<'SBY'
[options]
mode prove
depth 16

[engines]
smtbmc yices

[script]
read_slang -D FORMAL former_probed.sv ulbf_complex_multiplier.sv ulbf_booth_product.sv former_done_induct.sv
prep -top former_done_induct

[files]
former_probed.sv
ulbf_complex_multiplier.sv
ulbf_booth_product.sv
former_done_induct.sv
SBY

(cd "$out" && timeout 1200 sby -f former_done.sby > former_done.log 2>&1)
result=$(grep -o 'DONE ([A-Z]*' "$out/former_done.log" | tail -n 1 | sed 's/DONE (//')
[ "$result" = PASS ] || verdict FAIL "$variant: former done proof ${result:-gave no result}, see $out/former_done.log"

cat > "$out/miter5.sby" <<'SBY'
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang -D FORMAL slot_control_probed.sv ulbf_fifo.sv feeder_probed.sv givens_control.sv formation_cut.sv miter5_induct.sv
prep -top miter5_induct

[files]
slot_control_probed.sv
ulbf_fifo.sv
feeder_probed.sv
givens_control.sv
formation_cut.sv
miter5_induct.sv
SBY

(cd "$out" && timeout 1200 sby -f miter5.sby > miter5.log 2>&1)
result=$(grep -o 'DONE ([A-Z]*' "$out/miter5.log" | tail -n 1 | sed 's/DONE (//')
[ "$result" = PASS ] || verdict FAIL "$variant: sby ${result:-gave no result}, see $out/miter5.log"

# The proof is empty unless a flush can restart the feeder into the mutant's state
sed -e 's/^mode prove$/mode cover/' -e 's/^depth 4$/depth 24/' -e 's/read_slang -D FORMAL/read_slang -D FORMAL -D COVER/' \
  "$out/miter5.sby" > "$out/miter5_cover.sby"
grep -q '^mode cover$' "$out/miter5_cover.sby" && grep -q -- '-D COVER' "$out/miter5_cover.sby" ||
  verdict FAIL "$variant: cannot write the cover run"
(cd "$out" && timeout 1200 sby -f miter5_cover.sby > miter5_cover.log 2>&1)
result=$(grep -o 'DONE ([A-Z]*' "$out/miter5_cover.log" | tail -n 1 | sed 's/DONE (//')
[ "$result" = PASS ] || verdict FAIL "$variant: flush restart not reached, cover ${result:-gave no result}, see $out/miter5_cover.log"
verdict PASS "$variant: $(grep -o 'successful proof by k-induction' "$out/miter5.log" | head -n 1), former's done assumption proved, flush restart into WEIGHTS covered"

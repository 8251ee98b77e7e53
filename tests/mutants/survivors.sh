#!/bin/bash
# tests/mutants/survivors.sh OUT
# Runs the proofs of surviving mutants on release 1.2's RTL: at the partition
# 11 (bank 0 SRAM enable), 19 (issue_x bit 25), 91 (replay full) and 110
# (commit_seen), at the top 7 (mac_update's hold path) and 99 (the engine
# queue's shift); with the same settings a bad patch for each, which must give
# a difference; and a search that shows partition mutant 16 visible. A proof
# exits 0, a difference 1, no answer 2 and a tool or argument error 3. Exits 1
# when any result is not the expected one.
set -uo pipefail

out=$(realpath -m "$1")
here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
mkdir -p "$out"
failed=0

# expected exit code, name, then the arguments of prove_pair.py
check() {
  local expected=$1 name=$2
  shift 2
  local started=$SECONDS
  tests/mutants/prove_pair.py "$@" > "$out/$name.txt" 2>&1
  local status=$?
  echo "$name: exit $status (expected $expected), $((SECONDS - started)) s: $(tail -1 "$out/$name.txt")"
  [ "$status" -eq "$expected" ] || failed=1
}

cancel="common/ec_pkg.sv port/ec_cancel.sv"
update="common/ec_pkg.sv common/ec_clock_gate.sv icg_latch.sv common/ec_sram_256x128.sv fakeram_256x128_free.sv
        port/ec_coef_bank.sv port/ec_coef_queue.sv port/ec_coef_multiplier.sv port/ec_coef_update.sv"
port="common/ec_pkg.sv common/ec_clock_gate.sv common/ec_reset_sync.sv common/ec_sram_256x128.sv
      common/ec_sync.sv fakeram_256x128_free.sv icg_latch.sv port/ec_cancel.sv port/ec_cdc_fifo.sv
      port/ec_coef_bank.sv port/ec_coef_multiplier.sv port/ec_coef_queue.sv port/ec_coef_update.sv
      port/ec_port_control.sv port/ec_ref_buffer.sv port/ec_replay_buffer.sv port/ec_port.sv"

engine="common/ec_pkg.sv common/ec_clock_gate.sv icg_latch.sv top/ec_engine_booth.sv top/ec_engine_compressor.sv
        top/ec_engine_multiplier.sv top/ec_engine_saturate.sv top/ec_engine_queue.sv top/ec_cmac.sv
        top/ec_reciprocal.sv top/ec_engine.sv"

# the same for tests/mutants/prove.sh, which compares the outputs only
check_outputs() {
  local expected=$1 name=$2
  shift 2
  local started=$SECONDS
  tests/mutants/prove.sh "$@" > "$out/$name.txt" 2>&1
  local status=$?
  echo "$name: exit $status (expected $expected), $((SECONDS - started)) s: $(tail -1 "$out/$name.txt")"
  [ "$status" -eq "$expected" ] || failed=1
}

# partition mutant 19 (release 1.1's 18): issue_x bit 25 set for a tone without a reference
issue_x=(ec_cancel $cancel --apart "issue_x[25]" --apart "mac_x[1]" --apart "operand_x_i[1]"
         --lemmas tests/mutants/port_issue_x_bit25_inverted.lemmas.sv)
check 0 issue_x tests/mutants/port_issue_x_bit25_inverted.patch "$out/issue_x" "${issue_x[@]}"
check 1 issue_x_bad tests/mutants/port_issue_x_bit25_with_reference.patch "$out/issue_x_bad" "${issue_x[@]}" --search 20

# In release 1.2 the update's banks sit behind leaf clock gates, which load
# in every cycle while scan_en is 1, so the proofs on ec_coef_update model the
# gates as latches and hold scan_en at 0, the functional mode.

# partition mutant 11: bank 0 SRAM enable stuck at 1
bank=(ec_coef_update $update --multiclock --drive "scan_en=1'b0" --apart u_bank_g_bank_0__u_sram_u_macro_rd_out
      --lemmas tests/mutants/port_bank0_enable_stuck1.lemmas.sv)
check 0 bank tests/mutants/port_bank0_enable_stuck1.patch "$out/bank" "${bank[@]}"
# the bad patch's difference lies past the first flush, about 513 frames with
# the clock as an input, beyond a bounded search's reach: the proof finds it
check 1 bank_bad tests/mutants/port_bank0_prefetch_read_lost.patch "$out/bank_bad" "${bank[@]}"

# partition mutant 110: commit_seen kept through a core reset, in two parts
commit=(ec_coef_update $update --multiclock --drive "scan_en=1'b0" --apart commit_seen --lemmas tests/mutants/port_commit_seen_no_reset.lemmas.sv
        --drive "commit_valid=commit_valid && !waiting")
check 0 commit tests/mutants/port_commit_seen_no_reset.patch "$out/commit" "${commit[@]}"
check 1 commit_bad tests/mutants/port_commit_seen_never_cleared.patch "$out/commit_bad" "${commit[@]}" --search 20
commit_port=(ec_port $port --alone --multiclock --show gated_clk --show rst_n --show queue_flush
             --lemmas tests/mutants/port_commit_seen_no_reset.partition.sv)
check 0 commit_port - "$out/commit_port" "${commit_port[@]}"
check 1 commit_port_bad tests/mutants/port_commit_valid_set_in_reset.patch "$out/commit_port_bad" \
  "${commit_port[@]}" --search 20

# top mutant 7 (release 1.0's 6): mac_update inverted on its hold path, read
# three cycles after its load, with two inversions between
check_outputs 0 mac_update tests/mutants/port_mac_update_hold_inverted.patch "$out/mac_update" ec_cancel $cancel
check_outputs 1 mac_update_bad tests/mutants/port_mac_update_inverted_once.patch "$out/mac_update_bad" ec_cancel $cancel

# partition mutant 91: the replay buffer's full never set, on the replay
# buffer and the cancel datapath wired as in the partition
loop="common/ec_pkg.sv port/ec_cancel.sv port/ec_replay_buffer.sv ec_issue_loop.sv"
check_outputs 0 replay_full tests/mutants/port_replay_full_stuck0.patch "$out/replay_full" ec_issue_loop $loop
check_outputs 1 replay_full_bad tests/mutants/port_replay_full_stuck1.patch "$out/replay_full_bad" ec_issue_loop $loop

# top mutant 99: the queue's head takes the second entry at a pop from one
queue=(ec_engine $engine --multiclock --apart u_queue_head_subband --apart u_queue_head_reference
       --apart u_queue_head_lambda --lemmas tests/mutants/top_queue_shift_on_every_pop.lemmas.sv)
check 0 queue tests/mutants/top_queue_shift_on_every_pop.patch "$out/queue" "${queue[@]}"
check 1 queue_bad tests/mutants/top_queue_shift_while_held.patch "$out/queue_bad" "${queue[@]}" --search 100

# partition mutant 16: latest takes the input index in every cycle. This one
# is not invisible: with latest left out of the comparison, a search must find
# lookup_passed differing once indices move without a stored reference, which
# the pins allow and the testbench never drives.
ref_latest=(ec_ref_buffer common/ec_pkg.sv common/ec_clock_gate.sv icg_latch.sv port/ec_ref_buffer.sv --multiclock
            --apart latest)
check 1 ref_latest tests/mutants/port_ref_latest_every_cycle.patch "$out/ref_latest" "${ref_latest[@]}" --search 12

exit $failed

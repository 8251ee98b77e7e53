#!/bin/bash
# tests/mutants/survivors.sh OUT
# Runs the pair proofs of the surviving mutants 11, 18 and 110 of ec_port, and
# with the same settings a bounded search on a bad patch for each, which must
# find a difference. Exits 1 when any result is not the expected one.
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
update="common/ec_pkg.sv common/ec_sram_256x128.sv fakeram_256x128_free.sv port/ec_coef_bank.sv
        port/ec_coef_queue.sv port/ec_coef_multiplier.sv port/ec_coef_update.sv"
port="common/ec_pkg.sv common/ec_clock_gate.sv common/ec_reset_sync.sv common/ec_sram_256x128.sv
      common/ec_sync.sv fakeram_256x128_free.sv icg_latch.sv port/ec_cancel.sv port/ec_cdc_fifo.sv
      port/ec_coef_bank.sv port/ec_coef_multiplier.sv port/ec_coef_queue.sv port/ec_coef_update.sv
      port/ec_port_control.sv port/ec_ref_buffer.sv port/ec_replay_buffer.sv port/ec_port.sv"

# mutant 18: issue_x bit 25 set for a tone without a reference
issue_x=(ec_cancel $cancel --apart "issue_x[25]" --apart "mac_x[1]" --apart "operand_x_i[1]"
         --lemmas tests/mutants/port_issue_x_bit25_inverted.lemmas.sv)
check 0 issue_x tests/mutants/port_issue_x_bit25_inverted.patch "$out/issue_x" "${issue_x[@]}"
check 1 issue_x_bad tests/mutants/port_issue_x_bit25_with_reference.patch "$out/issue_x_bad" "${issue_x[@]}" --search 20

# mutant 11: bank 0 SRAM enable stuck at 1
bank=(ec_coef_update $update --apart u_bank_g_bank_0__u_sram_u_macro_rd_out
      --lemmas tests/mutants/port_bank0_enable_stuck1.lemmas.sv)
check 0 bank tests/mutants/port_bank0_enable_stuck1.patch "$out/bank" "${bank[@]}"
check 1 bank_bad tests/mutants/port_bank0_prefetch_read_lost.patch "$out/bank_bad" "${bank[@]}" --search 300

# mutant 110: commit_seen kept through a core reset, in two parts
commit=(ec_coef_update $update --apart commit_seen --lemmas tests/mutants/port_commit_seen_no_reset.lemmas.sv
        --drive "commit_valid=commit_valid && !waiting")
check 0 commit tests/mutants/port_commit_seen_no_reset.patch "$out/commit" "${commit[@]}"
check 1 commit_bad tests/mutants/port_commit_seen_never_cleared.patch "$out/commit_bad" "${commit[@]}" --search 20
commit_port=(ec_port $port --alone --multiclock --show gated_clk --show rst_n --show queue_flush
             --lemmas tests/mutants/port_commit_seen_no_reset.partition.sv)
check 0 commit_port - "$out/commit_port" "${commit_port[@]}"
check 1 commit_port_bad tests/mutants/port_commit_valid_set_in_reset.patch "$out/commit_port_bad" \
  "${commit_port[@]}" --search 20

exit $failed

#!/usr/bin/env bash
# Survey of withdrawn tone sources at the partition's pins: the pin-level
# bench (stat_tb.sv) under a pairing monitor (survey_tb.sv) built on the RTL
# in Verilator, then one run for each plan, lead, reference skew and length of
# withdrawal, the withdrawals of 3 to 31 tone periods across a symbol begin at
# a lead of 0, and the withdrawals after which the tones come at another lead.
# Each line gives the bench's verdict and counts, the tones dropped at the
# source, and the monitor's count of tones cancelled with another symbol's
# reference (wrong), re-paired by a placement after a change of lead, and
# passed uncancelled. A wrong pairing, a dropped tone, or a run that could not
# be judged fails the survey. Other failing runs are listed misses.
#   tests/port_stat/withdraw_sweep.sh BUILD_DIR [RTL_DIR]
set -euo pipefail
out=$(realpath -m "$1"); rtl=${2:-rtl}
mkdir -p "$out"
files=$(sed -e '/probe_tb.sv$/d' -e "s#^rtl/#$rtl/#" tests/port_probe/files.f)
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --top-module survey_tb \
  -o survey_tb -I"$rtl/common" -I"$rtl/port" $files tests/port_stat/stat_tb.sv tests/port_stat/survey_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
bench=$out/obj/survey_tb
passed=0; runs=0; wrong_runs=0; dropped_runs=0; unjudged=0

survey_run() {
  local args=$* log verdict counts pairing detail dropped wrong repaired uncancelled
  log=$("$bench" +verilator+seed+1 +period_ns=0.976562 $args 2>&1 || true)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' <<<"$log" | tail -n 1 || true)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  counts=$(grep -E 'a symbol of' <<<"$log" | sed 's/.*: //' | tail -n 1 || true)
  dropped=$(sed -nE 's/^stat_tb: ([0-9]+) tones dropped at the source(, .*)?$/\1/p' <<<"$log" | tail -n 1)
  pairing=$(grep -E '^survey_tb: [0-9]+ tones judged, wrong [0-9]+, re-paired [0-9]+, uncancelled [0-9]+' \
            <<<"$log" | tail -n 1 || true)
  detail=""
  if [ -z "$pairing" ] || [ -z "$dropped" ]; then
    unjudged=$((unjudged + 1)); pairing="not judged"
  else
    wrong=$(sed -E 's/.* wrong ([0-9]+),.*/\1/' <<<"$pairing")
    repaired=$(sed -E 's/.* re-paired ([0-9]+),.*/\1/' <<<"$pairing")
    uncancelled=$(sed -E 's/.*uncancelled ([0-9]+).*/\1/' <<<"$pairing")
    detail=$(sed -nE 's/.*uncancelled [0-9]+( \(.*\))$/\1/p' <<<"$pairing")
    [ "$wrong" -eq 0 ] || wrong_runs=$((wrong_runs + 1))
    [ "$dropped" -eq 0 ] || dropped_runs=$((dropped_runs + 1))
    pairing="wrong $wrong, re-paired $repaired, uncancelled $uncancelled, dropped $dropped"
  fi
  echo "$args: $verdict; $counts; $pairing$detail"
  runs=$((runs + 1))
  if [ "$verdict" = "BENCH PASS" ]; then passed=$((passed + 1)); fi
}

# withdrawals at one lead
for plan in "24 24" "16 20" "8 16" "16 16"; do
  set -- $plan; tones=$1; period=$2
  for lead in 0 2 -2 -3; do
    for skew in 0 1 2 3 4; do
      for halves in 2 3 5 7; do
        start=$((10 * period + 3)); len=$((halves * period / 2 + period / 3))
        survey_run "+tones=$tones +period=$period +lead=$lead +withdraw=$start +withdraw_len=$len +ref_skew=$skew"
      done
    done
  done
done

# lead 0, centred on the begin of symbol 11
for skew in 0 1 2 3 4; do
  for len in $(seq 3 31); do
    start=$((11 * 16 - len / 2))
    survey_run "+tones=16 +period=16 +lead=0 +withdraw=$start +withdraw_len=$len +ref_skew=$skew"
  done
done

# lead changes
# Leads of 16 and 17 in a plan of 16 references are leads of 0 and 1 to the
# next symbol's references. A skew that takes the new lead below -4 tone
# periods leaves the accepted leads and is not run.
for plan in "24 24" "16 20" "8 16" "16 16"; do
  set -- $plan; tones=$1; period=$2
  targets="-4 -1 0 1 2 6 12 15"
  [ "$plan" != "16 16" ] || targets="$targets 16 17"
  for lead in 0 -2 -3; do
    for lead_after in $targets; do
      for skew in 0 1 3; do
        [ "$lead_after" -gt -4 ] || [ "$skew" -eq 0 ] || continue
        for len in $((period / 2)) $((period - 2)) $((3 * period / 2)); do
          start=$((10 * period + 3))
          survey_run "+tones=$tones +period=$period +lead=$lead +withdraw=$start +withdraw_len=$len" \
            "+lead_after=$lead_after +ref_skew=$skew"
        done
      done
    done
  done
done

echo "withdraw-sweep: $passed of $runs runs passed, $wrong_runs with a wrong pairing," \
  "$dropped_runs with tones dropped at the source, $unjudged not judged"
[ "$wrong_runs" -eq 0 ] && [ "$dropped_runs" -eq 0 ] && [ "$unjudged" -eq 0 ]

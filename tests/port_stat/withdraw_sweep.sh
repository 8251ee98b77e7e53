#!/usr/bin/env bash
# Survey of withdrawn tone sources at the partition's pins: the pin-level
# bench (stat_tb.sv) under a pairing monitor (survey_tb.sv) built on the RTL
# in Verilator, then one run for each plan, lead, reference skew and length of
# withdrawal. Each line gives the bench's verdict and counts, and the
# monitor's count of tones cancelled with another symbol's reference (wrong)
# and of tones passed uncancelled. A wrong pairing, or a run that the monitor
# could not judge, fails the survey. Other failing runs are listed misses.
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
passed=0; runs=0; wrong_runs=0; unjudged=0
for plan in "24 24" "16 20" "8 16" "16 16"; do
  set -- $plan; tones=$1; period=$2
  for lead in 0 2 -2 -3; do
    for skew in 0 1 2 3 4; do
      for halves in 2 3 5 7; do
        start=$((10 * period + 3)); len=$((halves * period / 2 + period / 3))
        args="+tones=$tones +period=$period +lead=$lead +withdraw=$start +withdraw_len=$len +ref_skew=$skew"
        log=$("$bench" +verilator+seed+1 +period_ns=0.976562 $args 2>&1 || true)
        verdict=$(grep -E '^BENCH (PASS|FAIL)' <<<"$log" | tail -n 1)
        [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
        counts=$(grep -E 'a symbol of' <<<"$log" | sed 's/.*: //' | tail -n 1)
        pairing=$(grep -E '^survey_tb: [0-9]+ tones judged, wrong [0-9]+, uncancelled [0-9]+' <<<"$log" | tail -n 1)
        detail=""
        if [ -z "$pairing" ]; then
          unjudged=$((unjudged + 1)); pairing="not judged"
        else
          wrong=$(sed -E 's/.* wrong ([0-9]+),.*/\1/' <<<"$pairing")
          uncancelled=$(sed -E 's/.*uncancelled ([0-9]+).*/\1/' <<<"$pairing")
          detail=$(sed -nE 's/.*uncancelled [0-9]+( \(.*\))$/\1/p' <<<"$pairing")
          [ "$wrong" -eq 0 ] || wrong_runs=$((wrong_runs + 1))
          pairing="wrong $wrong, uncancelled $uncancelled"
        fi
        echo "$args: $verdict; $counts; $pairing$detail"
        runs=$((runs + 1)); [ "$verdict" = "BENCH PASS" ] && passed=$((passed + 1))
      done
    done
  done
done
echo "withdraw-sweep: $passed of $runs runs passed, $wrong_runs with a wrong pairing, $unjudged not judged"
[ "$wrong_runs" -eq 0 ] && [ "$unjudged" -eq 0 ]

#!/bin/bash
# tests/mutants/prove.sh PATCH OUT TOP FILE..
# Proves the unit TOP of the mutant copy equal to the same unit of rtl/, both
# from a start of zeros: Yosys builds the miter, ABC's dprove and then pdr
# search for a proof. FILE.. are paths below rtl/, or files of tests/mutants.
# Exit 0 only for a proof; a difference exits 1, no answer 2 and a tool error 3.
set -uo pipefail

patch_file=$1
out=$2
top=$3
shift 3
seconds=${PROVE_SECONDS:-900}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
(cd "$root" && tests/mutants/prepare.sh "$patch_file" "$out") || exit 3
out=$(cd "$root" && realpath "$out")

golden=()
mutant=()
for file in "$@"; do
  if [ -f "$here/$file" ]; then
    golden+=("$here/$file")
    mutant+=("$here/$file")
  else
    golden+=("$root/rtl/$file")
    mutant+=("$out/rtl/$file")
  fi
done

cd "$out"
yosys -q -p "read_slang ${golden[*]} --top $top; proc; flatten; opt_clean; rename $top gold; write_rtlil gold.il" > miter.log 2>&1 || exit 3
yosys -q -p "read_slang ${mutant[*]} --top $top; proc; flatten; opt_clean; rename $top gate; write_rtlil gate.il" >> miter.log 2>&1 || exit 3

# inputs of the same name are shared, and every register starts at zero
yosys -q -p "read_rtlil gold.il; read_rtlil gate.il; async2sync; dffunmap; memory -nomap; memory_map; \
  miter -equiv -flatten -ignore_gold_x gold gate miter; hierarchy -top miter; flatten; setundef -zero -undriven; \
  techmap; dffunmap; setundef -zero -init; aigmap; opt_clean; write_aiger -zinit miter.aig" >> miter.log 2>&1 || exit 3

timeout $((seconds + 60)) yosys-abc -c "read_aiger miter.aig; print_stats; &get; &lcorr; &scl; &scorr; &put; print_stats; \
  dprove -r -m -j -F 2 -V 0 -A 8 -E 500" > dprove.log 2>&1
if grep -q "Networks are equivalent" dprove.log; then
  echo "$top: proved equal by dprove"
  exit 0
fi
if grep -q "NOT EQUIVALENT\|not equivalent" dprove.log; then
  echo "$top: differs ($(grep -m1 -o 'asserted in frame [0-9]*' dprove.log))"
  exit 1
fi

timeout $((seconds + 60)) yosys-abc -c "read_aiger miter.aig; &get; &lcorr; &scl; &scorr; &put; print_stats; pdr -T $seconds" > pdr.log 2>&1
if grep -q "Property proved" pdr.log; then
  echo "$top: proved equal by pdr"
  exit 0
fi
if grep -q "was asserted" pdr.log; then
  echo "$top: differs ($(grep -m1 -o 'asserted in frame [0-9]*' pdr.log))"
  exit 1
fi
echo "$top: undecided after ${seconds} s of pdr"
exit 2

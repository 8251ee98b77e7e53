#!/bin/bash
# tests/mutants/bench.sh PATCH OUT [CORES]
# Copies the working tree and the testbench copy in build/src into OUT,
# applies one mutant patch there and runs the sign-off's design and bench
# checks of the patch's level on the copy. The verdict is in OUT/signoff.
set -euo pipefail

patch_file=$(realpath "$1")
out=$(realpath -m "$2")
cores=${3:-4}
name=$(basename "$patch_file" .patch)
root=$(git rev-parse --show-toplevel)

case "$name" in
  port_*) level=ec_port ;;
  top_*)  level=soldotna_ec ;;
  *) echo "$name: the name must start with port_ or top_" >&2; exit 3 ;;
esac
if [ ! -f "$root/build/src/tb/done" ]; then
  echo "no testbench copy: run make build/src/tb/done first" >&2
  exit 3
fi

rm -rf "$out"
mkdir -p "$out/tree/build/src"
cd "$root"
git ls-files -co --exclude-standard | grep -v "^build/" | tar -cf - -T - | tar -xf - -C "$out/tree"
cp -r build/src/tb "$out/tree/build/src/"
patch -s -p1 -d "$out/tree" < "$patch_file"

# the sign-off exits 0 on a partial verdict, so the bench's verdict is read from its report
cd "$out/tree"
signoff run -j "$cores" "signoff/$level.toml" --only design,bench --out "$out/signoff" > "$out/signoff.log" 2>&1 || true
python3 - "$out/signoff/report.json" "$name" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
print(f"{sys.argv[2]}: verdict {report['verdict']}")
for group in ("design", "bench"):
    check = report["checks"].get(group)
    if check is None:
        print(f"  {group}: not run")
        continue
    for item in check["items"]:
        if item["status"] != "pass":
            print(f"  {group} {item['name']}: {item['status']}, {item['text']}")
    print(f"  {group}: {check['status']}")
EOF

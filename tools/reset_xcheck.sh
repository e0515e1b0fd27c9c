#!/usr/bin/env bash
# Reset X check in poppy

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$root
work=$root/build/checks/reset_xcheck
seed=1
threads=4

usage() {
  echo "usage: $0 [--rtl-root DIR] [--work DIR] [--seed N] [--threads N]"
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl-root) rtl_root=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) usage; exit 2 ;;
  esac
done

fail() {
  echo "reset_xcheck: $*"
  echo "reset_xcheck: FAIL"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
mkdir -p "$work" || fail "cannot make $work"

# List the RTL from design.json, then the models and the bench
python3 - "$root/design.json" "$rtl_root" > "$work/files.f" <<'EOF' || fail "cannot read design.json"
import json
import sys

design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(f"{sys.argv[2]}/{name}")
EOF
for model in "$root"/tb/models/*.sv; do
  echo "$model" >> "$work/files.f"
done
echo "$root/tests/reset_xcheck_tb.sv" >> "$work/files.f"
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$work/files.f"
echo "reset_xcheck: $(wc -l < "$work/files.f") files from $rtl_root, seed $seed"

# Compile and run in four states, X from power-up
echo "reset_xcheck: running poppy, log in $work/sim.log"
( cd "$work" && timeout 900 poppy sim -f files.f --top reset_xcheck_tb --timescale 1ns/1ps \
    --seed "$seed" --threads "$threads" ) > "$work/sim.log" 2>&1
status=$?
grep "^reset_xcheck:" "$work/sim.log"

# Judge by exit status and the bench's own verdict
if [ $status -ne 0 ]; then
  grep -m 20 -i "error" "$work/sim.log"
  fail "poppy exited with status $status"
fi
grep -q "^reset_xcheck: bench passed" "$work/sim.log" || fail "the bench did not pass"
echo "reset_xcheck: PASS"

#!/usr/bin/env bash
# ============================================================================
# bench.sh  Testbench runs in the simulator, one line a run
# ============================================================================
set -euo pipefail

design="${1:-designs/vrf.json}"
out="${2:-build/bench}"
threads="${THREADS:-4}"
mkdir -p "$out"

# Sources, bench top, runs and clock period from the design description
python3 - "$design" "$out" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
out = sys.argv[2]
bench = design["bench"]
files = design["files"] + bench["files"]
incs = design.get("inc", []) + bench.get("inc", [])
with open(f"{out}/files.f", "w") as f:
    for inc in incs:
        f.write(f"+incdir+{inc}\n")
    for name in files:
        f.write(name + "\n")
with open(f"{out}/top.txt", "w") as f:
    f.write(bench["top"] + "\n")
with open(f"{out}/runs.txt", "w") as f:
    period = design["clocks"][0]["period_ns"]
    for plusargs in bench["plusargs"]:
        f.write(f"{plusargs} +period_ns={period}\n")
PYTHON

top="$(cat "$out/top.txt")"

# Build once
if ! poppy verilate --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$out/obj" -f "$out/files.f" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Each run
passed=0
failed=0
index=0
while read -r plusargs; do
  index=$((index + 1))
  log="$out/run_$index.log"
  # shellcheck disable=SC2086
  if timeout 120 "$out/obj/V$top" $plusargs > "$log" 2>&1 \
     && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "pass  $plusargs"
  else
    failed=$((failed + 1))
    echo "FAIL  $plusargs  ($log)"
    grep -E 'BENCH FAIL|%Error|Assertion|ERROR|error' "$log" | head -5 || true
  fi
  grep '^FIGURE' "$log" || true
done < "$out/runs.txt"

echo "$passed passed, $failed failed"
test "$failed" -eq 0

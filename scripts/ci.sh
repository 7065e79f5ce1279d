#!/bin/bash
# Landing checks. Every step runs, even after a failure, so one run lists
# every miss; the closing line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "$out/$name.log"
  fi
}

# signoff exits 1 on FAIL and 2 on ERROR; PARTIAL and OPEN exit 0
signoff_step() {
  local name="$1"
  shift
  step "$name" signoff run "$@"
}

# Model
step model python3 tests/test_model.py

# Function at both levels
signoff_step tile_function signoff/rc_tile.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_rc_tile_function"
signoff_step top_function signoff/boarfish_rc.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_boarfish_rc_function"

# Proof that top mutant 10 changes no output in functional mode
step mutant10_proof make prove-mutant10

# AXI slave on its own
step axi_slave make check-axi-slave

# Tile flow through placement
step tile_place make tile-place THREADS="$threads"
step tile_checks make tile-checks THREADS="$threads"
signoff_step tile_early signoff/rc_tile.toml --early build/rc_tile/4_place.odb --out "$out/signoff_rc_tile_early"

# Top level on its synthesized netlist and floorplan
# The tile's views come from its placed database here, since CI does not
# route the tile.
export TILE_VIEW_SOURCE=build/rc_tile/4_place.odb
step tile_views make tile-views THREADS="$threads"
step top_floorplan make top-floorplan THREADS="$threads"
signoff_step top_early signoff/boarfish_rc.toml --early build/boarfish_rc/1_synth.v --out "$out/signoff_boarfish_rc_early"
step floorplan_targets make check-floorplan THREADS="$threads"
step top_checks make top-checks THREADS="$threads"

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

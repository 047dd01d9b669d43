#!/usr/bin/env bash
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-7}
results=build/flow/results/ihp-sg13g2/olmv/base
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: pass"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL"
    failed=$((failed + 1))
  fi
}

step signoff signoff run signoff/olmv.toml --record --out build/signoff/olmv -j "$cores"
step floorplan-start openroad -python -exit scripts/check_floorplan.py "$results/2_floorplan.odb" floorplan
step floorplan-final openroad -python -exit scripts/check_floorplan.py "$results/6_final.odb" final
step withdrawn-macro python3 scripts/check_withdrawn.py
step clock-tree python3 scripts/clock_tree.py "$results/6_final.odb" --spef-dir build/signoff/olmv/parasitics --json build/signoff/clock_tree.json
step scan-shift python3 scripts/scan_shift.py "$results/6_final.odb" --build build/scan-shift --threads 2
step four-state scripts/four_state.sh
step late-colocated scripts/late_colocated.sh --threads "$cores"

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

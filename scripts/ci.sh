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

step model python3 tests/test_model.py
step function signoff run signoff/olmv.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j "$cores"
step late-colocated scripts/late_colocated.sh --threads "$cores"
step global-place make global-place NUM_CORES="$cores"
step floorplan-start openroad -python -exit scripts/check_floorplan.py "$results/2_floorplan.odb" floorplan
step floorplan-check openroad -python -exit scripts/check_floorplan.py "$results/3_3_place_gp.odb" placed
step early signoff run signoff/olmv.toml --early "$results/3_3_place_gp.odb" --out build/signoff/ci-early -j "$cores"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# the testbench's direct run with late colocated words: the first colocated
# word of each even macroblock row is withheld until dma_col_ready has been
# high for 3000 cycles (tb/olmv_tb_late_colocated.sv), so every direct read
# of those rows has to wait for its word; passes when the run ends in
# BENCH PASS with every held row released
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "late colocated: FAIL ($1)"
  exit 1
}

rtl_dir=rtl
threads=4
hold=3000
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      [ $# -ge 2 ] || fail "--rtl needs a folder"
      rtl_dir=${2%/}
      shift 2
      ;;
    --threads)
      [ $# -ge 2 ] || fail "--threads needs a count"
      threads=$2
      shift 2
      ;;
    --hold)
      [ $# -ge 2 ] || fail "--hold needs a count of cycles"
      hold=$2
      shift 2
      ;;
    *)
      fail "unknown option $1, use --rtl DIR, --threads N or --hold CYCLES"
      ;;
  esac
done

build=build/late-colocated
mkdir -p "$build"

# tools and models
for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tb/models/sg13g2_slgcp_1.sv
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "model $model not found"
done

# design files in the order of design.json, then the locked testbench
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#sources[@]}" -gt 0 ] || fail "no design files in design.json"
files=()
for source in "${sources[@]}"; do
  file=$rtl_dir/${source#rtl/}
  [ -f "$file" ] || fail "$file not found"
  files+=("$file")
done
for file in tb/olmv_tb_pkg.sv tb/olmv_tb_source.sv tb/olmv_tb_sink.sv tb/olmv_tb_decoder.sv tb/olmv_tb.sv \
    tb/olmv_tb_late_colocated.sv; do
  [ -f "$file" ] || fail "$file not found"
  files+=("$file")
done

# build
rm -rf "$build/obj"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --binary \
    --top-module olmv_tb -o bench --x-initial unique --x-assign unique -j "$threads" \
    -Itb "-I$rtl_dir" "${models[@]}" "${files[@]}" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "verilator could not build the testbench, see $build/build.log"
fi
[ -x "$build/obj/bench" ] || fail "$build/obj/bench was not built"

# run
status=0
timeout 300 "$build/obj/bench" +test=direct +case=direct +seed=8 "+colocated_hold=$hold" +period_ns=8.51 \
  > "$build/run.log" 2>&1 || status=$?
grep '^late colocated words: the first word\|BENCH' "$build/run.log" || true
[ "$status" -eq 0 ] || fail "the run ended with status $status, see $build/run.log"
! grep -q 'BENCH FAIL' "$build/run.log" || fail "the run failed, see $build/run.log"
grep -q '^BENCH PASS' "$build/run.log" || fail "the run ended without BENCH PASS, see $build/run.log"
held=$(sed -n 's/^late colocated words: the first word of \([0-9][0-9]*\) rows is held.*/\1/p' "$build/run.log")
[ -n "$held" ] && [ "$held" -gt 0 ] || fail "no row was held, see $build/run.log"
released=$(grep -c '^late colocated words: word [0-9]* released' "$build/run.log" || true)
[ "$released" -eq "$held" ] || fail "$released of $held held rows were released, see $build/run.log"
echo "late colocated: PASS ($held rows held for $hold cycles of dma_col_ready, all released)"

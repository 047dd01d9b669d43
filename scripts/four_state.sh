#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "four-state: FAIL ($1)"
  exit 1
}

rtl_dir=rtl
drop_reset=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      [ $# -ge 2 ] || fail "--rtl needs a folder"
      rtl_dir=${2%/}
      shift 2
      ;;
    --drop-reset)
      drop_reset=1
      shift
      ;;
    *)
      fail "unknown option $1, use --rtl DIR or --drop-reset"
      ;;
  esac
done

build=build/four-state
mkdir -p "$build"

# tools and models
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed nets of the timing checks undriven, which
# makes every clock gate's output unknown
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9][0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] || fail "cannot read the iverilog version"
[ "$version" -ge 13 ] || fail "iverilog $version found, 13 or later needed"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "model $model not found"
done

# design files in the order of design.json
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#sources[@]}" -gt 0 ] || fail "no design files in design.json"

if [ "$drop_reset" -eq 1 ]; then
  copy=$build/rtl-drop-reset
  rm -rf "$copy"
  mkdir -p "$copy"
  for source in "${sources[@]}"; do
    cp "$rtl_dir/${source#rtl/}" "$copy/"
  done
  # first match only, which is the reset branch of the response register
  sed -i '0,/ahb_hreadyout <= 1'"'"'b1;/{//d}' "$copy/olmv_regs.sv"
  changed=$(diff "$rtl_dir/olmv_regs.sv" "$copy/olmv_regs.sv" | grep -c '^<' || true)
  [ "$changed" -eq 1 ] || fail "the reset of ahb_hreadyout was not removed"
  echo "four-state: simulating a copy without the reset of ahb_hreadyout"
  rtl_dir=$copy
fi

files=()
for source in "${sources[@]}"; do
  file=$rtl_dir/${source#rtl/}
  [ -f "$file" ] || fail "$file not found"
  files+=("$file")
done

# build
# specify blocks give "sorry" notes and are not simulated, and concurrent
# assertions are left out because Icarus cannot run them
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s olmv_x_tb \
    -o "$build/olmv_x_tb.vvp" "${models[@]}" "${files[@]}" tb/olmv_x_tb.sv \
    > "$build/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$build/compile.log" | head -40
  fail "iverilog could not build the testbench, see $build/compile.log"
fi

# run
status=0
timeout 120 vvp -n "$build/olmv_x_tb.vvp" > "$build/run.log" 2>&1 || status=$?
grep '^four-state:' "$build/run.log" || true
[ "$status" -eq 0 ] || fail "vvp ended with status $status, see $build/run.log"
result=$(grep '^four-state: \(pass\|FAIL\)' "$build/run.log" | tail -n 1 || true)
[ -n "$result" ] || fail "the run ended without a result line, see $build/run.log"
[ "$result" = "four-state: pass" ]

#!/usr/bin/env bash
# Host line rate while reads expire, DRS checked too, at TRACKER_DEPTH 512 and 384
# Usage: tests/line_rate/run.sh [RTL_TREE]  (a tree whose rtl/ is simulated, this one by default)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_tree=$(realpath "${1:-$root}")
out=${LINE_RATE_OUT:-$root/build/sims/line_rate}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
timeout_s=${LINE_RATE_TIMEOUT:-600}

fail() {
  echo "LINE RATE FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$rtl_tree/rtl" ] || fail "$rtl_tree has no rtl/"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read design.json"
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json") \
  || fail "cannot read design.json"
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || fail "no RTL or bench files in design.json"

status=0
for depth in 512 384; do
  dir=$out/depth$depth
  rm -rf "$dir"
  mkdir -p "$dir/tb" "$dir/models" "$dir/logs"
  for file in "${bench[@]}"; do
    cp "$root/$file" "$dir/tb/"
  done

  # The bench instance and its entry count follow the depth.
  if [ "$depth" != 512 ]; then
    sed -i -E "s/^( *)brotula_vma dut \(/\1brotula_vma #(.TRACKER_DEPTH($depth)) dut (/" "$dir/tb/brotula_vma_tb.sv"
    sed -i -E "s/^( *localparam int +ENTRIES += )512;/\1$depth;/" "$dir/tb/vma_tb_pkg.sv"
    grep -q "brotula_vma #(.TRACKER_DEPTH($depth)) dut (" "$dir/tb/brotula_vma_tb.sv" || fail "no dut instance to set"
    grep -qE "localparam int +ENTRIES += $depth;" "$dir/tb/vma_tb_pkg.sv" || fail "no entry count to set"
  fi

  # The kit's SRAM models OR each write into the stored word; the copies store it as written.
  for model in fakeram_256x128 fakeram7_256x32; do
    [ -f "$kit/$model.v" ] || fail "$kit/$model.v not found"
    sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' "$kit/$model.v" > "$dir/models/$model.v"
    grep -q '<= (wd_in);' "$dir/models/$model.v" || fail "$model write not found"
  done

  sources=()
  for file in "${rtl[@]}"; do
    sources+=("$rtl_tree/$file")
  done
  TMPDIR=/tmp verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --build-jobs 4 \
    --top-module brotula_vma_tb -o bench -Mdir "$dir/obj" \
    "$dir/models/fakeram_256x128.v" "$dir/models/fakeram7_256x32.v" "$root/tb/models/fakeram7_64x256.sv" \
    "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "${sources[@]}" "$dir"/tb/*.sv > "$dir/build.log" 2>&1 \
    || { grep -A 3 '%Error' "$dir/build.log" | head -n 20; fail "bench build at depth $depth ($dir/build.log)"; }

  log=$dir/logs/line_rate.log
  rc=0
  timeout "$timeout_s" "$dir/obj/bench" +verilator+seed+1 +test=line_rate > "$log" 2>&1 || rc=$?
  grep -E '^line_rate seed [0-9]+: one read in' "$log" | sed "s/^/depth $depth /" || true
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ "$rc" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$(grep -c '^line_rate seed [0-9]*: one read in' "$log")" -eq 16 ]; then
    echo "line rate: depth $depth PASS"
  else
    echo "line rate: depth $depth FAIL ($log)"
    grep -m 10 -E '^ERROR|BENCH FAIL|%Error' "$log" || true
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "LINE RATE PASS"
else
  echo "LINE RATE FAIL"
fi
exit "$status"

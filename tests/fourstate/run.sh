#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus Verilog
# Usage: tests/fourstate/run.sh [FILE...]  (each FILE stands in for the RTL file of the same name)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FOURSTATE_OUT:-$root/build/sims/fourstate}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
timeout_s=${FOURSTATE_TIMEOUT:-600}

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Sources
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read design.json"
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in design.json"
sources=()
for file in "${rtl[@]}"; do
  path=$root/$file
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      path=$(realpath "$replacement")
      echo "fourstate: $file replaced by $path"
    fi
  done
  sources+=("$path")
done
for replacement in "$@"; do
  printf '%s\n' "${sources[@]}" | grep -qx "$(realpath "$replacement")" || fail "$replacement matches no RTL file"
done

# Kit models
# Icarus cannot parse the edge-sensitive path in the kit SRAM models' specify
# blocks, so run-time copies without them are used. The blocks hold zero delays only.
mkdir -p "$out"
models=()
for model in fakeram_256x128.v fakeram7_256x32.v; do
  [ -f "$kit/$model" ] || fail "missing $kit/$model"
  sed '/^\s*specify\b/,/^\s*endspecify\b/d' "$kit/$model" > "$out/$model"
  models+=("$out/$model")
done
models+=("$root/tb/models/fakeram7_64x256.sv")
for model in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  models+=("$kit/stdcell/$model")
done
for file in "${sources[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Compile and run
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
  "$root/tests/fourstate/fourstate_tb.sv" "${sources[@]}" "${models[@]}" > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; fail "compile"; }

# Assertion failures and the SRAM models' warnings on unknown addresses can run to
# millions of lines, so only the first hundred of each are kept, with a count.
set +e
timeout "$timeout_s" vvp -n "$out/fourstate.vvp" 2>&1 | awk '
  /^ERROR: / { assertions++; keep = assertions <= 100 }
  /^warning: ce_in=1/ { warnings++; if (warnings > 100) next }
  /^ +Time: .* Scope: / { if (!keep) next }
  !/^ERROR: / && !/^ +Time: / { keep = 1 }
  /^ERROR: / && !keep { next }
  { print }
  END { printf "fourstate: %d assertion failures, %d SRAM warnings\n", assertions, warnings }
' > "$out/sim.log"
status=${PIPESTATUS[0]}
set -e
grep -vE '^warning: ce_in=1|^ERROR: |^ +Time: .* Scope: ' "$out/sim.log" | head -n 40
[ "$status" -eq 124 ] && fail "time-out after $timeout_s s"
[ "$status" -eq 0 ] || fail "simulator exit code $status"

# The RTL's own assertions only print in Icarus, so they are counted here.
grep -q '^fourstate: 0 assertion failures' "$out/sim.log" || fail "assertion failures in $out/sim.log"
grep -q '^FOURSTATE PASS' "$out/sim.log" || fail "no PASS line in $out/sim.log"

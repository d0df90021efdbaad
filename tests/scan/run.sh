#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist in Verilator
# Usage: SCAN_DB=... SCAN_CHAINS_RPT=... tests/scan/run.sh, or SCAN_NETLIST=FILE to skip the database
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
db=$(realpath -m "${SCAN_DB:-$root/build/flow/place_detail/brotula_vma.odb}")
report=$(realpath -m "${SCAN_CHAINS_RPT:-$(dirname "$(dirname "$db")")/scan_stitch/scan_chains.rpt}")
out=${SCAN_OUT:-$root/build/sims/scan}
chains=${SCAN_CHAINS:-16}
threads=${SCAN_THREADS:-4}
timeout_s=${SCAN_TIMEOUT:-1200}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$out"

# Netlist
if [ -n "${SCAN_NETLIST:-}" ]; then
  netlist=$(realpath "$SCAN_NETLIST")
  [ -f "$netlist" ] || fail "missing netlist $SCAN_NETLIST"
else
  [ -f "$db" ] || fail "missing database $db"
  command -v openroad > /dev/null || fail "openroad not found"
  netlist=$out/brotula_vma.v
  rm -f "$netlist"
  SCAN_DB=$db SCAN_NETLIST=$netlist openroad -no_init -no_splash -exit \
    -log "$out/write_netlist.log" "$root/tests/scan/write_netlist.tcl" > /dev/null \
    || { tail -n 20 "$out/write_netlist.log"; fail "write_verilog"; }
  [ -s "$netlist" ] || fail "no netlist written from $db"
fi
echo "scan: netlist $netlist"

# Chain lengths
# Every chain 0 to N-1 must be listed once, with as many members as its length.
[ -f "$report" ] || fail "missing chain report $report"
echo "scan: chains from $report"
python3 - "$report" "$chains" > "$out/lengths.args" 2> "$out/report_error.txt" <<'EOF' \
  || fail "chain report $report: $(tail -n 1 "$out/report_error.txt")"
import re
import sys

report, count = sys.argv[1], int(sys.argv[2])
header = re.compile(r"^chain (\d+) clock (\S+) length (\d+) head (\S+) tail (\S+)$")
chains = {}
current = None
for line in open(report):
    match = header.match(line.rstrip("\n"))
    if match:
        index = int(match.group(1))
        if index in chains:
            sys.exit(f"chain {index} listed twice")
        current = chains[index] = {"length": int(match.group(3)), "members": 0}
    elif line.startswith("  ") and current is not None:
        current["members"] += 1
    elif line.strip():
        sys.exit(f"unexpected line: {line.strip()}")
if sorted(chains) != list(range(count)):
    sys.exit(f"chains {sorted(chains)}, expected 0 to {count - 1}")
for index, chain in sorted(chains.items()):
    if chain["members"] != chain["length"] or chain["length"] < 1:
        sys.exit(f"chain {index}: length {chain['length']}, {chain['members']} members listed")
    print(f"+length{index}={chain['length']}")
EOF

# Cell models
# Zero-delay models are generated from the SS Liberty of every Vt, because the
# kit's Verilog covers RVT only and uses UDPs that Verilator does not take.
liberty=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    liberty+=("$kit/lib/NLDM/asap7sc7p5t_$group")
  done
done
python3 "$root/tests/scan/liberty_models.py" --netlist "$netlist" --out "$out/cells.v" "${liberty[@]}" \
  || fail "cell models"

sources=("$root/tests/scan/scan_shift_tb.sv" "$out/cells.v" "$netlist"
  "$kit/verilog/fakeram_256x128.v" "$kit/verilog/fakeram7_256x32.v" "$root/tb/models/fakeram7_64x256.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Build and run
# The C++ is compiled without optimization, which saves about a fifth of the build,
# because the shift itself runs in under a second.
start=$SECONDS
rm -rf "$out/obj"
verilator --binary --timing -j "$threads" --build-jobs "$threads" --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -Mdir "$out/obj" -o scan_sim "${sources[@]}" > "$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"; fail "verilator build"; }
echo "scan: built in $((SECONDS - start)) s"

status=0
timeout "$timeout_s" "$out/obj/scan_sim" $(cat "$out/lengths.args") > "$out/sim.log" 2>&1 || status=$?
grep -E '^(chain|SCAN)' "$out/sim.log" || true
[ "$status" -eq 124 ] && fail "time-out after $timeout_s s"
[ "$status" -eq 0 ] || fail "simulator exit code $status, see $out/sim.log"
[ "$(grep -cE '^chain +[0-9]+ length +[0-9]+ PASS$' "$out/sim.log")" -eq "$chains" ] || fail "not every chain passed"
grep -q '^SCAN PASS' "$out/sim.log" || fail "no PASS line in $out/sim.log"

#!/usr/bin/env bash
# Proof that mutation survivor 29 cannot reach an output
# The proof runs twice: as written, where it must pass, and with its assertion
# widened to a case that does occur, where it must fail. A tool that is missing,
# a crash or an undecided proof fails the script.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
work=${FORMAL_DIR:-$here/../../build/formal}
rm -rf "$work" && mkdir -p "$work"
status=0

for tool in yosys sby yices-smt2; do
    command -v "$tool" >/dev/null || { echo "formal: $tool is missing"; exit 1; }
done

# replay: k-induction over every input sequence, and a bounded search for the control
replay() {
    local name=$1 check=$2 mode=$3
    local dir=$work/$name
    mkdir -p "$dir"
    cat > "$dir/proof.sby" <<SBY
[options]
mode $mode
depth 8

[engines]
smtbmc yices

[script]
read_slang --top replay_check --single-unit vma_pkg.sv vma_replay.sv replay_check.sv
prep -top replay_check

[files]
$rtl/vma_pkg.sv
$rtl/vma_replay.sv
replay_check.sv
SBY
    cp "$check" "$dir/replay_check.sv"
    (cd "$dir" && timeout 1800 sby -f proof.sby >proof.log 2>&1)
    if grep -q "DONE (PASS" "$dir/proof.log"; then
        echo pass
    elif grep -q "DONE (FAIL" "$dir/proof.log"; then
        echo fail
    else
        echo "error"
    fi
}

expect() {
    local what=$1 want=$2 got=$3
    if [ "$got" = "$want" ]; then
        echo "formal: $what: $got, as expected"
    else
        echo "formal: $what: $got, expected $want"
        status=1
    fi
}

# widened assertion that real traffic breaks
sed 's/assert (!(push_valid \&\& push_write \&\& host_open));/assert (!(push_valid \&\& push_write));/' \
    "$here/replay_check.sv" > "$work/replay_wide.sv"
cmp -s "$here/replay_check.sv" "$work/replay_wide.sv" && { echo "formal: replay control not made"; exit 1; }

expect "mutant 29, replay write push against host read" pass "$(replay replay "$here/replay_check.sv" prove)"
expect "mutant 29 control" fail "$(replay replay_wide "$work/replay_wide.sv" bmc)"

if [ $status -eq 0 ]; then echo "FORMAL PASS"; else echo "FORMAL FAIL"; fi
exit $status

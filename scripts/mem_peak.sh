#!/usr/bin/env bash
# Peak memory of a command and of each program it starts
# Usage: scripts/mem_peak.sh REPORT command [args...]
# Every 5 s the resident memory of the command's process tree is summed, and
# each program's own peak is kept by its name and first arguments. The
# command's exit status is passed on.
set -u
report=$1
shift
"$@" &
root=$!
declare -A peak
total_peak=0
descendants() {
    local pids=$1 all=$1 children
    while [ -n "$pids" ]; do
        children=$(ps -o pid= --ppid "$(echo $pids | tr ' ' ',')" 2>/dev/null | tr '\n' ' ')
        all="$all $children"
        pids=$(echo $children)
    done
    echo $all
}
while kill -0 "$root" 2>/dev/null; do
    total=0
    for pid in $(descendants "$root"); do
        [ -r /proc/$pid/status ] || continue
        rss=$(awk '/^VmRSS/ {print $2}' /proc/$pid/status 2>/dev/null)
        [ -n "$rss" ] || continue
        total=$((total + rss))
        name=$(tr '\0' ' ' < /proc/$pid/cmdline 2>/dev/null | cut -c1-100)
        [ -n "$name" ] || continue
        if [ -z "${peak[$name]:-}" ] || [ "$rss" -gt "${peak[$name]}" ]; then
            peak[$name]=$rss
        fi
    done
    [ "$total" -gt "$total_peak" ] && total_peak=$total
    sleep 5
done
wait "$root"
status=$?
{
    awk -v kb="$total_peak" 'BEGIN { printf "peak resident memory of the whole run: %.1f GB\n", kb / 1048576 }'
    for name in "${!peak[@]}"; do
        awk -v kb="${peak[$name]}" -v name="$name" 'BEGIN { printf "%8.1f GB  %s\n", kb / 1048576, name }'
    done | sort -rn | head -n 40
} > "$report"
exit $status

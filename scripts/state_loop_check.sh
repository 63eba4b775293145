#!/usr/bin/env bash
# usage: state_loop_check.sh NAME OUTPUT EXIT_FILE LIMIT
# The bench's last line is read without the simulator's own lines, which begin with "- ".
set -u
name=$1
log=$2
exit_file=$3
limit=$4

for file in "$log" "$exit_file"; do
    if [ ! -f "$file" ]; then echo "$name: FAIL, no $file"; exit 1; fi
done

last=$(grep -v "^- " "$log" | tail -n 1)
figures=$(grep -c "^FIGURE state_loop_cycles " "$log")
figure=$(sed -n 's/^FIGURE state_loop_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
grep -h "^state loop\|^FIGURE\|^BENCH" "$log" | head -n 20
cat "$exit_file"

if ! grep -qx "exit 0" "$exit_file"; then echo "$name: FAIL, the run crashed or timed out"; exit 1; fi
if [ "$last" != "BENCH PASS" ]; then echo "$name: FAIL, the last line is not BENCH PASS"; exit 1; fi
if [ "$figures" -eq 0 ]; then echo "$name: FAIL, no FIGURE state_loop_cycles"; exit 1; fi
if [ -z "$figure" ]; then echo "$name: FAIL, the FIGURE state_loop_cycles line has no count"; exit 1; fi
if [ "$figure" -gt "$limit" ]; then echo "$name: FAIL, $figure cycles, limit $limit"; exit 1; fi
echo "$name: PASS, $figure cycles, limit $limit"

#!/bin/bash
# Stand-alone constraints of each mode and corner

# scripts/handoff_constraints.sh DEF SPEF WORK OUTPUT: measures the clock arrivals on the routed layout,
# one mode and corner a session side by side, then writes OUTPUT/porrima_MODE_CORNER.sdc for each mode
# at ss and ff.
set -u
if [ $# -ne 4 ]; then
    echo "usage: scripts/handoff_constraints.sh DEF SPEF WORK OUTPUT"
    exit 2
fi
def=$1
spef=$2
work=$3
output=$4
session="openroad -no_init -no_splash -threads 1 -exit"
mkdir -p "$work" "$output"

# Measure the four sessions at once
pids=()
for mode in func shift; do
    for corner in SS FF; do
        stem=$work/arrival_${mode}_$corner
        rm -f "$stem.txt"
        echo "handoff sdc: measuring $mode at $corner, log in $stem.log"
        HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_DEF=$def HANDOFF_SPEF=$spef HANDOFF_TABLE=$stem.txt \
            $session scripts/clock_arrival.tcl > "$stem.log" 2>&1 &
        pids+=($!)
    done
done
failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done

# Check that each session left its table
for mode in func shift; do
    for corner in SS FF; do
        stem=$work/arrival_${mode}_$corner
        if [ ! -s "$stem.txt" ] || grep -q -E "^(FAIL|Error)" "$stem.log"; then
            grep -E "^(FAIL|Error)" "$stem.log" || tail -5 "$stem.log"
            echo "handoff sdc: FAIL no arrivals for $mode at $corner"
            failed=1
        else
            grep "^arrival: " "$stem.log"
        fi
    done
done
[ $failed -eq 0 ] || exit 1

# Write one file a mode and corner, each from that corner's arrivals alone
for mode in func shift; do
    for corner in SS FF; do
        tclsh scripts/write_handoff_sdc.tcl $mode $corner constraints/porrima_$mode.sdc "$work/arrival_${mode}_$corner.txt" \
            "$def" "$spef" "$output/porrima_${mode}_${corner,,}.sdc" || exit 1
    done
done

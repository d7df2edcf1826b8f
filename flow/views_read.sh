#!/bin/bash
# Read-back of the hand-off views, each in a fresh tool session
# Every session must end its script, and every warning or error it prints must
# match a line of views_read_known.tsv, which gives the reason.

set -u
views=$1
logs=$2
flow=$(dirname "$0")
known=$flow/views_read_known.tsv

rm -rf "$logs"
mkdir -p "$logs"

# Sessions
session() {
    local name=$1
    shift
    "$@" > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.status"
}

spef_of() {
    if [ -s "$views/xbar_$1.spef" ]; then echo "$views/xbar_$1.spef"; else echo "$views/xbar.spef"; fi
}

session gds env VIEW_GDS="$views/xbar.gds" "${PYTHON_EXE:-python3}" "$flow/views_read_gds.py" &
session lef env VIEW_LEF="$views/xbar.lef" openroad -exit -no_init -no_splash "$flow/views_read_lef.tcl" &
session netlist_pg env VIEW_NETLIST_PG="$views/xbar_pg.v" \
    openroad -exit -no_init -no_splash "$flow/views_read_pg.tcl" &
for corner in SS TT FF; do
    session liberty_$corner env VIEW_LIB="$views/xbar_$corner.lib" \
        sta -no_init -no_splash -exit "$flow/views_read_liberty.tcl" &
done
wait

libs_var() {
    local name=VIEW_LIBS_$1
    echo "${!name}"
}

for corner in SS TT FF; do
    for mode in func shift; do
        session netlist_${corner}_$mode env VIEW_LIBS="$(libs_var $corner)" VIEW_NETLIST="$views/xbar.v" \
            VIEW_SPEF="$(spef_of $corner)" VIEW_SDC="$views/xbar_$mode.sdc" \
            sta -no_init -no_splash -exit "$flow/views_read_netlist.tcl" &
    done
done
wait

# Verdict
failed=0
for log in "$logs"/*.log; do
    name=$(basename "$log" .log)
    status=$(cat "$logs/$name.status")
    if [ "$status" != 0 ]; then
        echo "views_read: FAIL $name exited with $status: $(grep -m1 -E '(Error|ERROR)' "$log")"
        failed=1
    elif ! grep -q '^views_read: done' "$log"; then
        echo "views_read: FAIL $name did not finish its script"
        failed=1
    fi
    grep -E '^(\[(WARNING|ERROR)|Warning|Error)' "$log" | sed "s/^/$name: /" |
        grep -v -E -f <(grep -v '^#' "$known" | cut -f1) > "$logs/$name.unexplained"
    if [ -s "$logs/$name.unexplained" ]; then
        echo "views_read: FAIL $name printed $(wc -l < "$logs/$name.unexplained") unexplained messages, first: $(head -1 "$logs/$name.unexplained")"
        failed=1
    fi
    sed -n 's/^views_read: ports /ports /p' "$log" | sed "s/^/$name /" >> "$logs/ports.txt"
    grep '^views_read: ' "$log" | grep -v -E '^views_read: (done|ports)' | sed "s/^views_read: /$name: /"
done

# Port counts of every view agree
if [ "$(cut -d' ' -f3 "$logs/ports.txt" | sort -u | wc -l)" != 1 ] || [ "$(wc -l < "$logs/ports.txt")" != 11 ]; then
    echo "views_read: FAIL port counts differ or are missing:"
    cat "$logs/ports.txt"
    failed=1
else
    echo "views_read: ports $(cut -d' ' -f3 "$logs/ports.txt" | head -1) in the LEF, the three Liberty views and both netlists"
fi

if [ $failed = 0 ]; then
    echo "views_read: PASS $views"
else
    echo "views_read: FAIL $views"
fi
exit $failed

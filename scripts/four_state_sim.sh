#!/usr/bin/env bash
# Four-state simulation of the top in Icarus, on a flattened netlist of the RTL
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"

# Icarus does not read every construct of the RTL, so Yosys writes it out flat first.
# The macros stay black boxes and take their models from rtl/models.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cell_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

yosys -q -l "$out/yosys.log" -p "
    read_liberty -lib $cell_lib
    read_verilog -sv -lib rtl/models/*.sv
    read_slang $files --top xbar
    hierarchy -top xbar
    proc
    flatten
    memory -nomap
    opt_clean
    write_verilog -noattr $out/xbar_flat.v
"

iverilog -g2012 -o "$out/xbar_x_tb.vvp" -s xbar_x_tb \
    "$out/xbar_flat.v" rtl/models/*.sv tb/four_state/*.v tb/four_state/xbar_x_tb.sv

status=0
vvp -n "$out/xbar_x_tb.vvp" > "$out/sim.log" || status=$?
cat "$out/sim.log"

if [ "$status" -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$out/sim.log"; then
    echo "four_state_sim: FAIL"
    exit 1
fi
echo "four_state_sim: PASS"

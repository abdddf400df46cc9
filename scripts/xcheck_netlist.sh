#!/usr/bin/env bash
# Four-state check on a routed netlist in Icarus: scripts/xcheck_netlist.sh SCAN_SIM_OUT OUT BENCH [PLUSARGS]
# It takes the netlist and flop models that scripts/scan_sim.sh prepared in SCAN_SIM_OUT.
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
    echo "usage: scripts/xcheck_netlist.sh SCAN_SIM_OUT OUT BENCH [PLUSARGS]"
    exit 2
fi
prepared=$1
out=$2
bench=$3
shift 3
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

for file in "$prepared/olkhon_rat.v" "$prepared/sequential_cells.v"; do
    if [ ! -s "$file" ]; then
        echo "XCHECK FAIL: $file is missing"
        exit 1
    fi
done
mkdir -p "$out"

models=(
    "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$prepared/sequential_cells.v"
    "$kit/empty.v"
    sim/fakeregfile_64x64.sv
    sim/fakeregfile_32x46.sv
    views/thermal_sensor_pkg.sv
    views/thermal_sensor.sv
)
if ! iverilog -g2012 -o "$out/sim" -s olkhon_rat_xcheck_tb \
        "$bench" "$prepared/olkhon_rat.v" "${models[@]}" > "$out/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/compile.log" | head -20
    echo "XCHECK FAIL: the netlist did not compile"
    exit 1
fi

timeout 600 vvp -n "$out/sim" +netlist "$@" > "$out/run.log" 2>&1
code=$?
tail -n 2 "$out/run.log"
if [ $code -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/run.log"; then
    grep -q '^XCHECK FAIL' "$out/run.log" || echo "XCHECK FAIL: the simulation ended without a verdict (exit code $code)"
    exit 1
fi

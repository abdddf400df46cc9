#!/bin/bash
# Hand-off views read back by their consumers, and the same read-back on bad views
# Usage: scripts/views_check.sh [flow build folder] [output folder]
set -u
cd "$(dirname "$0")/.."
build=${1:-build/flow}
out=${2:-build/views_check}
views=$build/views
mkdir -p "$out/cases"
export FLOW_BUILD=$out
failures=0

step() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "pass $name"
    else
        echo "FAIL $name, see $out/$name.log"
        failures=$((failures + 1))
    fi
    grep -E "^(PASS|FAIL|INFO) " "$out/$name.log" | sed 's/^/    /'
}

# The bad case must fail, and on the named check
bad_case() {
    local name=$1 expected=$2
    shift 2
    if "$@" > "$out/cases/$name.log" 2>&1; then
        echo "FAIL $name: the read-back passed a bad view"
        failures=$((failures + 1))
    elif grep -q -E "$expected" "$out/cases/$name.log"; then
        echo "pass $name: $(grep -m1 -E "$expected" "$out/cases/$name.log" | cut -c1-160)"
    else
        echo "FAIL $name: failed, but not with '$expected', see $out/cases/$name.log"
        failures=$((failures + 1))
    fi
}

for file in "$build/final.gds" "$views/olkhon_rat.lef" "$views/olkhon_rat.v" "$views/olkhon_rat.sdc" \
    "$views/olkhon_rat_ss_early.lib" "$views/olkhon_rat_ff_early.lib"; do
    if [ ! -s "$file" ]; then
        echo "FAIL views: no $file"
        exit 1
    fi
done

# Layout against the abstract
step gds "$PYTHON_EXE" scripts/views_gds.py --gds "$build/final.gds" --lef "$views/olkhon_rat.lef"

# Each corner
for corner in ss ff; do
    export VIEWS_CORNER=$corner VIEWS_DIR=$views VIEWS_OUT=$out
    step netlist_$corner env VIEWS_PHASE=readback sta -no_init -no_splash -threads 1 -exit scripts/views_netlist.tcl
    step netlist_${corner}_model env VIEWS_PHASE=model sta -no_init -no_splash -threads 1 -exit scripts/views_netlist.tcl
    route=$([ $corner = ss ] && echo 1 || echo 0)
    step abstract_$corner env VIEWS_ROUTE=$route openroad -no_init -no_splash -threads 1 -exit scripts/views_abstract.tcl
    step compare_$corner python3 scripts/views_compare.py --lib "$views/olkhon_rat_$corner.lib" \
        --early-lib "$views/olkhon_rat_${corner}_early.lib" \
        --model-conditions "$out/netlist_${corner}_model.tsv" --delivered "$out/netlist_${corner}_readback.tsv" \
        --table "$out/compare_$corner.tsv"
done

# Bad views: the model without dec_valid, the abstract without dsp_valid and
# the SS parasitics without the net of dec_valid
python3 tests/cases/views_port_removed.py "$views" "$out/cases" || exit 1
bad_case views_lib_port_removed "^FAIL lib_ports: .*dec_valid" \
    env VIEWS_CORNER=ss VIEWS_DIR="$views" VIEWS_OUT="$out/cases" VIEWS_LIB="$out/cases/olkhon_rat_ss.lib" \
    openroad -no_init -no_splash -threads 1 -exit scripts/views_abstract.tcl
bad_case views_lef_pin_removed "^FAIL lef_ports: .*dsp_valid" \
    env VIEWS_CORNER=ss VIEWS_DIR="$views" VIEWS_OUT="$out/cases" VIEWS_LEF="$out/cases/olkhon_rat.lef" \
    openroad -no_init -no_splash -threads 1 -exit scripts/views_abstract.tcl
bad_case views_gds_against_lef_pin_removed "^FAIL signal_pins: .*dsp_valid" \
    "$PYTHON_EXE" scripts/views_gds.py --gds "$build/final.gds" --lef "$out/cases/olkhon_rat.lef"

python3 tests/cases/views_spef_net_removed.py "$views" "$out/cases" || exit 1
bad_case views_spef_net_removed "^FAIL parasitics: .*dec_valid" \
    env VIEWS_CORNER=ss VIEWS_PHASE=readback VIEWS_DIR="$views" VIEWS_OUT="$out/cases" \
    VIEWS_SPEF="$out/cases/olkhon_rat_ss.spef" sta -no_init -no_splash -threads 1 -exit scripts/views_netlist.tcl

# The late model given as the early one must fail on the early
# clock-to-output
bad_case views_early_model_late_outputs "^FAIL \w+ clock to output, early: the model is" \
    python3 scripts/views_compare.py --lib "$views/olkhon_rat_ff.lib" --early-lib "$views/olkhon_rat_ff.lib" \
    --model-conditions "$out/netlist_ff_model.tsv" --delivered "$out/netlist_ff_readback.tsv" \
    --table "$out/cases/compare_ff_late_outputs.tsv"

echo "views_check: $failures failed"
exit $((failures > 0))

#!/usr/bin/env bash
# The project's test command: bench, coverage and mutants in signoff at both levels, the flow through placement
# and scan stitching with its own checks, signoff's early check at both levels, the floorplan, chain and shift
# checks, the four-state simulation and the ECO cone proof's case.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

log=build/ci
source scripts/record.sh

# Function checks of both levels run beside the flow, on their own cores. The ECO level's sources are the
# release's with eco/balance.patch applied.
signoff run signoff/olkhon_rat.toml --only lock,design,bench,coverage,mutants -j 5 \
    --out build/signoff/ci_function > "$log/signoff_function.log" 2>&1 &
function_job=$!
make build/eco_balance/design.json > "$log/eco_sources.log" 2>&1
record eco_sources $?
signoff run signoff/olkhon_rat_balance.toml --only lock,design,bench,coverage,mutants -j 5 \
    --out build/signoff/ci_balance_function > "$log/signoff_balance_function.log" 2>&1 &
balance_function_job=$!

# Four-state simulation, and the same run without a reset, which must fail
make xcheck > "$log/xcheck.log" 2>&1
record xcheck $?
make xcheck-case > "$log/xcheck_case.log" 2>&1
record xcheck_case $?

# Flow through placement with its checks, then signoff's early check on the placed database
make place > "$log/place.log" 2>&1
record place $?
make check-flow > "$log/check_flow.log" 2>&1
record check_flow $?
make early > "$log/early.log" 2>&1
record early $?
make gds-case > "$log/gds_case.log" 2>&1
record gds_case $?

# Scan chains stitched on the placed design, held to the floorplan and scan
# targets, and shifted through in simulation; each check also meets a bad case
make scan-stitch > "$log/scan_stitch.log" 2>&1
record scan_stitch $?
make check-floorplan > "$log/check_floorplan.log" 2>&1
record check_floorplan $?
make check-floorplan-cases > "$log/check_floorplan_cases.log" 2>&1
record check_floorplan_cases $?
make check-floorplan-chain-case > "$log/check_floorplan_chain_case.log" 2>&1
record check_floorplan_chain_case $?
make scan-sim > "$log/scan_sim.log" 2>&1
record scan_sim $?
make scan-sim-case > "$log/scan_sim_case.log" 2>&1
record scan_sim_case $?

# The ECO level: synthesis of the patched sources, signoff's early check on that netlist, and the four-state
# simulation of the patched RTL
make early-balance > "$log/early_balance.log" 2>&1
record early_balance $?
make xcheck-balance > "$log/xcheck_balance.log" 2>&1
record xcheck_balance $?
make eco-balance-cones-case > "$log/eco_balance_cones_case.log" 2>&1
record eco_balance_cones_case $?

wait $function_job
record signoff_function $?
tail -n 12 "$log/signoff_function.log"
wait $balance_function_job
record signoff_balance_function $?
tail -n 12 "$log/signoff_balance_function.log"

summary

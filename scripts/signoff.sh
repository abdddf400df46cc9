#!/usr/bin/env bash
# Full sign-off of both levels: release 1.1 from a clean checkout to GDS and its views, then the rebalancing ECO
# on its final database, every signoff check of each level, and the project's own scripts for the targets that
# signoff does not measure. Its failures are the next work.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

log=build/signoff_logs
source scripts/record.sh

# Release 1.1: flow to GDS, its views and the bump sources of the grid as built
make final gds views-release-1.1 power-sources > "$log/flow.log" 2>&1
record flow $?

# Every signoff check, with its figures recorded in runs/signoff.csv; SIGNOFF OPEN (all misses pending) exits 0
signoff run signoff/olkhon_rat.toml -j 8 --record > "$log/signoff.log" 2>&1
record signoff $?
tail -n 3 "$log/signoff.log"

# Own scripts: the routed design against the floorplan and scan targets, the shift simulation, clock, area,
# threshold and sensor figures with the IR drop at the sensor's pins, and the four-state simulation
make check-final > "$log/check_final.log" 2>&1
record check_final $?
make scan-sim > "$log/scan_sim.log" 2>&1
record scan_sim $?
make metrics > "$log/metrics.log" 2>&1
record metrics $?
make xcheck > "$log/xcheck.log" 2>&1
record xcheck $?

# Release 1.2: the ECO on the released database, its GDS, the hand-off views and the layout picture
make eco-balance views final-report-balance > "$log/eco_flow.log" 2>&1
record eco_flow $?

make frozen-except-balance > "$log/frozen_except_balance.log" 2>&1
record frozen_except_balance $?
signoff run signoff/olkhon_rat_balance.toml -j 8 --record > "$log/signoff_balance.log" 2>&1
record signoff_balance $?
tail -n 3 "$log/signoff_balance.log"

# The same own scripts on the ECO's database, with the four-state check on the patched RTL and on the routed
# netlist
make check-final-balance > "$log/check_final_balance.log" 2>&1
record check_final_balance $?
make scan-sim-balance > "$log/scan_sim_balance.log" 2>&1
record scan_sim_balance $?
make metrics-balance > "$log/metrics_balance.log" 2>&1
record metrics_balance $?
make xcheck-balance > "$log/xcheck_balance.log" 2>&1
record xcheck_balance $?
make xcheck-netlist-balance > "$log/xcheck_netlist_balance.log" 2>&1
record xcheck_netlist_balance $?
make xcheck-netlist-balance-case > "$log/xcheck_netlist_balance_case.log" 2>&1
record xcheck_netlist_balance_case $?

summary

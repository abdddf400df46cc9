# Olkhon-RAT

Olkhon-RAT is the register rename and checkpoint engine of one core of a 64-core SMT server die. Each cycle it
takes a group of up to four uops of one of two threads, maps their registers to physical tags from a shared free
list of 256, and hands the renamed group to dispatch. Branch groups take a snapshot of their thread's map in
SRAM, and a flush restores it within six cycles while the other thread keeps renaming. It is one flat ASAP7 block
at 850 MHz with 16 snapshot SRAMs, 4 history log SRAMs and a thermal sensor black box, read over an APB slave on
its own clock.

![Routed layout: signal wiring on M2 to M7, snapshot banks in two columns a side, log SRAMs to the south, sensor at the map tables' centroid](doc/images/layout_routed.png)

The picture is the routed and filled layout of release 1.1 (run closure_second, whose layout run release_clean
rebuilt from an empty build folder figure for figure; signal layers M2 to M7, SRAM and sensor outlines in red),
drawn from the GDS by `make final-report` (flow/final_report.tcl and flow/layout_routed.py).

## Releases

A release is marked by its commit and a row in runs/releases.csv.

| Release | Commit | Function | State |
|---|---|---|---|
| 1.0 | 5f6d264 | rename, checkpoints, quotas set over APB | SIGNOFF OPEN with two items pending (run closure_full) |
| 1.1 | 70aad7b | the same | signed off: SIGNOFF PASS with 28 checks (runs closure_second and release_clean), 29 with the lock of both levels (run release_rebuild) |
| 1.2 | not built | dynamic quota rebalancing added as a functional ECO | not signed off: no final database; the changed nets now route among the release's kept wires to 0 markers (runs eco_balance_l and eco_balance_m), but the new logic reads -562.2 ps of setup once extracted |

Release 1.1 is the hand-off. Release 1.2 is work in progress, and the next section says where it stands.

## Release 1.2: quota rebalancing (not signed off)

Release 1.2 adds dynamic quota rebalancing, specified in "Quota rebalancing (release 1.2)", with the interface
changes listed in the interface specification, section "Changes in release 1.2". A thread that its quota holds back borrows the headroom that
the other thread leaves unused, up to the other thread's occupancy, groups in flight and a reserve of 8 tags, and
gives it back as soon as the other thread needs it. A pair check keeps both threads within QUOTA0 + QUOTA1, so four
tags always stay outside the quotas. The change is an ECO in the form the specification gives for a late change:
the release 1.1 RTL, bench and flow scripts are unchanged and `make` still rebuilds release 1.1 exactly, the RTL,
model and bench changes are eco/balance.patch, which make applies to a copy under build/eco_balance/src, and the
ECO level has its own sign-off configuration, signoff/olkhon_rat_balance.toml, with the same locked limits, a
`[frozen]` table and its own targets.

What passes on the ECO level, from `signoff run signoff/olkhon_rat_balance.toml --only
lock,design,bench,coverage,mutants` on the reshaped patch at commit 9baa159, as CI runs it:

| Check | Result |
|---|---|
| Bench, twelve runs with the rebalancing on | pass; 4.00 uops per cycle sustained with the lend at 0 and at its largest; flush latency 6 (limit 6) in both |
| Borrower's rate, thread 0 quota-limited with thread 1 idle | 2.42 uops per cycle with the rebalancing on, 1.25 with it off |
| Review rows B12 to B20 (design review, "Review of the rebalancing ECO") | each has its bench case, and the restore rule's case fails on the RTL without it |
| The lend's cap at 511 - Q of the borrower (review row B51) | `balance` reads E = (511, 20) with the pair (20, 511), and fails on the RTL without the cap |
| Line and branch coverage | pass (at least 90%) |
| Mutants | pass; one survivor, a stray log SRAM read that no port shows, caught by the project's SRAM probe in `make bench` |
| `signoff run --early` on the ECO level's synthesized netlist, four-state check of the patched RTL | pass |
| Admission timing with the pair check, in the ECO's placement | ready and quota stall flops +28 ps or more at SS by placement estimates (run eco_balance_k) |

What does not yet: release 1.2 has no final database. The ECO is two make stages. The placement stage copies the
changed cones into the released database, sweeps, stitches the new flops, spreads the new cells by global
placement with every release cell locked and with the 19 squares of most release pins (the map read region)
closed to them, and repairs before and after legalization. The routing stage routes only the nets whose pins
changed, with every other release net keeping its wires, and the release's own two ECO rounds, final stage and
GDS stage then run unchanged in the ECO's build folder. The patch is now shaped so that the release's
admission logic is reused as it stands: the cone step now copies 1,526 gates, against 2,110 before. With the
squares of most release pins closed to the new cells, runs eco_balance_l (commit 9339b83) and eco_balance_m
(commit dc43788) routed their 2,875 and 2,572 changed nets to 0 router markers in 10 passes each, the first ECO
runs among the kept wires to converge, and the release's own timing came through (the map read path that a full
reroute had taken to -293.8 ps reads +25.9 ps in run m, and the input hold path of `bru_flush_snap_id[1]`
+13.8 ps). The new logic does not: extracted in a scratch session, run m's E logic into the quota copy flops
reads -562.2 ps of setup at SS, since the spread runs it across the die and loads release nets with long wires,
and the new counter flops miss hold by up to 152 ps, since they take the quota copy flops' outputs under an
earlier clock (a scratch probe with those flops beside their gate's flops brought the worst hold to -39.9 ps, but
not setup). The release's first ECO round repairs only part of it (to -651.6 ps on run l, where its router
then stalled at 3,967 markers, and to -454.2 ps on run m, where it stalled at 16,789). The final stage and signoff have therefore not run,
and the ECO level's layout, timing, power, DRC, LVS and `[frozen]` checks, its views and its own scripts stand
in signoff/pending with that cause. The ECO's own targets (at most 1,000 cells added, no release cell moved, at
most 1,500 nets routed again) are missed in every run: the best are 1,743 cells added, 5 release cells moved and
2,074 nets routed again (one probe with the cells at their pins' centres, which did not route), and run
eco_balance_m adds 2,142, moves 22 and routes 2,572 (run record "Rebalancing ECO on the released database").

## Release 1.1

The block is signed off. `make signoff` at commit 70aad7b from an empty build folder with `FLOW_THREADS=12` (run
release_clean, 2 hours) gave every figure of the table below, equal to run closure_second's, with the project's
own scripts passing. Its lock check failed only because the ECO level's locked limits were added after that
commit; at commit 2a71641, on the same build, signoff gave SIGNOFF PASS with 28 checks passing. On a new machine,
run release_rebuild rebuilt the release flow from an empty build folder at commit 9ac6ce8 with 12 threads, and
`signoff run signoff/olkhon_rat.toml` gave SIGNOFF PASS with 29 checks and the same figures, with check-final,
scan-sim, metrics, xcheck and views-check-release-1.1 passing. That run took signoff and the own scripts one by
one, not as one `make signoff`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS, 0.63 V 100 C, 5% OCV, 35 ps uncertainty, extracted | slack at least 0 at 1176 ps | +40.1 ps; TT +183.0 ps, FF +239.1 ps | signoff slack |
| Hold at SS, TT and FF, 10 ps uncertainty | slack at least 0 | +11.4 ps at SS, +8.5 ps at TT, +0.014 ps at FF | signoff slack |
| Port skew at the port registers | 5% of the period | 52.7 ps at SS (limit 58.8) | signoff clocks |
| Clock slew at TT | 60 ps | 47.7 ps, 0 of 5,535 pins over | signoff clocks |
| Pin slew and capacitance | Liberty limits | 0 pins over at SS, TT and FF | signoff electrical |
| Sustained throughput | 4 uops per cycle | 4.00 | signoff bench `workload` |
| Flush latency without contention | at most 6 cycles | 6, the worst case, with the quota full before the flush | signoff bench `flush_latency` |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 (the survivor is caught by the project's own SRAM probe in tb/run.sh) | signoff mutants |
| Cells | at most 80,000 | 40,132 synthesized, 46,123 placed and routed | signoff size and placement |
| SLVT share | at most 25% | 0.6% (286 of 46,123 cells) | `make metrics` |
| Die area | at most 21,042 um2, 3:2, 48% starting utilization | 21,041.9 um2 (177.12 x 118.80 um) | signoff goals |
| Sensor to map tables' centroid | at most 20 um | 5.2 um | `make metrics` |
| Static IR drop per rail | 2.5% | VDD 1.75%, VSS 2.09% | signoff ir |
| IR drop at the sensor's supply pins | 2.5% | VDD 0.69%, VSS 0.46% | `make metrics` on the sign-off ir output |
| Routing | no marker | 0 violations, no short, no open | signoff routing |
| DRC, LVS | no class of error beyond a stock block's | 0 judged DRC markers; LVS clean | signoff drc and lvs |
| Equivalence, gate-level bench, crossings, structure, power grid, placement, macros, constraints | as signoff | pass | signoff |

Every figure is from runs closure_second and release_clean, which agree. Every SRAM figure rests on the kit's typical-only abstract with a 10%
derate, so it is an estimate. The IR figures carry the kit's SRAM Liberty power with the specification's macro power
added on top (122.7 of the 131.5 mW). FF hold meets its limit with no room: +0.014 ps on the east input
`bru_flush_snap_id[1]`.

Closed since release 1.0 (run closure_full, SIGNOFF OPEN with two items pending): the two end-of-line
markers at a log SRAM's pins, and the clock slew of 93.5 ps at TT on two registers that the tree builder had hung on
trunk nets. Each corner's Liberty model carries every output's late clock-to-output as the block times it at every
load, and the early model beside it the early one (runs/views_readback.rst, run views_early).

Every flow stage runs with 8 threads unless `FLOW_THREADS` says otherwise. Runs repeat exactly only at the same
count, and closure_full used 12.

## Tools

The project needs `signoff` (the sign-off command installed on the machine), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog and KLayout, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing else is
installed from a registry.

## Test command

    make ci

This runs, and counts, the checks that CI runs on every landing:

- `signoff run signoff/olkhon_rat.toml --only lock,design,bench,coverage,mutants`, and the same for the ECO level
  (signoff/olkhon_rat_balance.toml) on the sources that eco/balance.patch makes;
- the flow through placement (`make place`), then `make check-flow`, which fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply pin;
- `signoff run --early` on the placed database (`make early`);
- `make gds-case`, the GDS stream stage on a cell whose layout is not streamed, which must fail;
- scan stitching (`make scan-stitch`), then `make check-floorplan`, which holds the stitched design to the
  floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, sensor distance, routing
  layers, SLVT share and the eight chains), with its bad cases in tests/cases (sensor moved, clocks mixed in a
  chain, a cut chain, a chain ending on a synchronizer), which must fail;
- `make scan-sim`, a shift simulation of the stitched netlist through every chain, and the same on a cut chain,
  which must fail;
- `make xcheck`, a four-state Icarus run in which no control output may be unknown after reset, and the same run
  without a reset, which must fail;
- for the ECO level, synthesis of the patched sources, `signoff run --early` on that netlist (`make early-balance`),
  the four-state run on the patched RTL (`make xcheck-balance`), and the ECO's cone proof on two pairs that
  differ, one feeding the other's cone, which must prove neither (`make eco-balance-cones-case`).

It took 17 minutes 25 seconds on a clean clone at commit c321e1f with an empty HOME and nothing else running (18
passed, 0 failed), 14 minutes 41 seconds at commit 5872315 beside a 12-thread ECO round, and 20 minutes 22 seconds
at commit d279dbc beside a 12-thread routing run, which is over the 20 minutes it is held to. `make bench`
runs the twelve bench runs alone in about a minute; it also compiles in tb/olkhon_rat_sram_probe.sv, which checks the
SRAM enables from inside the design and which sign-off's bench, held to the ports, leaves out.

## Full sign-off

    make signoff

This rebuilds release 1.1 from a clean checkout to GDS with its views (`make final gds views-release-1.1
power-sources`), runs `signoff run signoff/olkhon_rat.toml --record` in full, and then the project's own scripts for
what the command does not measure: `make check-final` (the floorplan and scan check on the routed database), `make
scan-sim`, `make metrics` (insertion delay and skew of each clock at SS and FF, utilization, SLVT share, sensor
distance, and the IR drop at the sensor's supply pins from the sign-off ir output) and `make xcheck`. It then runs
the ECO on that database (`make eco-balance views final-report-balance`), signoff on the ECO level, and the same
scripts on the ECO's database, with the four-state run on the patched RTL and on the routed netlist
(`make xcheck-netlist-balance`, scripts/xcheck_netlist.sh, and its case without a reset, which must fail). The
release part took 2 hours with 12 threads (run release_clean). The ECO part has not yet run to its end, as the
section on release 1.2 says. The block is flat, so signoff's timing is its flat timing and no hierarchy script is
needed.

## Hand-off views

`make views-release-1.1` writes the LEF abstract, the netlist, Liberty and SPEF at SS and FF (one corner per
session) and the SDC of each mode from release 1.1's final database, and `make gds` the GDS. `make views` and
`make views-check` do the same for the ECO's final database, which release 1.2 will hand off, and fail until it
exists. The models' output tables are timed again at each load with the block's parasitics, on late paths for
each corner's model and on early paths for the early model beside it (`olkhon_rat_ss_early.lib`,
`olkhon_rat_ff_early.lib`). A top level times setup against a corner's model and hold against its early model,
which it loads as the minimum library. `make views-check-release-1.1` reads each view back in the tool that uses it:
LEF and both models in OpenROAD with the block placed in a small wrapper, the netlist and SPEF in OpenSTA, the GDS
in KLayout against the LEF, and the models' port timing against the block's own, late and early, within 1 ps. It
also runs bad views, which must fail, among them the corner's model given as the early model. Release 1.1's layout
is that of commit 70aad7b, and its early models come from the current flow on the same final database (run
views_early: every figure within 0.2 ps of the block, `views_check: 0 failed`). What the views rest on and how the
block is to be placed and fed are in the integration notes (doc/integration.rst), and the sensor's placement and
the IR drop at its pins in doc/sensor.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `olkhon_rat` is the top |
| sim/ | behavioural models of the two SRAMs (LEF pin names) and of the clock gate cell |
| views/ | the thermal sensor's LEF, Liberty at SS, TT and FF, and its model |
| model/ | the transaction-level reference model used by the bench's scoreboard |
| tb/ | the top-level bench, the four-state check and the scan shift bench |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one script per stage from synthesis to GDS, the hand-off views, checks and reports |
| eco/ | balance.patch, the RTL, model and bench changes of release 1.2 |
| signoff/ | the sign-off configurations of both levels, the locked limits, the generated bump sources and the pending list |
| doc/ | plan (the specification with floorplan and clocking), interface specification, the rebalancing specification, design review, integration and sensor notes |
| runs/ | the run table and a record of each run that decided something |

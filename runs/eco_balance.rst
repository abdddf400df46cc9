Rebalancing ECO on the released database
========================================

The ECO stage (``make eco-balance``, flow/eco_balance_cones.py and flow/eco_balance.tcl) takes the release 1.1
final database that make rebuilt, copies in the patched logic and routes the changed nets. Three runs got as far
as detailed routing, and none produced a routed database. Release 1.2 is therefore not built yet, and release
1.1 stays the signed-off hand-off. This record gives what each run did, what stopped it, and what we would change.

The patch and its cones
-----------------------

The patched RTL synthesizes to 40,822 cells against the release's 40,153, so the change itself is some 670 cells
and 95 flops. The cone step compares every endpoint of the two netlists (register D pins, clock-gate enables,
SRAM inputs and output ports): a structural signature first, then 1,024 random patterns, then a Yosys proof for
cones that differ in structure only::

    registers: release 5535, patched 5630, new 95, removed 0
    endpoints compared 9134: 5551 differ in structure, 13 of them in simulation of 1024 patterns,
        5538 went to a proof and 2 of those differ
    endpoints changed 15, new clock gates 0
    cone nets found in the release: 1108 (448 of 480 by proof)
    cone gates copied 2110 of 4373, nets at the cone's edge 1126, 544 of them release nets

The changed endpoints are the APB read data and error flops, ``ready_state[1:0]`` and ``rob_quota_stall[1:0]``.
Copying whole cones down to registers would bring in 4,373 gates, because ABC maps the admission logic of
``ready_state`` afresh around the new pair check. Stopping each cone at a release net that computes the same
function halves that, but 2,110 gates remain, against the few hundred the plan expected. Their wires all run into
the middle of the die, where the map read muxes and the admission logic already fill the routing.

The three runs
--------------

Run eco_balance_a placed the new cells at the centre of their connected pins and legalized them with every
release cell locked. ``global_route -end_incremental`` on the 3,432 changed nets then stopped with signal 11
in ``updateDirtyRoutes`` after 20 minutes.

Run eco_balance_b routed the whole design globally instead, with the release's layer adjustments. Global routing
left 3,693 overflowed gcells in a band from x = 83 to 109 um and y = 68 to 77 um, just north of the sensor, and
nearly every overflowed gcell held new nets. Detailed routing went from 59,873 to 33,655 to 30,902 violations in
its first three passes, some 35 minutes a pass on 6 threads, and we stopped it.

Run eco_balance_c spread the new cells first, by incremental global placement at the release's density of 0.60
with every release cell locked (GPL overflow 0.91 to 0.10). The cells moved off the band, but longer wires meant
more repair, and the band still overflowed.

=====================================  ===================  ===================
Figure                                 eco_balance_b        eco_balance_c
=====================================  ===================  ===================
Cells added                            2,351                3,143
Cells removed (swept)                  477                  477
Release cells resized                  129                  211
Release cells moved                    34                   52
Nets to route again                    3,432                4,302
Setup at SS after repair, estimates    +10.2 ps             -38.6 ps (8 endpoints)
Hold after repair, estimates           +3.9 ps (53 buffers) -7.0 ps (389 buffers)
Global-route overflow                  3,693 gcells         2,086 gcells
Detailed-route violations              30,902 after pass 3  see below
=====================================  ===================  ===================

Both runs were on a release build made from an empty folder: eco_balance_b on the copy of closure_second's
build, eco_balance_c on release_clean's, which are equal figure for figure. eco_balance_b ran with 6 threads and
eco_balance_c with 12.

Cause and next step
-------------------

The cause is the size of the copied logic, not the placement. Every one of the three runs adds over 2,000
cells whose nets end in the most crowded part of the die, so the ECO needs as much new routing there as a new
placement would. The plan's own targets (cells added at most 1,000, no release cell moved, at most 1,500 nets
routed again) are missed by all three. The way forward we see is to shape the patch so that the released
admission logic is reused as it stands: the effective pair held in registers under the release's names for the
quota copy, so that the own compare keeps its release gates and only the pair check and the final gate of each
ready flop are new. That needs the ECO to move a changed register to another clock, which the stage cannot yet
do. A full reroute of the released design with the new cells, at the 30 minutes that the release's own detailed
routing takes, is the other route, but it is no longer an ECO in the sense of the specification.

Not checked: no ECO run produced a final database, so signoff's layout, timing, power, DRC and LVS checks, the
[frozen] check, the scan shift simulation and the four-state check on the ECO netlist were not run at the ECO
level. The function checks of the level (lock, design, bench, coverage, mutants) and its early check on the
synthesized netlist pass in CI.

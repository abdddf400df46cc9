Admission timing of the rebalancing RTL at placement
====================================================

Before the ECO we wanted to know whether the admission path still closes with the pair check beside the
thread's own compare. We ran the patched RTL through the frozen flow to detailed placement in a build folder
of its own (synthesis, scan, floorplan, grid, global placement with repair at the placement margin of 30 ps,
detailed placement), and read the placed SS timing with placement parasitics. The RTL of this run predates the
restore rule of the borrower's flush, which adds logic only in front of the unit's own flops, not on the
admission path.

The worst endpoint of the whole block was +33.8 ps. The admission endpoints (the ready flops, ``ready_state``)
and the stall flops lost 12 and 38 ps against release 1.1's placed database read the same way, and stay above
the margin:

=============================  ==========================  ==========================
Endpoints                      release 1.1 placed          patched RTL placed
=============================  ==========================  ==========================
``ready_state`` (2)            +53.0 ps                    +40.9 ps
``rob_quota_stall`` (2)        +120.9 ps                   +83.1 ps
``effective`` (20)             not present                 +68.8 ps
``u_quota_balance.*`` (11)     not present                 +100.2 ps
free-list banks (288)          +69.8 ps                    +97.5 ps
Whole block                    not read                    +33.8 ps
Cells after placement          not read                    42,471
=============================  ==========================  ==========================

The pair check therefore needs no rearrangement: its late term, the R2 destination count, passes only the
final comparator, as in the thread's own compare. Global-route overflow in the placement report was 0.

This judges the patched netlist placed from scratch. The ECO places only new cells among locked ones, so its
own routed figures are the ones that count (runs/eco_balance.rst).

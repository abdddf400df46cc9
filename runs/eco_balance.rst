Rebalancing ECO on the released database
========================================

The ECO stage (``make eco-balance``, flow/eco_balance_cones.py and flow/eco_balance.tcl) takes the release 1.1
final database that make rebuilt, copies in the patched logic and routes the changed nets. Twelve runs got as
far as detailed routing, and two produced a routed database: run eco_balance_g with every net routed again, and
run eco_balance_l with only the changed nets routed among the release's kept wires. None produced a final one.
Release 1.2 is therefore not built yet, and release 1.1 stays the signed-off hand-off. This record gives what
each run did, what stopped it, and what we would change.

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

The first three runs
--------------------

Run eco_balance_a placed the new cells at the centre of their connected pins and legalized them with every
release cell locked. ``global_route -end_incremental`` on the 3,432 changed nets then stopped with signal 11
in ``updateDirtyRoutes`` after 20 minutes.

Run eco_balance_b routed the whole design globally instead, with the release's layer adjustments. Global routing
left 3,693 overflowed gcells in a band from x = 83 to 109 um and y = 68 to 77 um, just north of the sensor, and
nearly every overflowed gcell held new nets. Detailed routing went from 59,873 to 33,655 to 30,902 violations in
its first three passes, some 35 minutes a pass on 6 threads, and we stopped it.

Run eco_balance_c spread the new cells first, by incremental global placement at the release's density of 0.60
with every release cell locked (GPL overflow 0.91 to 0.10). The cells moved off the band, but longer wires meant
more repair, and the band still overflowed. Detailed routing went from about 43,900 violations to 17,600, 16,000,
8,900, 6,200, 4,700 and 3,800 in its first seven passes, and the run ended there when the machine was replaced.

Both runs were on a release build made from an empty folder: eco_balance_b on the copy of closure_second's
build, eco_balance_c on release_clean's, which are equal figure for figure. eco_balance_b ran with 6 threads and
eco_balance_c with 12.

Register names for the effective pair (trial)
---------------------------------------------

The first three runs suggested shaping the patch so that admission reads the effective pair from the release's
own ``quota_copy`` flops, behind their own clock gate, with the base pair moved to new flops. The release's
compare would then see the same registers and could be reused as it stands. We tried this on a scratch copy of
the patched sources, outside the project. The bench passed all twelve runs with the same figures, but the cone
step still copied 1,921 gates against 2,110. The ready flops' cones alone take 844 of them, because ABC maps
the admission logic afresh around the pair check whatever feeds the compare, and the synthesis script clears
``keep`` on combinational wires. The patch was therefore left as it is.

The design routed again
-----------------------

Runs b and c kept the wires of every release net and gave new guides to the whole design, so the new nets'
guides ran through routing that the release's wires already filled. The fourth and fifth runs therefore route
nearly every signal net again, on guides of the whole design, as the release's own stage routed them. The clock
network, the nets of ports and macros, every net from an input port to its first register and every net on an FF
hold path within 20 ps (five paths an endpoint) keep their wires. A reader who had no part in the change reviewed
it first, and its rows are in the design review, section "Review of the ECO stage's routing".

Run eco_balance_d ran two placements side by side on 6 threads each, on the release that run release_rebuild
built from an empty folder on the new machine. With the new cells spread (eco_balance_d_spread), repair left setup at -38.6 ps at SS after 1,168
buffers and hold needed 389 buffers, and global routing overflowed 609 gcells. With the cells at the centre of
their pins (eco_balance_d), setup was +10.2 ps after 262 buffers, hold took 53, and 524 gcells overflowed. With
M4 to M7 at half the release's hold-back, eco_balance_d left 7 gcells over by one track each, in a column at
x = 104 um east of the sensor, and the stage stopped there by its rule.

Run eco_balance_e (12 threads) is eco_balance_d with the lowered adjustments from the start and a few single-track
overflows let through. Global routing left the same 7 gcells. Detailed routing then ran as follows::

    eco_balance: 2351 cells added, 477 removed, 129 resized, 34 moved, 3500 nets to route again
    eco_balance: 15962 nets keep their wires, 29582 more routed again
    eco_balance: 7 overflowed gcells after global routing at M2 0.4 M3 0.3 M4 0.1 M5 0.1 M6 0.1 M7 0.1
    Number of violations = 68553, 21770, 16773, 10332, 8757, 7937, 7209, 6826

The release's own detailed routing went 38,252, 15,605, 15,928, 1,567, 385 in its first five passes, so the
fifth run fell behind from the fourth pass on. From there it lost only 5 to 15% a pass, at 8 to 9 minutes a pass,
so twenty passes would have left thousands of markers. We stopped it after the eighth, 70 minutes into detailed
routing. The router writes its marker list only at its end, so we have no map of where the markers were.

The release column is release 1.1's final database as signoff reads it (run release_rebuild). The ECO columns
are the stage's own figures before detailed routing, with placement estimates, since no run got further. Slew,
IR drop and signoff's markers were never read on an ECO database.

=====================================  ==================  ===================  ===================  ===================
Figure                                 release 1.1         eco_balance_b        eco_balance_c        eco_balance_e
=====================================  ==================  ===================  ===================  ===================
Cells added                            (46,123 placed)     2,351                3,143                2,351
Cells removed (swept)                                      477                  477                  477
Release cells resized                                      129                  211                  129
Release cells moved                                        34                   52                   34
Nets to route again                                        3,432                4,302                33,082
Setup at SS                            +40.1 ps            +10.2 ps             -38.6 ps             +10.2 ps
Hold at FF                             +0.014 ps           +3.9 ps (53 buf.)    -7.0 ps (389 buf.)   +3.9 ps (53 buf.)
Global-route overflow                  0 gcells            3,693 gcells         2,086 gcells         7 gcells (1 track)
Router markers                         0                   30,902 after pass 3  3,800 after pass 7   6,826 after pass 8
=====================================  ==================  ===================  ===================  ===================

Everything but the clock network routed again
---------------------------------------------

This session took the plan's first next step: the wires of the kept input cones and hold paths go too, and hold
is repaired after routing by the release's own ECO rounds. Before changing the stage we probed run
eco_balance_e's placed database in a scratch folder (run eco_balance_probes, 4 threads a probe):

- Global routing of every signal net at the release's adjustments overflowed 331 gcells (395 with the clock
  network's wires kept), in a column at x = 100 to 110 um over and north of the thread 1 log SRAMs. Only 103 of
  the 331 held a new net. The release's own final database, routed globally the same way, overflowed none.
- Detailed routing of the 331-gcell case (8 threads) went 62,079, 34,933, 35,724 and 18,166 in four passes,
  against the release's 38,252, 15,605, 15,928 and 1,567. We stopped it.
- Padding the new cells by 2 sites a side moved them 2.2 um on average and overflowed more (419 gcells), and 4
  sites moved them 5.9 um. Neither helped.
- The placed database read -94.1 ps of setup at SS with placement estimates (``rob_quota_stall[0]``, 22 stages
  from ``flush_tid``), where the stage had reported +10.2 ps. That figure was taken before legalization, which
  moved the new cells off the centres of their pins. A second repair after legalization gave +10.1 ps, and +9.0 ps
  once legalized again, with 14 more cells.
- With M4 to M7 at half the release's hold-back and the clock network kept, global routing overflowed no gcell.

The stage became two make stages (placement, then routing), with the second repair after legalization and both
repairs at the placement margin of 30 ps. The routing stage keeps only the clock network's wires, routes at the
halved adjustments, and hands its database to the release's two ECO rounds and final stage, which run unchanged
in the ECO's build folder. A reader with no part in it reviewed the change first (design review, section
"Review of the split ECO stage").

Run eco_balance_f (12 threads) placed 2,389 new cells with setup at +30.2 ps and hold at +5.2 ps by placement
estimates, routed 3,734 changed nets and 43,630 more with 1,799 clock nets kept, and global routing overflowed no
gcell in 268 s. Detailed routing then went as follows::

    Number of violations = 60598, 23024, 17571, 11844

Its marker lists after the second and third passes put most markers in the new cells' region: 2,456 in the
10 um square at (100, 70) um, 1,661 at (110, 70), 1,578 at (90, 70) and 1,377 at (110, 80), mostly M2
end-of-line keep-outs (8,781 of 17,571) and shorts (3,358). There the new cells had filled every free site,
up to 82% of the square's area against the release's 45 to 55%. We stopped the run after the fourth pass.

The new cells spread
--------------------

Run c had spread the new cells by global placement, and its router fell further each pass than run e's, so the
seventh run spreads them again, now with the second repair behind it. In a scratch folder the same placement
came out at a target density of 0.70 and of 0.80, and the hot 10 um squares fell from 77 to 82% to 49 to 57%,
with a few points more in squares across the die. It costs setup and hold: -20.0 ps at SS and -6.9 ps at FF by
placement estimates after both repairs, with 3,234 cells added (845 more than run f), 217 release cells resized
and 56 moved. The release's ECO rounds repair on the extracted database after routing.

Run eco_balance_g (12 threads, commit eb0a5e5) routed 4,627 changed nets and 43,586 more with 1,795 clock nets
kept. Global routing took 850 s and left 3 gcells one track over at x = 104 um, at the sensor's east edge, where
run e had left its 7. The stage's first rule stopped on them, so we let up to 20 single-track gcells through, as
run e did, and ran it again.

With the cells spread, detailed routing kept pace with the release's own for three passes and then converged
more slowly, but steadily::

    eco_balance_route: 4627 changed nets, 1795 clock nets keep their wires, 43586 more nets routed again
    eco_balance_route: 3 overflowed gcells after global routing at M2 0.4 M3 0.3 M4 0.1 M5 0.1 M6 0.1 M7 0.1
    Number of violations = 56092, 15805, 11754, 4789, 3096, 1823, 1481, 1070, 815, 668, 448, 320, 246, 192, 153
    eco_balance_route: detailed_route 5613 s

After the second pass the markers were spread over the map tables' region, x = 60 to 100 um and y = 70 to
90 um, and only 636 of 15,805 named a new net. The 153 left at the end lie in four 10 um squares at
(80 to 100, 70 to 90) um, 81 of them on M2, and 8 name a new net. The stage's limit is 1,000, so the database
went on to the release's ECO rounds.

The routed database's timing, extracted in the first round's own session (we read its SPEF with the database in
a scratch session), is far from the release's: setup at SS -293.8 ps and hold at FF -82.9 ps. The worst path is
release logic, the map read from ``read_tid`` into ``u_rename.r2_table_tag[16]``, where the release gate
``_59659_`` (NAND2x1) now drives 40.4 fF with a 656 ps edge. Its cell did not move, so the router must have
taken its net a long way round through the crowded map tables' region. Nets of the spread new cells are long
too: ``eco_balance_188`` drives 32.9 fF with a 527 ps edge on the APB read path. The first round then reported::

    eco: 242 cells added, 0 removed, 25 resized or moved, 112 threshold swaps
    eco: 485 nets to route again
    repair_timing -setup: final WNS -110.574 ps, 34 endpoints, at effective[8] of the lend unit
    repair_timing -hold: 198 hold buffers, final worst +3.263 ps
    Number of violations = 11267, 3695, 14293, 6722, 5883, 5188, 4859, 4535, 4338, 4141, 3985, 3880

The first round's router holds the other nets' wires fixed in its first passes, and with 198 hold buffers and
485 nets to fit into the crowded map tables' region it lost only 3 to 8% a pass from its fifth. With 8 of its 20
passes left at the end of the session it would not have come near the release's, and its rule fails on any new
marker, so we stopped it. We have neither its extracted result nor the second round's, the final stage's or
signoff's.

Release wires kept
------------------

Run g's full reroute cost the release its own timing. Global routing had sent release nets round the crowded map
tables' region: the net of ``_59659_`` that ended 294 ps short had 23 guides of 72.4 um in the release and 137
guides of 268.5 um in run g, though neither of its cells moved. This session's runs therefore route only the nets
whose pins changed, as the plan says, and keep every other release wire. A reader with no part in it reviewed the
change and the spread while its first run was routing (design review, section "Review of the kept-wire routing
stage and of the spread").

We probed run g's placed database first (run eco_balance_keep_probes, scratch, 7 and 12 threads). With the
release wires kept, global routing leaves those nets and their guides alone (``_26415_`` kept its 23 guides), so
its overflow is that of the changed nets alone among the kept wires: 1,956 gcells, against 3 for the full
reroute. Detailed routing still went down steadily, by a quarter a pass at about four minutes a pass::

    Number of violations = 49846, 17672, 15712, 8878, 6294, 4771

Incremental global placement from the same centres did not place at all, since it skips placed cells
(GPL-0156). Global placement of the whole design from the centres of the pins, with every release cell locked,
started the new cells where they should start, but at the usual stop of 0.10 it diverged (GPL-0305) after 2,530
iterations with its overflow stuck near 0.12, because the locked cells already fill bins beyond the target. At
0.15 it stopped after 380 iterations. That placement kept setup at +31.3 ps and hold at +5.2 ps by placement
estimates with 2,388 cells added, 176 release cells resized and 30 moved, and 3,621 changed nets, against run
g's -20.0 ps, -6.9 ps, 3,234, 217, 56 and 4,627. Among the kept wires it overflowed 952 gcells. Lower target
densities spread the cells little and overflowed more (1,091 at 0.62, 1,502 at 0.55).

=====================================  ===================  ==================  ==================  ==================
Placement                              run g (incremental)  from pins, 0.70     from pins, 0.62     from pins, 0.55
=====================================  ===================  ==================  ==================  ==================
Cells added                            3,234                2,388               2,364               2,377
Release cells resized, moved           217, 56              176, 30             145, 33             194, 44
Setup at SS, hold at FF (placement)    -20.0 ps, -6.9 ps    +31.3 ps, +5.2 ps   +30.2 ps, +5.2 ps   +29.8 ps, +5.2 ps
Hottest map square (release 43%)       49%                  74%                 70%                 67%
Overflow among the kept wires          1,956 gcells         952 gcells          1,091 gcells        1,502 gcells
=====================================  ===================  ==================  ==================  ==================

Run eco_balance_h (12 threads) was the first make run of the kept-wire stage on run g's placement. Its first
start would have lost the whole route to a report fault that the review found (B44), so we stopped it and
started it again. Global routing overflowed 1,943 gcells, and the router went 50,953, 17,714, 15,725 and 9,154
in four passes. We stopped it there to try the placement from the pins.

Run eco_balance_i (12 threads) placed from the pins at 0.70 and routed the 3,702 changed nets among the kept
wires. Global routing overflowed 977 gcells, and detailed routing went as follows::

    Number of violations = 32980, 12330, 11327, 8070, 7223, 6822

From the third pass on it lost only 6 to 10% a pass at seven to ten minutes a pass, with 5,476 of the 7,223
markers after the fifth pass in the three 10 um squares at x = 100 um, y = 70 to 100 um, where the new cells
stood at 62 to 74% of the area. Twenty passes would have left well over the stage's limit of 1,000, so we
stopped it and put the incremental spread back.

Run eco_balance_j (12 threads, commit 0d4b5df) is run h again, on run g's placement with the incremental spread
put back, and make took it from the placement stage on. Placement gave run g's figures exactly, and routing
repeated run h's first four passes marker for marker. It then went on as follows::

    eco_balance_route: 4627 changed nets, 45381 nets keep their wires
    eco_balance_route: 1943 overflowed gcells after global routing at M2 0.4 M3 0.3 M4 0.1 M5 0.1 M6 0.1 M7 0.1
    Number of violations = 50953, 17714, 15725, 9154, 6647, 4947, 3702, 3003, 2599, 2234, 1763, 1639, 1487,
                           1390, 1381

The passes took four to seven minutes each up to the eleventh and then grew to 15 and 23 minutes, with the
machine's load near 2, since the router's last workers sit on a few crowded squares and run almost alone. After
the fifteenth pass only 81 of the 1,381 markers named a new net. The rest lay between release nets that the
router had moved, 723 of them in the two 10 um squares at x = 80 um, y = 70 to 90 um, where the map read logic
sits, and 720 were on M2, mostly end-of-line keep-outs. With five passes left and the count falling by 1% a
pass, the stage would have stopped on its limit of 1,000 markers, so we stopped it at the session's end.

To read its timing we ran the same stage in a scratch folder with ``ECO_BALANCE_ROUTE_PASSES=12``, which
repeated run j's passes exactly up to 1,487 markers (the router counts from pass 0, so that is 13 passes). The
stage then stopped on its marker limit, as it must, and saved the database under its other name::

    Error: eco_balance_route.tcl, 171 eco_balance_route: 1487 router markers after 12 passes, more than 1000

This is the first run in which the limit acted. We extracted that database as the release's ECO rounds do and
read it with both corners loaded, as they read it (a database with 1,487 markers, so the figures are rough)::

    timing: setup SS -964.2 ps, hold FF -233.5 ps, slew violators 486
    ready_state[0]$_SDFF_PP0_/D               1446.1 2410.3 -964.2 (VIOLATED)
    u_rename.r2_table_tag[16]$_DFF_P_/D       1413.7 1475.6  -61.8 (VIOLATED)
    flush_snap_id[1]$_DFF_P_/D (hold, FF)      257.1  278.4   21.3 (MET)

Keeping the wires did what it was meant to for the release's own paths: the map read path that run g took to
-293.8 ps reads -61.8 ps, against +86.5 ps on the release's own database in the same session, and the input
hold path of ``bru_flush_snap_id[1]`` keeps +21.3 ps. The new logic is far worse. The worst paths run through the
admission logic of the ready flops and the APB read mux, where new gates drive long nets among the kept wires
(an ``INVx1`` into 54.3 fF with a 664 ps edge, ``eco_balance_166`` into 22.8 fF with 489 ps), and the hold misses
are on the APB counter copies, whose new nets are short. The placement estimates had read -20.0 ps and -6.9 ps.
The release's ECO rounds, which repaired run g from -293.8 to -110.6 ps, would have to recover a gap three
times as large.

=====================================  ==================  ===================  ===================  =====================
Figure                                 release 1.1         eco_balance_g        eco_balance_i        eco_balance_j
=====================================  ==================  ===================  ===================  =====================
Placement of the new cells                                 spread over the die  from their pins      spread over the die
Nets routed again                                          48,213 (all)         3,702 changed        4,627 changed
Cells added, release cells moved       (46,123 placed)     3,234, 56            2,388, 30            3,234, 56
Setup at SS, placement estimates       +40.1 ps (signoff)  -20.0 ps             +31.3 ps             -20.0 ps
Setup at SS, extracted                 +4.3 ps (ours)      -293.8 ps            not routed           -964.2 ps (13 passes)
Hold at FF, extracted                  +4.0 ps (ours)      -82.9 ps             not routed           -233.5 ps (13 passes)
Global-route overflow                  0                   3 gcells             977 gcells           1,943 gcells
Router markers                         0                   153 after 15 passes  6,822 after 6        1,381 after 15
=====================================  ==================  ===================  ===================  =====================

The release column's extracted figures are our own extraction of the release's database after its second
ECO round, read the same way, and the signoff figure is signoff's. Slew and IR were not read on any ECO database but
run j's copy (486 slew violators).

Cause and next step
-------------------

The cause is the size of the copied logic and where it has to go. Every run adds over 2,000 cells whose nets end
in the most crowded part of the die, around the map tables. Routed together with the release's nets (run g), the
design converged, but global routing sent release nets round the crowded region and their paths lost up to
294 ps. Routed among the release's kept wires (runs a to c, h and j), the changed nets find the routing taken,
and the router can make room only by moving release nets, a few crowded squares at a time, until a pass takes
over 20 minutes and gains 1%. Spreading the new cells over the whole die (run g's placement) lets the router get
further than packing them near their pins (run i), but it makes the new nets long, and once routed among the
kept wires they read up to 964 ps short of setup while the release's own paths stayed close to their release
figures. So keeping the wires settles the release's timing, and the placement of the new cells now decides the
rest.

The plan's own targets (cells added at most 1,000, no release cell moved, at most 1,500 nets routed again) are
missed by every run. What we would try next, in order. First, make the copied logic smaller in the patch itself:
the ready flops' cones take 844 of the 2,110 gates because synthesis maps their admission logic afresh around
the pair check, and a patch that keeps the pair check in a module of its own, outside the logic that the
release already has, would leave that logic to match the release's nets. Second, spread the new cells from
their pins with a target density between the two placements we ran, so that the hottest square stays near the
release's 55%. Third, give the route stage time for its last passes: routing only the changed nets leaves the
release's paths as they were, and the first twelve passes of run j took 68 minutes. A full new placement of the
patched RTL would route, as run eco_balance_trial's placement suggests, but it is not an ECO on the released
database.

The reshaped patch
------------------

We then took the first next step. The patch now puts E in the release's own quota copy flops, which the
release's admission compare already reads, and moves Q to new flops. The pair check and the new APB registers
join the release's next-state logic of the ready flops, the quota stall flops and the response registers through
instanced kit AND2 and OR2 cells, which ABC cannot merge into the release's logic. The release's next-state
function then stands whole on a net ahead of each cell, and the cone step finds it in the release. A lend is
capped at 511 - Q of its borrower so that E fits nine bits (design review, section "Review of the reshaped
patch").

The first synthesis of the reshaped patch still copied 2,270 gates. Its proof log showed why: equiv_simple left
38 of 618 candidate nets unproven when it had them all at once, among them both ready flops' next-state nets,
and 9 of those 38 proved at once on their own. The cone step now proves each leftover again alone. With that,
and after the E logic was rearranged for timing (both sums of the lender's need taken in one expression each, so
that no subtraction waits for the need), the cone step reads::

    registers: release 5535, patched 5624, new 89, removed 0
    endpoints changed 33, new clock gates 0
    cone nets found in the release: 1249 (460 of 485 by proof)
    cone gates copied 1526 of 4961, nets at the cone's edge 327, 118 of them release nets

against 2,110 gates and 1,126 edge nets before. The patched synthesis is now 1,477 cells above the release's
(41,630 against 40,153), so the copy is no longer much larger than the change itself.

The first placement of the reshaped patch tied the quota copy's clock gate on. The stage read -127.6 ps at
the quota copy flops, while a fresh timing session on the same database read them as unconstrained, since a gate
with a constant enable passes no clock in timing. The gate now opens on a condition taken from flops alone
(review row B56).

We then judged three placements of the same plan at global routing with the release wires kept (scratch
probes, 6 to 8 threads each), and picked the one that routes:

=====================================  =====================  =====================  =====================
Figure                                 spread over the die    at the pins' centres   nearest square with
                                       (the stage as          (legalized only)       room (pin limit 1,850,
                                       committed)                                    fill 62%)
=====================================  =====================  =====================  =====================
Cells added, of them repair            2,380, 765             1,743, 128             1,876, 261
Release cells resized, moved           53, 15                 42, 5                  75, 13
Nets to route again                    2,759                  2,074                  2,249
Setup at SS, hold at FF (estimates)    -15.5 ps, +0.8 ps      +13.4 ps, +5.2 ps      -1.2 ps, +5.2 ps
Global-route overflow, kept wires      607 gcells             2,557 gcells           1,227 gcells
Largest rise of a 10 um square's fill  +6.5 points (53.4%)    +35.4 points (81.2%)   +28.1 points (54.3%)
=====================================  =====================  =====================  =====================

Overflow among the kept wires follows the number of new cells in a square. Spread over the die, about 40 new
cells stand in each square and 607 gcells overflow, mostly in the map read squares at x = 70 to 100 um. Packed at
their pins, up to 280 stand in one square at x = 110 um and 2,557 overflow. Kept out of the squares with the most
release pins and filled to 62% (our own trial of a bin placement, not committed), the cells gather at about 100
a square south of the map tables and 1,227 overflow. The spread costs setup by estimates, since the E logic then
runs across the die (-927.6 ps before repair, against -170.5 ps at the pins' centres), but it is the only
placement of the three whose overflow is below that of run j's, so run eco_balance_k routes it.

Run eco_balance_k (make, 8 threads to placement and 12 for routing, commit 9baa159) routed the 2,840 changed nets
among the kept wires of 46,732 release nets::

    eco_balance_route: 610 overflowed gcells after global routing at M2 0.4 M3 0.3 M4 0.1 M5 0.1 M6 0.1 M7 0.1
    Number of violations = 31426, 10952, 10297, 4728, 3110, 2288, 1666, 1393, 1119, 956, 768, 715, 692, 635

The first ten passes took three to five minutes each, with three times fewer markers than run j at every pass.
From the eleventh pass on, the passes took ten minutes and more with the machine's load below 2, and the markers
sat where run j's did: 394 of the 768 after the tenth pass in the two squares at x = 80 um, y = 70 to 90 um, 343
on M2, and only 76 naming a new net. The new cells there were no denser than anywhere else (37 and 38 in those
two squares, about 40 a square over the die), but those squares already carry about 2,000 release pins each,
the most on the die, against 1,500 to 1,800 near the admission flops. Any new pin there makes the router move
release wires, and those wires have nowhere to go.

So while run k was routing we tried the spread with those squares closed to the new cells: a placement
blockage over each 10 um square of 1,850 release pins or more (19 squares, all in the map read region at x = 50
to 120 um, y = 70 to 100 um, but one at x = 110 um, y = 10 um) for the incremental placement only. Global routing
among the kept wires then overflowed 122 gcells, none of them in the map read squares, against 607. The cost is
setup by estimates, -76.0 ps against -15.5 ps, since more of the E logic runs round the closed squares. We
stopped run k after its fourteenth pass (635 markers, 15 minutes a pass) and put the closed squares into the
stage.

Run eco_balance_l (make, 8 threads to placement and 12 after it, commit 9339b83) is run k with the squares of
1,850 release pins or more closed while the new cells spread. Placement repeated the probe's figures exactly,
and routing was the first of any ECO run among the kept wires to converge::

    eco_balance: 2379 cells added, 59 removed, 70 resized, 14 moved, 2794 nets to route again
    eco_balance: setup -76.0 ps at SS, hold 4.6 ps at FF after placement
    eco_balance_route: 2875 changed nets, 46696 nets keep their wires
    eco_balance_route: 124 overflowed gcells after global routing ..., at most 1 tracks over
    Number of violations = 22944, 4678, 3948, 538, 110, 25, 15, 14, 14, 0

The ten passes took 16 minutes at 12 threads. (The stage's report says "router markers 0 after 20 passes",
since it gives the passes it allowed rather than those the router ran.) We extracted the routed database in a
scratch session and read it with both corners loaded, as the release's ECO rounds do::

    timing: setup SS -689.2 ps, hold FF -125.3 ps, slew violators 175
    quota[10]$_SDFF_PP1_/D                       1389.0 2078.2 -689.2 (VIOLATED)
    u_apb_regs.counter_copy[36]$_SDFF_PP0_/SI     389.8  264.5 -125.3 (VIOLATED, hold)
    u_apb_regs.counter_data[44]$_DFF_P_/SI        416.4  312.4 -104.0 (VIOLATED, hold)
    u_rename.r2_table_tag[16]$_DFF_P_/D          1412.6 1401.8   10.8 (MET)
    flush_snap_id[1]$_DFF_P_/D (hold, FF)         254.8  267.5   12.7 (MET)

The release's own paths came through: the map read path that run g had taken to -293.8 ps is met, and the input
hold path of ``bru_flush_snap_id[1]`` keeps the +12.7 ps that our extraction reads on the release's database.
Everything that fails is new logic, for three causes that the worst paths show.

* The E logic into the quota copy flops runs across the die. Its worst path starts at ``u_quota_balance.lend[0]``
  and passes 25 cells, among them an AND2x6 into 39.1 fF (198 ps) and an OR3 whose output slews at 221 ps, so
  wires cost some 600 ps that the placement estimate (-76.0 ps) did not show.
* The new flops take the clock leaf of their nearest release register on the same clock, wherever the spread put
  them. ``lend[0]`` is clocked at 390.8 ps against 281.3 ps at the quota copy flops, so the path loses 110 ps to
  skew before its first gate.
* The new counter flops joined the nearest scan chain hop, next to registers whose clock arrives earlier than their
  own gate's, and their scan inputs miss hold by up to 125 ps once the clock wires are extracted, against +4.6 ps
  by placement estimates.

We then let make run the release's first ECO round on it. Its repair moved setup only from -687.5 to -651.6 ps,
fixed hold with 372 buffers, and added 399 cells in all, and its router then went 18,062, 5,891, 5,220, 4,302,
4,108, 4,041, 3,997, 3,986, 3,976, 3,972, 3,967 and 3,967 markers in twelve passes, so we stopped it. The round
writes no marker list before its end, so we do not know where those markers were, but 372 hold buffers at the
counter flops, beside the closed squares, are the likely cause.

=====================================  ==================  ===================  ===================  ===================
Figure                                 release 1.1         eco_balance_j        eco_balance_k        eco_balance_l
=====================================  ==================  ===================  ===================  ===================
Patch                                                      first form           reshaped             reshaped
Placement of the new cells                                 spread over the die  spread over the die  spread, 19 squares
                                                                                                     closed
Cone gates copied                                          2,110                1,526                1,526
Cells added, release cells moved       (46,123 placed)     3,234, 56            2,380, 15            2,379, 14
Nets routed again                                          4,627                2,840                2,875
Setup at SS, placement estimates       +40.1 ps (signoff)  -20.0 ps             -15.5 ps             -76.0 ps
Setup at SS, extracted                 +4.3 ps (ours)      -964.2 ps (13 p.)    not read             -689.2 ps
Hold at FF, extracted                  +4.0 ps (ours)      -233.5 ps (13 p.)    not read             -125.3 ps
Slew violators, extracted              0 (signoff)         486                  not read             175
Global-route overflow                  0                   1,943 gcells         610 gcells           124 gcells
Router markers                         0                   1,381 after 15       635 after 14         0 after 10
=====================================  ==================  ===================  ===================  ===================

What we planned after run l, in order (run m below took the first two steps). Clock each new flop from a leaf
whose latency matches the registers it talks to, and splice each new counter flop into the chain next to a
register of its own clock gate. Place the E logic
in a compact group near the quota copy flops and the free list's counters, east of the closed squares, where
the release's pins are fewest, rather than spread over the die: our bin trials show that a fill limit alone
packs too many cells in a square, so the group needs both a fill limit and the closed squares. Then the
release's rounds have little to repair and little to route.

Run eco_balance_m (make, 8 threads to placement and 12 after it, commit dc43788) takes the fixes of the review
of run l (design review, section "Review of the cone proof and of the closed squares"): the cone proof gives each
output a cell of its own, new flops and the new cells whose pins centre on a closed square stay at the centres
of their pins while the rest spread, and a new flop joins its chain after a flop of its own clock leaf. The
proof now finds 1,247 release nets (458 of 485 by proof, two fewer than the batch had falsely proven) and the
plan is unchanged. 747 new cells stayed at their pins' centres, and routing converged as in run l::

    eco_balance: 2142 cells added, 59 removed, 56 resized, 22 moved, 2491 nets to route again
    eco_balance: setup -49.6 ps at SS, hold -1.9 ps at FF after placement
    eco_balance_route: 2572 changed nets, 46762 nets keep their wires
    eco_balance_route: 263 overflowed gcells after global routing ..., at most 2 tracks over
    Number of violations = 24519, 4929, 4122, 717, 142, 16, 9, 8, 8, 0

Extracted in a scratch session as before::

    timing: setup SS -562.2 ps, hold FF -152.3 ps, slew violators 299
    quota[8]$_SDFF_PP0_/D                         1373.3 1935.5 -562.2 (VIOLATED)
    u_apb_regs.counter_data[29]$_DFF_P_/D (hold)   515.0  362.8 -152.3 (VIOLATED)
    u_rename.r2_table_tag[16]$_DFF_P_/D           1413.6 1387.7   25.9 (MET)
    flush_snap_id[1]$_DFF_P_/D (hold, FF)          254.3  268.1   13.8 (MET)

The scan inputs of the new flops no longer appear among the hold misses, and setup improved by 127 ps, but the
two other causes stand. The worst path now starts at the release's allocation counter: a release XNOR2 that
computes part of the occupancy drives 61.5 fF with a 336 ps edge, since it now also feeds E logic that the spread
put far away, and a new NOR2 behind it takes 372 ps. The hold misses moved to the D inputs of the new counter
flops, which take the quota copy flops' outputs directly, with the quota copy's gated clock some 150 ps earlier
than the counter handshake's. Keeping the new flops at their pins' centres also made their clocks worse,
not better: run m has 299 slew violators against run l's 175, led by the clock pins of the new counter flops at
up to 927 ps (627 ps in run l). Their pins' centres lie toward the APB read logic in the west, 58 to 88 um from
the leaves of the counter handshake's gated clock that they take, so each leaf net now spans that distance. The
release's first ECO round on run m repaired setup from -523.6 to -454.2 ps and added 350 hold buffers. Its
router then stopped three times on pins without access points (DRT-1231, review row B49). Our first attempt to
stop it ended only its shell, so the round ran on beside the CI dry run: its fourth start went 25,975, 35,101,
20,924, 19,730, 18,006, 17,366, 17,056, 16,898 and 16,789 markers in nine passes, and we then stopped it by its
process id. The hold buffers and resized cells that the round put beside the kept wires are again what its
router could not place wires for.

So three things remain for the next run, and each has a cause we can name. The E logic and the new counter
flops need a place of their own next to the quota copy flops and the counter handshake's flops, east of the
closed squares, rather than spread over the die or pulled toward the APB read logic: a new flop on an existing
clock gate should stand beside that gate's release flops. The new counter flops' D paths from the quota copy
flops need their hold fixed in the placement stage, where the router still has room, and not by the release's
round after routing.

A first probe of the first of these (run eco_balance_m_probe, scratch, 8 threads, not committed) stood each of
the 37 new flops on an existing clock gate beside that gate's nearest release flop before the spread. The new
counter flops then took leaves 13.5 um away instead of 58 to 88 um, global routing among the kept wires
overflowed 240 gcells against run m's 263, and the placement estimates read setup -117.7 ps and hold 0.0 ps
against -49.6 and -1.9 ps, since those flops now sit farther from the E logic. We routed it with the committed
route stage in the same scratch folder (12 threads): 253 gcells over, and 24,692, 4,734, 3,975, 669, 88, 39, 35,
35 and 0 markers in nine passes. Extracted as before::

    timing: setup SS -698.2 ps, hold FF -39.9 ps, slew violators 213
    quota[8]$_SDFF_PP0_/D                          1366.5 2064.7 -698.2 (VIOLATED)
    u_apb_regs.quota_data[18]$_DFF_P_/D (hold)      295.9  255.9  -39.9 (VIOLATED)
    u_apb_regs.counter_data[24]$_DFF_P_/D (hold)    217.8  219.0    1.2 (MET)
    u_rename.r2_table_tag[16]$_DFF_P_/D            1416.9 1443.7  -26.8 (VIOLATED)
    flush_snap_id[1]$_DFF_P_/D (hold, FF)           255.5  274.9   19.4 (MET)

With the new flops beside their gate's flops, the counter flops' hold misses and clock slews are gone (the worst
hold is now -39.9 ps on the new quota word bit, and no clock pin is among the slew violators, whose worst is a
data pin at 902 ps). Setup is not better: the E logic still runs across the die, and one release map read path
now misses by 26.8 ps. So placing the E logic itself is what remains.

Not checked: no ECO run produced a final database, so signoff's layout, timing, power, DRC and LVS checks, the
[frozen] check (and the exceptions that scripts/eco_frozen_except.py would write), the scan shift simulation
and the four-state check on the ECO netlist were not run at the ECO level. On the reshaped patch (commit 9baa159)
the function checks of the level (``signoff run signoff/olkhon_rat_balance.toml --only
lock,design,bench,coverage,mutants``), its early check on the synthesized netlist and the four-state check of
the patched RTL passed in our own runs, with the one known mutant survivor of the history log's SRAM read.

``make eco-balance-case`` ran on the split placement stage at commit d279dbc, and the stage stopped as it must on
a plan with one cone gate left out (``eco_balance: 1 new open inputs: eco_balance_net_n1``). ``make
eco-balance-selftest``, which now covers the placement stage only, passed its checks on the release's own
netlist: 88 cone cells and 9 repair cells added, 17 gates swept, 2 resized, none moved, setup +34.0 ps at SS and
hold +5.2 ps at FF by placement estimates. The routing stage's marker rule stopped the
12-pass copy of run j at 1,487 markers, its overflow rule is gone, and the second round's empty marker list was
never needed.

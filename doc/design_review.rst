Design review
=============

The plan was reviewed before any design work by readers who had no part in it and worked from the requirements and
the plan alone. A second review of the plan followed, and the project added the faults it found in its own plan
while writing the specification. Each row gives the failing case, its severity, the fix, and the bench run
(``+test=NAME`` of the top-level bench) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Dispatch holds ``dsp_ready`` low for one cycle at full rate. A two-entry skid fills, R2 cannot hold, and the
       next group overwrites the one in R2 after its tags were taken. A group and four tags are lost.
     - high
     - Six-entry output queue. Admission reserves an entry for every group in flight.
     - ``stalls``
   * - 2
     - Two uops of one group write r5. Both log entries record the same old tag, which retirement then frees twice
       while the first new tag is never freed. Consecutive groups of one thread show the same fault.
     - high
     - Old destinations take the same selection as sources: newest earlier destination in the group, else the
       previous group, else the table. The youngest writer wins the map write.
     - ``bypass``, and the tag-state check in every run
   * - 3
     - Admission reserves only for D and R1. A thread with 24 tags of headroom admits eight four-destination
       groups, and the last two reach R2 without tags. Snapshots, log pairs and queue entries fall short the
       same way.
     - high
     - Admission reserves the worst case for every group admitted and not yet renamed, in every resource. R2
       never refuses.
     - ``quota`` (one thread at quota 24)
   * - 4
     - A new quota pair arrives while groups admitted under the old pair are in flight. An R2 quota check refuses
       them and they have nowhere to wait.
     - high
     - A new pair acts on admission only. A quota below 4 stops the thread, as the interface specification
       states.
     - ``quota`` (writes landing in every cycle of admission)
   * - 5
     - One-destination groups always take bank 0's head. Bank 0 runs dry while 88 tags sit in the other banks,
       and a four-destination group waits for good.
     - high
     - Superseded by row 13: banks feed a shared tag buffer, so any four free tags admit a group.
     - ``drain``, ``mixed``
   * - 6
     - The flush timeline was one edge short. ``dec_ready`` from a flop cannot fall before E1, so a wrong-path
       group taken at E1 escapes the kill.
     - high
     - ``dec_ready[t]`` is gated low in the cycle after the flush edge. The correct-path group is taken at E2 and
       dispatched at E5.
     - ``flush_latency``
   * - 7
     - With synchronous reset, a map entry behind a closed clock gate keeps a stale tag through reset, and
       ``dec_ready`` stays high into the first reset edge.
     - medium
     - Every clock gate's enable includes the reset. ``dec_ready`` and ``dsp_valid`` are gated by the
       synchronized reset.
     - ``resets``
   * - 8
     - One source point per bump at 50 um pitch reads about 4% of drop in the bank strips against 2.5%.
     - high
     - Each bump is modelled as its 16 um pad of source points on the M9 straps, with a bump column of each rail
       over each bank strip.
     - sign-off ``ir`` check with the bump sources (runs/signoff.csv). The floorplan analysis gave no usable
       figure (runs/floorplan_ir.rst).
   * - 9
     - 12 um channels on both sides of each bank column leave too little logic area, and only M6 runs
       horizontally over a bank.
     - medium
     - About 4 um of routing at each pin edge, rows in the rest of the channel, no M6 straps over the inner
       columns.
     - global placement density and congestion (runs/)
   * - 10
     - At FF a scan flop switches about 41 ps after its clock against the banks' 65 ps hold on some 1,370 inputs.
     - medium
     - Each SRAM gets a clock buffer of its own, fed one buffer level above the register leaves, and rows at
       the pin edges take the remaining hold buffers.
     - FF hold after the clock tree (runs/clock_tree_hold.rst) and sign-off ``slack`` at FF
   * - 11
     - The plan gave 1080 ps of logic per stage, but clock-to-output and setup leave about 940 ps.
     - low
     - Budgets corrected. R2 is budgeted as one path to the map write and the log write data.
     - placed SS timing (runs/)

Second review and own findings
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A wrong-path group at the head of the output queue when a flush of its thread is captured stays offered
       from E0 to E1, because ``dsp_valid`` leaves a flop. Dispatch takes it at E1 and the walk then returns its
       tags, so two uops can write one tag. The same happens in the first cycle of a core reset.
     - high
     - ``dsp_valid`` is gated low when the head group's thread is being flushed and during reset. The interface
       specification lets a flush withdraw an offered group.
     - ``flushes``, ``flush_latency``, ``resets``
   * - 13
     - With two heads a bank, a thread stops with 16 free tags that all sit in one bank, although it uses none of
       its quota. If the other thread waits on it, both hang.
     - high
     - Each bank feeds its lowest free tag into a 16-entry tag buffer every cycle, and R2 takes tags from the
       buffer. Four free tags anywhere admit a group.
     - ``drain``
   * - 14
     - With the thread's quota full of wrong-path tags, ``dec_ready`` waits for the walk to return four tags. The
       correct-path group is taken at E4 and dispatched at E7, against the limit of 6.
     - high
     - Each snapshot stores the thread's allocation count, and a flush restores the occupancy from it at E1
       without waiting for the walk. The correct-path group is then taken at E3 at the latest and dispatched
       at E6, within the limit. Four tags stay outside the quotas, as the quota rule in the interface
       specification states.
     - ``flush_latency`` (quota full)
   * - 15
     - Reset asserted asynchronously drives synchronous-reset flops. A quota write whose edge meets the reset can
       leave a torn pair, and ``dec_ready`` can change anywhere in decode's cycle.
     - medium
     - Assertion and release both pass through the synchronizer flops, which have no asynchronous clear. The
       reset length includes the added cycles.
     - ``resets``
   * - 16
     - A toggle handshake whose receiving side is reset alone can capture the data register while the sending
       side changes it.
     - medium
     - Four-phase handshakes whose data registers change only while request and acknowledge are both low, with no
       reset on the data registers.
     - ``reset_sweep`` (release in each cycle of a quota transfer)
   * - 17
     - A second flush of a thread during the walk of the first would walk only from its own position to the new
       tail and leave part of the first walk's range unreturned.
     - medium
     - A flush during a walk restarts it at its own position and keeps the furthest end. Live bits stop any entry
       from being returned twice.
     - ``flushes``, ``history``

Review of the first full pass
-----------------------------

The first routed design changed the plan where its sign-off reports showed a fault that a flow setting could not
cure. Each row names the run record that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - One set of six ``flush_snap_id`` flops drove the read addresses of all sixteen banks, on both sides of the
       die, and the snapshot select and distance logic that feeds admission. At SS after routing its output
       carried 12.8 fF with 129 ps of clock-to-output, and the path to ``ready_state`` missed by 67.7 ps.
     - high
     - The flush snapshot ID is captured once for the logic and once for each thread's banks, and synthesis keeps
       the copies apart.
     - signoff slack on the closing run; ``flush_latency``; equivalence
   * - 19
     - During scan shift the SRAM read and write enables come from scan flops, so all 20 SRAMs are read and
       written at the shift clock with whatever the chains hold.
     - medium
     - The SRAM wrappers hold both enables off while ``scan_en`` is high.
     - ``resets`` (scan phase, with the SRAM probe of tb/run.sh); scan shift simulation
   * - 20
     - The stacked vias from the 0.12 um M5 straps to the 1.6 um M8 straps left 1.574 um tall M6 landings, over
       the kit's 0.64 um limit on M6 width: 172 DRC markers across the die.
     - medium
     - The M5 to M8 stacks take at most eight rows of cuts, which leaves 0.61 um landings.
     - signoff drc on the grid alone and on the closing run
   * - 21
     - The bank strips draw 6.2 W/mm2 with the kit's SRAM power and the specification's macro power on top, not
       the 2.4 W/mm2 the grid was sized for. Static drop reached 3.54% on VDD and 4.11% on VSS, most of it in
       the M8 straps that carry the strips' current across the inner bank columns.
     - high
     - M8 and M9 straps of 2 um (the kit's widest) at a 6 um pitch, and M5 straps over the SRAMs at 1.08 um.
     - signoff ir on the closing run
   * - 22
     - Repair before routing worked to zero margin on estimates that read the worst paths 63 ps short and long
       nets' slew 18% short, so the routed design missed setup by 67.7 ps and slew on 179 pins.
     - high
     - Per-layer capacitance and cut resistance fitted to the extraction, and setup, slew and capacitance
       margins for each repair step (plan, "Estimates and repair margins").
     - signoff slack and electrical on the closing run
   * - 23
     - The detailed router ended with 193 markers, mostly M2 shorts, where the map read muxes crowd north of the
       sensor, since global routing had held the same quarter back on every layer.
     - high
     - Routability-driven placement, and global routing that holds back 40% of M2 and 30% of M3 for pin access.
     - signoff routing and lvs on the closing run
   * - 24
     - The tree builder left ``rob_quota_stall[0]`` alone on a trunk net, 52 um from the trunk's buffer, and its
       clock slew reached 93.5 ps at TT against 60 ps. Moving it in the ECO, after hold repair, broke FF hold.
     - medium
     - The ECO's first round moves every register on a trunk net to the nearest leaf buffer before it repairs
       anything.
     - signoff clocks on run closure_second
   * - 25
     - An SRAM output without a load is a bare M4 pin. A net dropping to M4 in the 72 nm gap beside it, 60 nm out
       from the edge, left two end-of-line markers that 15 router passes did not clear.
     - low
     - The ECO routes that net again with the middle of the M4 gaps near the marker blocked for 0.3 um from the
       edge.
     - signoff routing on run closure_second

Review of the rebalancing ECO
-----------------------------

The plan for release 1.2 adds dynamic quota rebalancing as a functional ECO. Its section of the plan was
reviewed by one reader with no part in it, whose rows are B12 to B16 below (numbered as in that review). The
specification of the change ("Quota rebalancing (release 1.2)") then filled in the plan, and a second reader who
had no part in it worked concrete cases through the specification and the RTL cycle by cycle. Its faults are
rows B17 to B20. The same reader found the plan's worked example a cycle off: a lender that is idle but ready
reserves four tags, so the lend reaches 50 (E = 112 and 12) rather than 54, and a resuming lender is admitted for
three groups, not two. The specification uses the corrected figures. All cases use 256 tags, quotas of 62 and
62, a reserve of 8 and four-destination groups. The runs named are those of the ECO level's bench, which
eco/balance.patch makes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B12
     - The lend reaches its largest value and thread 0 fills its E. Thread 1 resumes, the lend shrinks and
       thread 1 also takes the four tags outside the quotas. A flush of thread 1 then finds no free tag until
       the walk, and its group leaves at *E7*. Clearing the enable at the largest lend reaches the same state.
     - high
     - Admission also checks the pair: both occupancies, all reservations and the new group stay within
       Q0 + Q1.
     - ``flush_latency`` (lender resumes, is taken on two edges and flushes with exactly four free tags:
       latency 6); ``balance`` (enable cleared at the largest lend, the resuming lender held by the pair with
       four tags free); the pair check in every cycle of every run
   * - B13
     - The quota handshake captures the pair again with nothing written. Zeroing the lend at every capture
       stalls the borrower and raises a false ``rob_quota_stall``.
     - medium
     - The lend is zeroed only on a changed word, a cleared enable and a reset.
     - ``balance`` (900 cycles of unchanged captures and a rewrite of QUOTA0 with its own value: the
       borrower's stall never rises)
   * - B14
     - Spare measured against Q of the lender lets a second refusal double the lend, so the lender's E goes
       negative and reads as 466 in 9 bits.
     - high
     - Spare is measured against the lender's E, so a growth never takes it below the lender's occupancy,
       reservations and reserve.
     - ``balance`` (borrow with repeated refusals, E of the lender checked after every growth, EFFECTIVE0 and
       EFFECTIVE1 read back)
   * - B15
     - The borrower at its E flushes while the lender takes a group, the lend shrinks by 4 at *E1*, and the
       correct-path group waits for retirement.
     - medium
     - The lend does not shrink in the borrower's flush cycle and the cycle after.
     - ``flush_latency`` (borrower's flush with the lender taking a group in the flush cycle: latency 6)
   * - B16
     - QUOTA1 written 0 to stop thread 1. Thread 1 is refused, borrows and renames.
     - medium
     - Only a thread whose base quota is at least 4 borrows.
     - ``balance`` (QUOTA1 = 0: thread 1 never admitted)
   * - B17
     - Thread 1 resumes and takes three groups, so the pair is full (112 + 12 = 124) with thread 0 above its
       reclaimed E. Thread 1 then flushes to its youngest branch group and squashes nothing. Its correct-path
       group passes its own compare but fails the pair check until thread 0 retires, with dispatch ready and
       four tags free.
     - high
     - None in the logic: the four tags outside the quotas are what keeps a flush safe, and spending them
       would need a lower quota sum than release 1.1 allows. The specification and the interface's flush
       timing count the other thread holding more than its E as contention, and the latency of 6 holds
       without it.
     - ``flush_latency`` (refused exactly while the pair is full, taken 5 cycles after the borrower retires
       four destinations)
   * - B18
     - The lender's group is taken one edge before the borrower's flush edge, so a reclaim lands on the flush
       edge itself (E0 = 108 with thread 0 at 112). The hold then freezes the lowered E, and after a squash of
       four the correct-path group waits for retirement.
     - medium
     - In the borrower's flush cycle the lend goes back to its value before the flush edge if that was
       larger.
     - ``flush_latency`` (the lender's take swept from two edges before the flush edge to one after: latency 6
       in every position; with the restore removed the run fails on the position one edge before)
   * - B19
     - The specification counted groups that the cycle's flush kills in the lender's reservation, the RTL did
       not, so a model built from the text predicts E = 108 and 16 where the design holds 112 and 12.
     - low
     - Groups in flight exclude those that the cycle's flush kills.
     - ``balance`` (the lender flushes with groups in R1 and R2 during a lend: EFFECTIVE reads 92 and 32 as the
       model predicts)
   * - B20
     - A changed quota word is captured in the borrower's hold window. The text did not say whether the hold
       or the clearing wins.
     - low
     - A changed word, a cleared enable and a reset win over the hold.
     - ``balance`` (12 rounds of a lowered QUOTA1 or a cleared enable written while the borrower flushes
       every other edge across the capture window; the bench cannot see which cycle the capture took, so each
       hold cycle is likely rather than certainly covered)

Review of the ECO stage's routing
---------------------------------

The fourth ECO run changed the plan's rule that only nets whose pins changed are routed again: the stage now
routes nearly every signal net again on guides of the whole design. A reader with no part in the change worked
cases through the stage script against the requirements and the release's own ECO. Its rows follow, with what
we did about each. The runs named are ECO runs in the run record of the rebalancing ECO, and signoff's checks
of the ECO level.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B21
     - The stage kept only the nets of FF hold paths within 10 ps by its own extraction, one path an endpoint.
       Sign-off reads east-input hold up to 10 ps below that extraction, so the nets behind
       ``bru_flush_snap_id[1]`` (+0.014 ps at sign-off) could lose their wires, and a second path into the same
       D pin was not protected.
     - high
     - Every net from an input port to its first register keeps its wires, and so does every net on the five
       worst FF hold paths of each endpoint within 20 ps.
     - the stage log's count of kept nets (13,160 on such paths and input cones, run eco_balance_e); signoff
       ``slack`` at FF once a routed ECO database exists
   * - B22
     - The stage loads SS and FF only, so a TT hold path near its limit is rerouted and not judged before
       sign-off. Setup at FF is not among the stage's criteria.
     - medium
     - None in the stage. Signoff's ``slack`` judges every corner on the ECO database.
     - not yet run: signoff ``slack`` and ``corners`` at the ECO level
   * - B23
     - Routing most nets again moves timing as much as the release's own detailed routing did, which needed two
       repair rounds afterwards. The stage only judges the result.
     - high
     - Open. The stage fails on any negative slack. No run has yet routed, so no routed timing was read.
     - not yet run: the stage's report after detailed routing
   * - B24
     - Runs b and c had already routed every net globally, so keeping fewer wires alone does not lower the
       global-route overflow.
     - high
     - The new cells stay at the centre of their pins, and M4 to M7 give back half of their hold-back
       (overflow 524 gcells at the release's adjustments, 7 single-track gcells at half).
     - runs eco_balance_d and eco_balance_e
   * - B25
     - A lowered hold-back on M2 and M3 brings back the pin-access shorts north of the sensor that the first full
       pass showed at 0.25.
     - medium
     - M2 and M3 keep the release's 0.4 and 0.3; only M4 and above are lowered.
     - the stage's global-route line (run eco_balance_e)
   * - B26
     - The M4 end-of-line spots at the log SRAMs' pin gaps, which the release cleared with a temporary blockage,
       can come back on nets routed again.
     - medium
     - Open. The stage sets no blockage, and any router marker fails it.
     - not yet run: the stage's marker list after detailed routing
   * - B27
     - A marker within 1 um of the release's one leftover marker counted as old, though that marker was against a
       blockage that no longer exists.
     - low
     - Any router marker fails the stage.
     - the stage's failure criteria in flow/eco_balance.tcl, not yet met by a run
   * - B28
     - A release cell resized in place kept the wires of its nets where those nets were kept, drawn to the old
       master's pins.
     - medium
     - Every net of a resized cell is routed again.
     - the stage's count of nets to route again (3,500 in run eco_balance_e)
   * - B29
     - The kept hold nets were keyed by the timer's name and looked up by the database's, which could differ on
       escaped brackets.
     - low
     - The set is keyed by the database net.
     - the stage log's count of kept nets
   * - B30
     - The slew criterion compares counts, and a clock leaf that gets new flops is routed again without a clock
       slew or port skew check in the stage. A DRT-1231 retry can also take the wires of a kept net.
     - low
     - None in the stage. Signoff's ``electrical`` and ``clocks`` judge each pin and leaf.
     - not yet run: signoff ``electrical`` and ``clocks`` at the ECO level
   * - B31
     - ``[frozen]`` has an empty ``except``, so placement fails on the swept and moved release cells and the clock
       tree on the new flops. The change also takes nets_rerouted from 3,432 to some 33,000.
     - medium
     - The goal stands and is missed, listed in the pending list with its best figure. ``except`` is to be
       filled from the stage's report once a routed database exists.
     - not yet run: signoff ``frozen`` and ``goals`` at the ECO level
   * - B32
     - The requirements' form of the ECO still holds, but the plan's rule does not, and the plan, README and run
       record still state it.
     - medium
     - The plan's ECO stage section, the README and the run record say how the stage routes now.
     - a read of the plan against the stage script

Review of the split ECO stage
-----------------------------

The sixth ECO run changed the stage again. Placement and routing became two make stages, repair runs a second
time after legalization, every signal net but the clock network is routed again, and the release's own two ECO
rounds, final stage and GDS stage then run unchanged in the ECO's build folder. A reader with no part in the
change worked cases through the scripts and the Makefile before the run. Nothing was run for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B33
     - Global routing was back at the release's adjustments with a rule that stops on any overflow, where run
       eco_balance_d had overflowed 524 gcells.
     - high
     - M4 to M7 route at half the release's hold-back, as in run eco_balance_e, and up to 20 gcells one track
       over go on to detailed routing. A probe showed 0 overflowed gcells that way, against 395 at the release's
       adjustments.
     - the route stage's overflow line: 0 gcells in run eco_balance_f, 3 one track over in run eco_balance_g
   * - B34
     - The input cone of ``bru_flush_snap_id[1]`` (+0.014 ps of FF hold at sign-off in release 1.1) is routed
       again, and only the second round's input-hold buffers protect it, by our own extraction.
     - high
     - None in the stage: keeping every input cone would keep 6,816 nets. Signoff's ``slack`` at FF judges it.
     - signoff ``slack`` at the ECO level
   * - B35
     - No make step bounds the router's markers, so a route left at thousands of markers would go through two
       rounds of twenty passes and on to the views.
     - medium
     - The route stage stops above 1,000 markers and saves its database under another name.
     - the route stage's marker line: 153 markers after 14 passes in run eco_balance_g; the limit was not seen
       to stop a run
   * - B36
     - The release's rounds repair the whole database with nothing held, so release cells anywhere may be
       resized or moved, and the stage's report cannot list them for ``[frozen]``.
     - medium
     - scripts/eco_frozen_except.py compares the two final databases and writes the exceptions by name. The
       cells_moved goal stays and is missed.
     - signoff ``frozen`` and ``goals`` at the ECO level
   * - B37
     - Both repairs used a setup margin of 10 ps, where placement estimates read the worst extracted paths
       17 ps optimistic, and no timing figure of the placed database was written.
     - medium
     - Both repairs use the placement margin of 30 ps, and the stage's report gives setup and hold after the
       last legalization.
     - the placement stage's report: +30.2 ps at SS and +5.2 ps at FF in run eco_balance_f, -20.0 ps and
       -6.9 ps with the new cells spread in run eco_balance_g
   * - B38
     - The plan, README, design review and pending list still describe the kept input-cone and hold nets.
     - medium
     - The plan's ECO stage section, the README, the run record and the pending list describe the split stage.
     - a read of the plan against the scripts
   * - B39
     - The port net of ``dsp_uop_valid[0]`` (266 ps at SS against 320 ps) is routed again, and the first round
       repairs slew only above the limit.
     - low
     - None in the stage. Signoff's ``electrical`` and the ECO's own views judge it.
     - signoff ``electrical`` at the ECO level
   * - B40
     - A first round with nothing to repair writes no marker list, so the second round would read a missing or
       stale one.
     - low
     - The route stage deletes the rounds' old marker lists, and the second round's rule writes an empty one
       when the first had nothing to repair.
     - a read of the Makefile and the route stage
   * - B41
     - The route stage and the release's rounds read the same pass-count variable.
     - low
     - The route stage has its own, ``ECO_BALANCE_ROUTE_PASSES``.
     - a read of the route stage
   * - B42
     - The route stage's DRT-1231 retry counted a pin as progress even when its net had no wires left.
     - low
     - Only destroyed wires count as progress.
     - a read of the route stage
   * - B43
     - The self-test's comment, an unused marker reader and the spread option's comment still described the
       single stage.
     - low
     - The self-test is described as covering placement only, and the reader and the spread option are gone.
     - a read of the Makefile and the placement stage

Rows B21 to B32 with the split stage: B21 is reopened as B34, and B24 was reopened and fixed again as B33. B23
is left to the release's rounds after routing, whose first round did not converge in run eco_balance_g. B26 is
handled by the first round's blockage of SRAM pin gaps. B27, B28 and B29 are moot, since no marker is compared
with the release's and no net but the clock network keeps its wires. B22 and B30 are left to signoff, and B31 to B36. B25 holds. B32 repeats as B38.

After this review we put the spreading of the new cells back into the placement stage (run eco_balance_g), once
run eco_balance_f had shown the router stalling where the packed new cells were. That change had no review of
its own before the session ended.

Review of the kept-wire routing stage and of the spread
-------------------------------------------------------

The eighth ECO change keeps the wires of every net whose pins did not change, so that only the changed nets are
routed again, and the spreading of the new cells had not been reviewed on its own. A reader with no part in
either worked cases through flow/eco_balance.tcl, flow/eco_balance_route.tcl, the release's ECO rounds and final
stage and the Makefile while the first run of the change was routing, and read that run's logs. Nothing was run
for the review itself. The rows below give what we did about each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B44
     - The report still wrote a count that the change had removed, so the stage would have stopped on an
       undefined variable after detailed routing and written no database at all.
     - high
     - The count is back. We stopped the run that had the fault after two passes and started it again.
     - the route stage's report of run eco_balance_i
   * - B45
     - The stage had dropped its overflow rule on the grounds that the congestion report counts kept nets twice,
       and it put the release guides back on kept nets after global routing. Nothing showed either to be needed.
     - medium
     - We checked the first on a scratch probe. Global routing leaves the nets with wires and their guides alone
       (release net ``_26415_`` kept its 23 guides of 72.4 um), so the guide restore is gone and the overflow it
       reports is real overflow of the changed nets among the kept wires. The stage still stops on router markers
       only, and the overflow figure stands in its report.
     - the probe on run eco_balance_g's placement; the overflow line of the route stage's report (1,943 gcells
       in run eco_balance_h, 977 in run eco_balance_i)
   * - B46
     - The spread was not the placement the stage asked for. Incremental global placement set the new cells
       aside as unplaced, started them at the core's centre and ran at a target density of its own choosing
       (0.1003), so the 2,205 cells were spread over the free space of the whole die.
     - high
     - Tried and withdrawn. Global placement from the centres of their pins (run eco_balance_i) kept setup at
       +31.3 ps and hold at +5.2 ps with 2,388 cells added and 30 release cells moved, but it packed the new cells
       to 74% of the map tables' squares and the router lost only 6 to 10% a pass there. The stage is back at the
       incremental spread, whose router got further (1,381 markers in run eco_balance_j), but whose long new nets
       read -964.2 ps of setup once routed. The fault is left open.
     - the placement stage's report; the marker counts of runs eco_balance_i and eco_balance_j; run j's
       extracted timing
   * - B47
     - No rule fails on negative setup or hold between placement and the final stage. The ECO rounds fail only
       when a slack gets worse.
     - medium
     - None. Signoff's ``slack`` judges the final database, and a stop before the final stage would leave no
       database to judge.
     - signoff ``slack`` at the ECO level
   * - B48
     - The guide restore dropped two flags of each guide.
     - low
     - Moot, the restore is gone (B45).
     - a read of the route stage
   * - B49
     - The router names one pin without access points a start, and the stage allows five starts, while far more
       nets now keep their wires next to new cells.
     - low
     - None yet. The limit was not reached in any run.
     - the route stage's attempt count
   * - B50
     - The plan, the README, the run record and the pending list still described the full reroute, and the
       report's routed-net count leaves out kept nets that the router rips.
     - medium
     - The documents describe the kept-wire stage. The count is left as it is and the record says what it counts.
     - a read of the plan against the scripts

Rows B21 to B43 with kept wires: B21 and B34 are fixed in the main, since the input cone of
``bru_flush_snap_id[1]`` keeps its release wires unless the router rips it, and B39 likewise for the port net of
``dsp_uop_valid[0]``. B28 holds again. B24 and B33 are reopened as B45, with M4 to M7 still at half the release's
hold-back. B35's marker limit stands, and with B44 fixed it stopped a run at 1,487 markers. B22, B23, B30, B31 and B36 are left as
before, B25, B26, B40, B41, B42 and B43 hold, B27 and B29 stay moot, and B32 and B38 repeat as B50.

Review of the reshaped patch
----------------------------

The ninth change reshapes eco/balance.patch so that the ECO copies less logic into the released netlist. The
effective pair moves into the release's own quota copy flops, which the release's admission compare already
reads, and the base pair moves to new flops. The new terms join the release's next-state logic of the ready
flops, the quota stall flops and the APB response registers through instanced kit AND2 and OR2 cells, which
synthesis cannot merge into the release's logic, so that the cone step finds the release's nets for everything
ahead of them. A lend is capped so that the borrower's E fits the nine bits of those flops. A reader with no
part in the change worked the cases below on the patched sources, ran the bench and a unit harness of the APB
block and the rebalancing unit in a scratch folder, and ran a mutant with the cap removed. Synthesis, the ECO
stages and signoff were not run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B51
     - No bench case reached the nine-bit cap. With the cap removed all twelve runs still passed, although with
       QUOTA0 = 20 and QUOTA1 = 511 the borrower's E of 523 would wrap to 11 and stop the thread. The model
       checked the lend against nine bits but not E.
     - medium
     - The ``balance`` run now holds thread 1 with the pair (20, 511), fills thread 0 and reads E = (511, 20),
       and the model fails any E above 511. The same mutant now fails ``balance`` ("rob_quota_stall[0] is high,
       but thread 0 fits its E and the pair").
     - ``balance`` (case "pair above 511")
   * - B52
     - The comment above the new pair still said that the lender keeps exactly its need, and the unit's opening
       comment ran to five sentences.
     - low
     - Both rewritten.
     - a read of rat_quota_balance
   * - B53
     - The specification named one core copy for both pairs, said that the unit loads E, and had no check that
       bounds E.
     - low
     - It names the base copy of Q, says that E changes at the next edge, and lists "neither E is above 511" among
       the checks.
     - a read of the specification, section "Normal operation"
   * - B54
     - Both specifications said that offsets 0x024 to 0x02C no longer answer with ``apb_pslverr``, but a write of
       EFFECTIVE0 or EFFECTIVE1 still does, as for any read-only register. This predates the change.
     - low
     - Both now say that a read, or a write of BALANCE, no longer answers with an error.
     - ``apb`` (write of EFFECTIVE0 expects an error)
   * - B55
     - The specification's promise that a resuming lender is admitted at once holds only with S at most
       ``NUM_PREGS`` - 132. With the pair (40, 300) the borrower took every free tag and the lender waited for
       its retirement. This predates the change.
     - low
     - The condition is now in that sentence.
     - the reviewer's scratch run with the pair (40, 300); no bench case
   * - B56
     - The first form of the change tied the quota copy's clock gate on. Timing then treated the gate's output as
       no clock at all, and the quota copy flops' inputs went unconstrained in a fresh session.
     - high
     - The gate's enable is now high in every cycle in which E can change, taken from flops alone (a changed
       word, a cleared enable, either quota stall, a lend now or in the cycle before).
     - the placement stage's timing, which reads the quota copy flops as constrained endpoints

B56 was found by us while reading the first placement's timing, before the review. The reviewer also noted that
the bench's ``clear_lend`` step can land both of its BALANCE writes in one handshake round, in which case the
lend is rightly kept. The model accepts either outcome, so no false failure follows, but a case that relies on
it may start with a lend. We left it as it is.

Review of the cone proof and of the closed squares
--------------------------------------------------

The tenth change made the cone step prove its leftovers one at a time, and closed the squares with the most
release pins to the new cells while they spread. A reader with no part in either read both against run
eco_balance_l's logs and databases, reran the cone step on run l's netlists in a scratch folder (it gave run l's
plan byte for byte), built small proof cases, and counted cells and slews per square on copies of run l's
databases. No stage was run in the main build for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B57
     - The batch proof could pass a pair that differs. Yosys's ``equiv_make`` rewired every reader of a net that
       was also another pair's output to that pair's check, so a cone was proved over the other pairs' results.
       With release r1 = a & b, y = r1 | c against patched r1 = a | b, y = r1 | c, the pair on ``y`` came out
       proven. On run l two net pairs were proven this way that a SAT run tells apart, neither at a cone's edge,
       so run l's plan did not change. The same rewiring, not the batch size, had left the equal cones unproven,
       so the retry of the change was built on a wrong reason.
     - high
     - Each output of the proof module now has a cell of its own, and the retry is gone. On run l's batch this
       proves exactly the 458 pairs that prove one at a time.
     - ``make eco-balance-cones-case`` (the case above must prove neither pair; it left pair ``y`` proven with
       the previous cone step), in CI
   * - B58
     - New cells whose pins centre on a closed square were pushed out by up to 34 um, and after routing the eleven
       worst slews of the first ECO round were all on nets that reach one of them. Placement estimates showed no
       slew, so the stage's repair could not act.
     - medium
     - Such cells now stay at the centres of their pins while the rest spread. Run eco_balance_m still read data
       pins at up to 897 ps, so the row stays open.
     - run eco_balance_m's extracted slew (299 violators, against 175 in run l)
   * - B59
     - Spread over the die, the new counter flops pulled their gated clock's leaves over some 90 by 37 um, and 36
       clock pins slewed at 483 to 626 ps after routing. Repair does not work on clock nets, and the ECO rounds
       fail only when slew gets worse, so this would have reached signoff.
     - high
     - Tried and not yet fixed. New flops now stay at the centres of their pins while the cells spread, but the
       new counter flops' centres lie 58 to 88 um from their gate's leaves, toward the APB read logic, and in run
       eco_balance_m their clock pins slewed at up to 927 ps. A new flop on an existing clock gate has to stand
       beside that gate's release flops, which the next run will try. The row stays open.
     - run eco_balance_m's extracted slew
   * - B60
     - The 1,850-pin threshold is a fixed count that falls between the nineteenth square (1,873) and the
       twentieth (1,842) of this release on a 10 um grid.
     - low
     - Left. The stage prints how many squares it closed.
     - the placement stage's log
   * - B61
     - The spread's comment calls every closed square a map read square, though one lies at x = 110 um, y = 10 um,
       and the placer ran at 0.0992 whatever density the stage asked for.
     - low
     - The comment is corrected after run eco_balance_m, so the stage runs again at the next make.
     - a read of the placement stage
   * - B62
     - The route stage's report said "router markers 0 after 20 passes" where the router had stopped at 0 after
       10.
     - low
     - The report now says "after at most 20 passes".
     - the route stage's report

Beside these rows we changed the chain rule ourselves: a new flop now joins its chain after a flop on its own
clock leaf wherever one exists, since run l's new counter flops, spliced after their nearest flop on another
leaf, missed hold on their scan inputs by up to 125 ps once extracted.

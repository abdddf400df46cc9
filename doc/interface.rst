Olkhon-RAT interface specification
==================================

Olkhon-RAT renames the registers of a two-thread core. Each cycle decode can hand it one group of up to four
uops of one thread. The engine returns the group on the dispatch port with a physical tag for every source, a
new tag and the previous tag for every destination, and the snapshot ID of the thread. Branch groups take a
snapshot of their thread's map. The branch unit can flush a thread back to one of its snapshots, and the reorder
buffer retires destinations and branch groups in program order. An APB slave on its own clock sets the
per-thread quotas and reads the occupancy counters and the thermal sensor.

This page gives everything that is visible at the ports and registers. It is the reference for the testbench and
the reference model. Physical registers are called tags, logical registers are called registers.

Parameters and reset state
--------------------------

========================  ======================================================================
Item                      Value
========================  ======================================================================
Threads                   2, identified by a 1-bit thread ID
Registers per thread      64 (6-bit register number)
Tags                      ``NUM_PREGS`` = 256 (8-bit tag), set in 192..256 in steps of 16
Group                     up to 4 uops, each with up to 3 sources and 1 destination
Snapshots per thread      64 (6-bit snapshot ID)
History log per thread    128 entries
Map after reset           thread *t* maps register *r* to tag 64 *t* + *r*
Free tags after reset     128 .. ``NUM_PREGS`` - 1
========================  ======================================================================

Which free tag a destination receives is not specified. The testbench must accept any tag that is free at that
moment, and check only that tags are never given out twice.

Ports
-----

Every input is sampled on the rising edge of its clock. Uop *u* is slot *u* of a group (0 to 3). Source *s* of uop
*u* is index *i* = 3 *u* + *s* in the source vectors.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ===================================================================
Port             Dir    Bits   Meaning
===============  =====  =====  ===================================================================
core_clk         in     1      core clock, 1176 ps
core_rst_n       in     1      core reset, active low
apb_pclk         in     1      APB clock, 10 ns, asynchronous to core_clk
apb_presetn      in     1      APB reset, active low
scan_en          in     1      scan shift enable, 0 in functional operation
test_mode        in     1      test mode, 0 in functional operation
scan_in          in     8      scan chain inputs
scan_out         out    8      scan chain outputs
===============  =====  =====  ===================================================================

Decode (north edge, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ===================================================================
Port             Dir    Bits   Meaning
===============  =====  =====  ===================================================================
dec_valid        in     1      a group is offered
dec_tid          in     1      thread of the group
dec_uop_valid    in     4      uop slot holds a uop
dec_src_valid    in     12     source *i* is used
dec_src_reg      in     72     register of source *i* in bits 6 *i* + 5 .. 6 *i*
dec_dst_valid    in     4      uop *u* writes a register
dec_dst_reg      in     24     destination register of uop *u* in bits 6 *u* + 5 .. 6 *u*
dec_branch       in     4      uop *u* is a branch
dec_ready        out    2      bit *t*: a group of thread *t* is taken
===============  =====  =====  ===================================================================

A group is taken on a rising edge where ``dec_valid`` is high and ``dec_ready[dec_tid]`` is high. The other inputs
are only read on that edge. ``dec_ready[t]`` may fall or rise at any edge and does not depend on ``dec_valid``.
Decode may withdraw or change an offered group that was not taken.

A group must satisfy these rules. The engine's behaviour is undefined otherwise.

* At least one ``dec_uop_valid`` bit is set, and the valid slots are the lowest ones (slots 0 .. *n* - 1).
* Source, destination and branch bits are set only on valid slots.
* At most one ``dec_branch`` bit is set, and only on the last valid slot. A group with a branch bit is a branch
  group.

Within a group, sources read the registers as they were before the group, except where an earlier uop of the
same group writes the register. Then the source gets the newest such earlier destination. A destination's old tag
follows the same rule, so two uops of one group that write the same register both appear in the history log and
both old tags are freed in order. After the group, each register maps to the tag of its youngest writer.

Dispatch (south edge, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ===================================================================
Port             Dir    Bits   Meaning
===============  =====  =====  ===================================================================
dsp_valid        out    1      a renamed group is offered
dsp_tid          out    1      thread of the group
dsp_uop_valid    out    4      copy of ``dec_uop_valid``
dsp_src_tag      out    96     tag of source *i* in bits 8 *i* + 7 .. 8 *i*
dsp_dst_valid    out    4      copy of ``dec_dst_valid``
dsp_dst_tag      out    32     new tag of uop *u*'s destination in bits 8 *u* + 7 .. 8 *u*
dsp_old_tag      out    32     previous tag of uop *u*'s destination register
dsp_snap_id      out    6      for a branch group its snapshot ID, otherwise the ID that the thread's
                               next branch group will take
dsp_snap_taken   out    1      the group is a branch group and took snapshot ``dsp_snap_id``
dsp_ready        in     1      dispatch takes the offered group
===============  =====  =====  ===================================================================

A group is dispatched on a rising edge where ``dsp_valid`` and ``dsp_ready`` are both high. Groups leave in the order
they were taken, both threads in one order. Tags of invalid sources and destinations, and all fields while
``dsp_valid`` is low, are unspecified.

An offered group is held until it is dispatched, with one exception. A flush of the group's thread withdraws it:
``dsp_valid`` falls in the cycle after the flush edge, and the group never appears again. No group taken at or
before a flush edge of its thread is dispatched after that edge. A squashed group behind the head of the output
queue is dropped when it reaches the head, which takes one cycle with ``dsp_valid`` low.

Each thread gives out snapshot IDs in order, modulo 64, starting from 0 after a core reset. After a flush to
snapshot *s*, the thread's next branch group takes *s* + 1.

Retire and flush (east edge, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ================================================================
Port                Dir    Bits   Meaning
==================  =====  =====  ================================================================
rob_ret_valid       in     1      a retirement is reported
rob_ret_tid         in     1      its thread
rob_ret_count       in     3      destinations retired, 0 to 4
rob_ret_snap_count  in     2      branch groups retired, 0 to 3
bru_flush_valid     in     1      a flush is requested
bru_flush_tid       in     1      its thread
bru_flush_snap_id   in     6      snapshot of the mispredicted branch group
rob_quota_stall     out    2      bit *t*: thread *t* is held at admission by its quota
==================  =====  =====  ================================================================

Retirement is in program order per thread. Retiring a destination frees its old tag. Retiring a branch group frees
its snapshot. The reorder buffer may only retire dispatched groups that were not squashed, and it must retire the
destinations of a group no later than the group's branch.

A flush restores the thread's map to the map right after the named branch group, squashes every younger group of
the thread and returns their new tags to the free list. The named snapshot stays live and is freed when its branch
group retires. The branch unit must keep these rules:

* The named snapshot is live: taken, not yet retired, and not squashed by an earlier flush.
* The flush edge is at least two cycles after the edge at which dispatch took the branch group.
* At most one flush per cycle, which is all that the single port can carry. Flushes of the two threads in
  consecutive cycles proceed independently.
* A retirement on the flush edge of the same thread covers only groups older than the flushed branch group. The
  flushed branch group itself retires on a later edge.

``rob_quota_stall[t]`` is high while thread *t* would not be admitted because of its quota alone. It leaves a flop
and follows the occupancy by one cycle.

APB (west edge, apb_pclk)
~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ===================================================================
Port             Dir    Bits   Meaning
===============  =====  =====  ===================================================================
apb_psel         in     1      select
apb_penable      in     1      access phase
apb_pwrite       in     1      write
apb_paddr        in     12     byte address, bits 1..0 ignored
apb_pwdata       in     32     write data
apb_prdata       out    32     read data
apb_pready       out    1      ready, high while the APB domain is out of reset
apb_pslverr      out    1      error, with ``apb_pready``
therm_alarm      out    1      sensor over-temperature alarm, synchronized into core_clk
===============  =====  =====  ===================================================================

The slave follows APB3 with no wait states. A write takes effect at the edge that ends its access phase. Read data
and the error flag are loaded at the edge that ends the setup phase, so they leave flops in the access phase, and
they hold until the next load. An
access held by a low ``apb_pready`` through an APB reset completes once after the reset, with current data.

Registers
---------

=======  ============  ======  ========================================================  =================
Offset   Name          Access  Fields                                                    Reset
=======  ============  ======  ========================================================  =================
0x000    CONFIG        RO      [8:0] ``NUM_PREGS``                                       ``NUM_PREGS``
0x004    QUOTA0        RW      [8:0] quota of thread 0                                   (NUM_PREGS-132)/2
0x008    QUOTA1        RW      [8:0] quota of thread 1                                   (NUM_PREGS-132)/2
0x00C    OCCUPANCY0    RO      [8:0] tags held by thread 0 beyond its 64 mapped ones     0
0x010    OCCUPANCY1    RO      [8:0] the same for thread 1                               0
0x014    FREE_COUNT    RO      [8:0] free tags                                           NUM_PREGS-128
0x018    SENSOR        RO      [9:0] sensor code, [16] alarm in the APB domain           0
0x01C    SENSOR_CTRL   RW      [0] sensor enable                                         1
0x020    STATUS        RO      [0] core domain out of reset                              0
=======  ============  ======  ========================================================  =================

Unused bits read 0. An access to any other offset, and a write to a read-only register, completes with
``apb_pslverr`` high, changes nothing and reads 0. Writes to unused bits are ignored.

Quotas. A thread's occupancy is the number of tags it holds beyond its 64 mapped ones: each destination adds one
when renamed, and one comes off when the destination retires or is squashed. Thread *t* is admitted only while its
occupancy and its reservations, four of them for the new group, stay within QUOTA *t* ("Admission and
throughput"). A quota below 4 therefore stops every group of the thread, with or without destinations, because
admission can't see a group's destination count before taking it. A new pair of quotas reaches the core domain as
one pair through a handshake, within 6 APB cycles plus 4 core cycles of the write. It acts on admission
from then on. Groups admitted under the old pair finish normally, so the occupancy can exceed a lowered quota. The
thread then waits until retirement brings it back under.

Counters. OCCUPANCY0, OCCUPANCY1 and FREE_COUNT are copies that the core domain sends as one set through a
handshake, again and again, every 6 APB cycles. A read returns the latest complete set. While the core domain
is in reset the copies are not refreshed, and STATUS[0] is low. FREE_COUNT counts tags in the free list. Tags of
squashed groups count once the flush has returned them, so FREE_COUNT plus both occupancies can be below
``NUM_PREGS`` - 128 for a few cycles after a flush.

The sensor code and alarm are sampled from the sensor in every APB cycle while SENSOR_CTRL[0] is high, and hold
while it is low. A read returns the sensor's outputs as they were three APB edges before the end of its access
phase. ``therm_alarm`` is the sensor's alarm after a two-flop synchronizer in core_clk. It follows the sensor's alarm
on the second core edge after the change, or one edge later when the first stage resolves late.

Admission and throughput
------------------------

Admission for the coming edge is decided in each cycle and held in the ready flops, so ``dec_ready[t]`` follows the
conditions one edge late. A group taken and not yet renamed (in R1 or R2) reserves what it will use: its own
destinations as tags and quota, one log pair for every two destinations rounded up (none without destinations),
its own snapshot if it is a branch group, and an output queue entry. While the ready flop of thread *t* is high
(``dec_ready[t]`` before its gating in the flush cycle and in reset, called ready *t* below), a group of *t* may be
taken at the coming edge, and the worst case is reserved for it: four tags, two log pairs, one snapshot and one
queue entry. The new group is reserved for in the same way. Groups that the cycle's flush kills in R1 or R2 count
in none of these compares. Thread *t* is admitted when all of these hold:

============  =========================================================================================
Resource      Held within its limit
============  =========================================================================================
quota         occupancy *t* + destinations of *t*'s groups taken and not yet renamed + 4 while ready *t* +
              4 for the new group, at most QUOTA *t*
tags          destinations of both threads' groups taken and not yet renamed + 4 while ready 0 or ready 1 +
              4 for the new group, at most the tags on offer
log pairs     *t*'s pairs in use + pairs of its groups taken and not yet renamed + 2 while ready *t* + 2 for
              the new group, at most 64
snapshots     *t*'s snapshots in use + its branch groups taken and not yet renamed + 1 while ready *t* + 1 for
              the new group, at most 64
queue         entries in use + groups of both threads taken and not yet renamed + 1 while ready 0 or ready 1
              + 1 for the new group, at most 6
============  =========================================================================================

Tags are on offer once they are in the 16-entry tag buffer, which each bank (tag bits 1..0) refills with one free
tag a cycle. Admission counts the buffer and this cycle's refill only, and FREE_COUNT counts every free tag. A
group can therefore wait a few cycles while the free tags sit in fewer than four banks. While no group is taken,
the buffer gains a tag from every bank that holds one in each cycle, so with at least eight tags free beyond those
of the groups taken and not yet renamed, the tags on offer admit a new group within nine cycles.

The log reads a thread's retired destinations two log words a cycle, in order, starting at *E* + 3 for a retirement
sampled at edge *E*. Each destination counts in admission and in the occupancy from the cycle in which its word is
read. The first two words of a retirement therefore count from *E* + 3 and its third and fourth from *E* + 4, or
later while earlier retirements of the thread are still being read. A retirement's old tags enter the free list
over the following cycles and are given out again 8 or more edges after *E*. While a flush walk of the thread runs
("Flush timing"), its retirements wait, and a further flush of the thread restarts the walk, so a run of flushes
can hold a retirement back for many cycles (50 cycles in one case of six flushes to one snapshot, 6 cycles apart).

Renaming never refuses an admitted group, so nothing behind admission stalls. With both threads alternating,
four destinations a group, dispatch always ready and retirement keeping up, the engine takes and dispatches a group
of four uops in every cycle: 4 uops per cycle sustained with ``NUM_PREGS`` of 224 or more. At 192 and 208 the single
refill per bank costs up to 2%. One thread alone can also be taken in every cycle, with the same allowance at
192 and 208. A group taken at edge *E* is offered on ``dsp_*`` from edge *E* + 2.

``dec_ready`` is low while the core domain's reset is active and in the cycle after a flush edge of the thread.

Flush timing
------------

Let *E0* be the edge at which ``bru_flush_valid`` is sampled high for thread *t*.

* Groups of thread *t* taken at or before *E0* are squashed. ``dec_ready[t]`` is low from *E0* to *E1*, so a group
  offered in the cycle after the flush edge is not taken. Decode may offer the correct-path group from then on.
* Tags of the squashed groups leave the occupancy at *E1* and return to the free list over the following cycles,
  as the flush walk reads the thread's history log.
  Admission for the edge *E2* is judged on the occupancy before the flush, and from *E1* on the restored one
  counts.
* Without contention, the first correct-path group is taken at *E2* and offered on ``dsp_*`` at *E4*. Dispatch takes
  it at *E5*. The flush latency, from the flush edge to the edge at which dispatch takes the first correct-path
  group, is 5 cycles. The limit is 6.

Contention here means dispatch not ready, the other thread's groups ahead in the output queue, a free list that
the other thread has drained, or the thread's own quota, snapshots or log pairs still full after the flush. A flush
to the thread's youngest branch group while the thread is at its quota squashes nothing, for example, so its
correct-path group waits for the thread's own retirement.

When the thread's quota was full before the flush and the flush frees enough of it, the group is taken at *E3* and
dispatched at *E6*, a latency of 6, which is the limit. In the flush cycle admission still reserves for a group at
*E1* while the thread's ready flop is high, although none can be taken then. A flush that leaves 61 or 62 log pairs
or 63 snapshots of the thread in use therefore takes 6 when the thread's compares passed in the cycle before the
flush edge, so that its ready flop is high in the flush cycle, and 5 otherwise. With that many in use and nothing
taken, the ready flop alternates, and it is high in the flush cycle when ``dec_ready[t]`` was low in the cycle
before the flush edge. With 63 or 64 log pairs or 64 snapshots left in use, no group of the thread can be admitted
until a retirement of the thread frees one. The limit of 6 also holds with the free list empty apart from the
squashed tags, provided QUOTA0 + QUOTA1 is at most ``NUM_PREGS`` - 132, so that four tags always stay outside the
quotas. The reset values meet that rule.

The other thread renames on without a bubble through a flush.

Where requests meet
-------------------

=====================================================  ===========================================================
Case                                                   Outcome
=====================================================  ===========================================================
Flush and retirement of one thread on one edge         Both take effect. The retired destinations are older than
                                                       the branch and are freed after the flush's walk.
Flushes of both threads                                One flush per edge at the port. A flush of the other thread
                                                       on the next edge proceeds independently, and each thread
                                                       meets its own latency.
A flush while an earlier flush of the thread is         The newer flush wins. Tags of both squashed ranges return
still returning tags                                   once each.
A flush naming a snapshot taken after an earlier       Allowed once the branch group is dispatched. Its latency
flush of the thread                                    is the same.
Retirement and allocation touching one tag bank        Returned tags can be given out again from the next cycle.
A returned tag and a destination in one cycle          A tag being returned is never the tag given out.
Snapshot write and flush read of one snapshot bank     Never at one address: the snapshot a flush names was
                                                       written at least two cycles before.
History log write and read of one word                 Never in one cycle: reads stay behind the tail and the
                                                       flush walk stays ahead of new writes.
Quota write landing while groups are admitted          Groups admitted before the new pair arrives complete, the
                                                       rest are judged against the new pair.
APB read of a counter during a core reset              Returns the last complete copy. STATUS[0] reads 0.
APB write of a quota during a core reset               Accepted. The core domain receives the pair after its reset.
=====================================================  ===========================================================

Resets
------

Both resets are asserted and released through two-flop synchronizers in their own domain, which have no
asynchronous clear. The internal reset therefore follows the pin two edges later, both ways. Both clocks must run
while either reset is low. While both resets are high, either clock may stop and start again, without a short
pulse, at any point of the handshakes, which wait for it. With ``apb_pclk`` stopped the core renames on with its
last quota pair, and neither the counters nor SENSOR are refreshed. With ``core_clk`` stopped the APB slave answers
every access, reads return the last counter set, and a quota write reaches the core once its clock runs again. With ``test_mode`` high, each pin drives its internal reset directly, so the tester
controls the reset in the cycle it applies it: ``dec_ready`` and ``dsp_valid`` are low while ``core_rst_n`` is low,
and ``apb_pready`` falls at the first APB edge with ``apb_presetn`` low and rises at the first edge after it is
high again.

=============  ==============  =================================================================================
Reset          Minimum low     Effect when asserted alone
=============  ==============  =================================================================================
core_rst_n     32 core cycles  Map, free list, log, snapshots, pipeline and output queue return to their reset
                               state. ``dec_ready`` and ``dsp_valid`` are low from the second edge after the pin
                               falls until the second edge after it rises. The core copy of the quotas returns to
                               the reset values. It receives the APB domain's current pair within 6 APB cycles
                               plus 5 core cycles after the core leaves reset, and a quota word that the APB
                               domain loaded before that can arrive first. The APB domain's registers keep their
                               values. STATUS[0] reads 0.
apb_presetn    8 APB cycles    The APB registers take their reset values and ``apb_pready`` is low. The core keeps
                               its quota pair while the APB domain is in reset, apart from a pair written before
                               the reset whose handshake is under way, which can still arrive. It receives the
                               reset pair within 3 APB cycles plus 4 core cycles after the pin rises. Until the
                               first new counter set arrives, 9 APB cycles after the pin rises, a read of the
                               counters returns a set that the core sent before the reset ended. The core domain
                               runs on.
=============  ==============  =================================================================================

The lengths cover the two synchronizer edges, one cycle of internal reset in which every register and clock gate
is cleared, and the far side of each handshake seeing the reset side's request or acknowledge fall. The core
reset is the longer one because of the counter handshake: when a core reset drops the counter request before the
APB domain has captured the set, the APB side can still capture for up to three APB cycles, and the core must not
load new counter data until then. The quota handshake relies on the APB cycle being longer than a core period of
wire plus three core cycles, which holds for the 10 ns APB clock. STATUS[0] follows the internal core reset two APB
edges late in both directions. ``apb_pready`` is low from the third APB edge after ``apb_presetn`` falls to the
third edge after it rises. The first
access after a reset may come on the first edge at which ``dec_ready``, ``apb_pready`` or STATUS[0] shows the port
ready.

Scan
----

Every flop is a scan flop on one of eight chains. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 are clocked by core_clk and chain 7 by apb_pclk, so a chain never crosses between the clocks. In shift,
``scan_en`` and ``test_mode`` are high and both clocks run at 10 ns. The scan flops have an inverting output, so each
stage inverts the bit it passes on, and a chain of odd length delivers its input inverted. The chain lengths follow
from the layout and are reported by the flow. While ``scan_en`` is high the SRAM wrappers hold every read and
write enable off, so shifting neither reads nor writes the snapshot and log SRAMs. Capture cycles, with ``scan_en``
low, use whatever the chains hold, so the SRAM contents are undefined after a scan test.

Changes in release 1.2
----------------------

Release 1.2 adds dynamic quota rebalancing, which the page "Quota rebalancing (release 1.2)" specifies in full.
Everything above holds for release 1.2 except these points:

===============================  ==================================================================================
Item                             Release 1.2
===============================  ==================================================================================
Admission by quota               Thread *t* is judged against its effective quota E *t* in place of QUOTA *t*, and
                                 both threads together against QUOTA0 + QUOTA1 (the pair check).
``rob_quota_stall[t]``           High in the cycle after thread *t* failed its own compare or the pair check.
New quota pair                   Reaches E one core edge after the core copy, so within 6 APB cycles plus 5 core
                                 cycles of the write.
Registers                        BALANCE (0x024), EFFECTIVE0 (0x028) and EFFECTIVE1 (0x02C) are added. These
                                 offsets no longer answer a read, or a write of BALANCE, with ``apb_pslverr``.
Counters                         EFFECTIVE0 and EFFECTIVE1 travel in the counter set with the occupancies and
                                 FREE_COUNT.
Flush contention                 Also the other thread holding more than its E after its lend was reclaimed, so
                                 that both threads together fill QUOTA0 + QUOTA1.
===============================  ==================================================================================

With BALANCE[0] clear, release 1.2 admits exactly as release 1.1, apart from the pair check while the occupancies
exceed a newly lowered pair. Ports, pins, timing budgets, resets and scan are unchanged.

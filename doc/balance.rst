Quota rebalancing (release 1.2)
===============================

Release 1.2 lets a thread that is held back by its quota borrow the headroom that the other thread leaves unused,
and gives it back as soon as the other thread needs it. The APB pair (QUOTA0, QUOTA1), called (Q0, Q1) below,
stays each thread's base share. A new unit, ``rat_quota_balance`` (instance ``u_quota_balance``, core clock),
computes the effective pair (E0, E1), which the core's quota copy flops hold in place of Q, so admission
compares against E with the release 1.1 logic. Lending moves
headroom between the threads but never adds to it: a second compare holds both threads together within
Q0 + Q1. The change is made as a functional ECO on the release 1.1 database. This page is the specification of
the change, and everything here is visible to the testbench through the ports, the APB registers and the
unit's flops.

Terms
-----

The terms below are per cycle, all taken from flops, and *t*, *u* name the two threads.

=====================  ==========================================================================================
Term                   Meaning
=====================  ==========================================================================================
occupancy *t*          tags held by thread *t* beyond its 64 mapped ones (OCCUPANCY *t*)
groups in flight *t*   groups of thread *t* taken and not yet renamed (in R1 or in R2) that this cycle's
                       flush does not kill, plus one while
                       the thread's ready flop is high (``dec_ready[t]`` before its flush and reset gating),
                       since a group may be taken at the coming edge
reservation *t*        four tags for each group in flight of thread *t*, used by the lend rule
R                      the lender's reserve, 8 tags
S                      Q0 + Q1, held in flops (``quota_total``)
lend, borrower         the tags moved from the lender's share to the borrower's; the lend is 0 or names a
                       borrower *b*, and the other thread is the lender *u*
E *b*, E *u*           Q *b* + lend and Q *u* - lend; with a lend of 0, E *t* = Q *t*
spare *u*              E *u* - occupancy *u* - reservation *u* - R, a signed number
refused *t*            ``rob_quota_stall[t]``: thread *t* failed its quota or the pair check in the cycle before
=====================  ==========================================================================================

Normal operation
----------------

Every cycle the unit computes the next lend and the next E from the terms of that cycle, and the lend, E0, E1
and S change at the next edge. Q comes from the core's base copy of the quota pair, so E and S follow a new pair
one edge after the base copy does.

* Growth. When the lend is 0, or names *t* as borrower, and thread *t* is refused, the other thread *u* is
  not refused, Q *t* is at least 4 and spare *u* is positive, the lend grows by spare *u* with *t* as borrower,
  but never beyond 511 - Q *t*, so that E *t* fits the nine bits of a quota field.
* Reclaim. When the lend is positive and spare *u* of its lender is negative, the lend shrinks by the smaller of
  the lend and -spare *u*. A lend that reaches 0 names no borrower.
* Hold. A flush of thread *b* is the borrower's while the lend, or the lend before the flush edge, is above 0
  with *b* as borrower. In the borrower's flush cycle (the cycle that follows the edge at which
  ``bru_flush_valid`` is sampled for it) and the cycle after it, the lend neither grows nor shrinks, except that
  at the end of the flush cycle it goes back to its value before the flush edge if that was larger. A reclaim
  that landed on the flush edge itself is so undone, and the borrower's correct-path group is judged on the E
  that it had before the flush. The lender may then hold more than its E for two cycles, and waits.
* Clearing. A changed quota word, a cleared enable and the core reset set the lend to 0 (see below), and they
  win over the hold, which never restores a lend from before a clearing.

Growth gives the whole spare at once, so a borrower that keeps being refused takes the lender's share down to
its occupancy, its reservations and R, and no further. With the lender idle at occupancy 0 and the reset pair
(62, 62), the lender's ready flop is high, so its reservation is 4 and the lend reaches 50: E = (112, 12) with
thread 0 borrowing. Because spare is measured against E *u*,
a growth never takes E *u* below the lender's occupancy and reservation plus R, and neither E goes negative.

With S at most ``NUM_PREGS`` - 132, a lender that resumes has R of its own E free beyond its reservations, so it is
admitted at once for at least R / 4 = 2 groups of four destinations (3 in the example above, since its reservation
already held one). Each group it takes lowers its spare by four, and the lend shrinks by the deficit one edge
later, so the lender keeps renaming in every cycle while the lend lasts and the borrower is within the pair. Its
whole share comes back as the borrower retires: the borrower may hold more than its new E and is then refused until
retirement brings it back under, as after a lowered quota. This bound rests on the borrower's retirement, not on a
number of cycles.

Admission
---------

Admission of thread *t* for the coming edge needs, besides the release 1.1 conditions on tags on offer,
snapshots, log pairs and the output queue, both of these:

* its own quota: occupancy *t* + the destinations of its groups in R1 and R2 + 4 if its ready flop is high + 4
  for the new group, less its destinations that retire in this cycle, is at most E *t*;
* the pair: occupancy 0 + occupancy 1 + the destinations of both threads' groups in R1 and R2 + 4 if the ready
  flop of either thread is high + 4 for the new group, less the destinations that retire in this cycle, is at
  most S.

Groups that the cycle's flush kills in R1 or R2 count in neither compare, nor in the release 1.1 conditions.
The own compare is the release 1.1 compare with E in place of Q. A group takes its tags only in R2 and never
re-checks, so groups admitted before E or S changed complete normally. ``rob_quota_stall[t]`` is high in the
cycle after thread *t* failed either compare. With S at most ``NUM_PREGS`` - 132, the pair check keeps four
tags outside both quotas whatever the lend, so a flush always finds the four tags its correct-path group needs.
A thread whose Q is below 4 never borrows and, since its E is at most its Q, is never admitted, as in release
1.1.

When the lend is cleared or a lowered pair arrives, the occupancies can exceed the pair for a while. The pair
check then holds back even a thread that is within its own E, until retirement brings both threads under S.

A borrower whose lend was reclaimed can hold more than its E, and together the threads can then fill S. A
flush of the lender in that state finds its correct-path group refused by the pair check unless the flush
squashed at least as many destinations as the group needs. The group then waits for the borrower's
retirement. This is contention in the sense of the flush timing in the interface specification, like a free
list that the other thread has drained, and the flush latency of 6 holds only without it. The four tags
outside the quotas stay free throughout, so the wait ends with the borrower's first retirement of four
destinations.

Registers
---------

==========  ============  ======  ===================================================  ===================
Offset      Name          Access  Fields                                               Reset
==========  ============  ======  ===================================================  ===================
0x024       BALANCE       RW      [0] rebalancing enable                               1
0x028       EFFECTIVE0    RO      [8:0] E0                                             (NUM_PREGS-132)/2
0x02C       EFFECTIVE1    RO      [8:0] E1                                             (NUM_PREGS-132)/2
==========  ============  ======  ===================================================  ===================

The enable crosses into the core domain with the quota pair, as one word of 19 bits through the release 1.1
quota handshake. EFFECTIVE0 and EFFECTIVE1 join OCCUPANCY0, OCCUPANCY1 and FREE_COUNT in the counter set and
are read the same way, as the latest complete set. Writes to BALANCE bits above 0 are ignored. A read of 0x024 to
0x02C and a write of BALANCE no longer answer with ``apb_pslverr``, while a write of EFFECTIVE0 or EFFECTIVE1
does, as for any read-only register.

Mode changes and resets
-----------------------

The quota handshake captures the word again about every six APB cycles even when nothing was written. The lend
is set to 0 only in these cases, and then both E equal Q:

=========================================  ===================================================================
Event                                      Lend
=========================================  ===================================================================
word captured equal to the held one        unchanged
word captured with Q0, Q1 or the enable    0 at the core edge after the capture edge, and the new pair is in
changed                                    E and S from then on
enable clear                               0, and no growth while it stays clear
core reset                                 0 from the first edge of the internal reset, where E and S take
                                           the reset pair
APB reset                                  unchanged by itself; the handshake then delivers the reset word,
                                           which clears the lend if it differs from the held one
flush of either thread                     unchanged, except through the occupancy that the next cycle reads
=========================================  ===================================================================

With the enable clear the block behaves as release 1.1, except while the occupancies still exceed a newly
lowered pair or a lend that was just cleared: the pair check then holds back the thread that is within its own
quota, so the four tags outside the quotas stay free.

Checks for verification
-----------------------

The testbench keeps to the ports and the APB registers. Its reference model follows the lend rule from what
the ports show (groups taken, flushes, retirements, ``rob_quota_stall``), keeps the range of E that the
unknown handshake timing allows, and narrows it at rest and at every read of EFFECTIVE0 and EFFECTIVE1. It
holds these every cycle:

* E0 + E1 = S, and S is the sum of the base copy of the pair as it was one edge before;
* neither E is above 511;
* after every edge at which the lend grew, other than by a hold's restore, E *u* is at least occupancy *u* +
  reservation *u* + R, with the terms of that cycle;
* occupancy 0 + occupancy 1 is at most S, except after a lowered pair or a cleared lend until it first falls
  within S;
* no group of thread *t* is taken unless its own compare above held with the E of the cycle before, and no
  thread whose Q is below 4 borrows;
* a captured word equal to the held one leaves the lend unchanged.

The throughput and flush latency figures of release 1.1 still hold: 4 uops per cycle with threads alternating,
and a flush latency of at most 6 with the lend at 0 and at its largest.

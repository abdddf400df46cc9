Olkhon-RAT block plan
=====================

Olkhon-RAT is the register rename and checkpoint engine of one core of a 64-core SMT server die. Each cycle it takes
a group of up to four uops of one of two threads, maps their registers to tags, gives out new tags from a shared
free list and hands the renamed group to dispatch. Branch groups take a snapshot of their thread's map, and a flush
restores it in a fixed number of cycles while the other thread keeps renaming. It is one flat ASAP7 block at
850 MHz with 16 snapshot SRAMs, 4 history log SRAMs and a thermal sensor black box.

What is visible at the ports and registers is specified in the interface specification. This page gives the
design behind it: pipeline, units, memories, clocks, and then the floorplan, power grid, clock trees, scan chains
and timing budgets that the flow builds.

Pipeline
--------

==========  ===============================================================================================
Stage       Work
==========  ===============================================================================================
D           The edge that takes a group captures ``dec_*`` into flops next to the north pins.
R1          16 map reads (12 sources, 4 old destinations) from the thread's table, straight from the D flops.
            Comparisons inside the group.
R2          Sources and old destinations take the newest earlier destination in the group, else the previous
            group of the same thread, else the table. New tags come from the tag buffer. Four map writes,
            the youngest writer of a register winning. History log write. Snapshot ID.
O           A six-entry output queue whose head register drives ``dsp_*``.
S           The cycle after R2 of a branch group: the thread's 512 map bits are written into its 8 snapshot
            banks at the snapshot ID.
==========  ===============================================================================================

A group taken at edge *E* is read in *E* to *E*\ +1, resolved in *E*\ +1 to *E*\ +2 and offered from *E*\ +2.
Admission is the only place where a group waits. Every resource reserves the worst case for the groups in R1 and
for a group that may be taken at the coming edge, so R2 never refuses and nothing behind admission stalls.

The previous-group bypass is needed only when two groups of one thread are back to back. A group in R1 then reads
the table before the group in R2 has written it. With threads alternating, the other thread's group sits between
them and the table is already written.

Units
-----

===================  ===========================================================================================
Module               Contents
===================  ===========================================================================================
olkhon_rat           Top: unit instances, reset synchronizers, the sensor ``u_thermal_sensor``.
rat_east_capture     Flops for ``rob_*`` and ``bru_*`` at the east edge. Decoding happens in the next cycle.
                     The flush snapshot ID is captured three times (see the flush signals below).
rat_rename           D capture, R1 and R2, bypass, admission, output queue, ``dec_ready`` and ``dsp_*``.
rat_map_table        Two tables of 64 x 8 flops, 16 read ports for the R1 thread, 4 write ports, bulk restore.
rat_free_list        Four banks of free bits, tag buffer, returns, occupancy, allocation counts, quotas.
rat_history_log      Log control for both threads, live bits, tail, head, flush walk, retire backlog.
rat_snapshot         Snapshot IDs, per-snapshot log position and allocation count, bank control, restore.
rat_apb_regs         APB slave, registers, the quota and counter handshakes, sensor interface and alarm.
===================  ===========================================================================================

Free list and tag buffer
~~~~~~~~~~~~~~~~~~~~~~~~

Tags live in four banks by tag[1:0], each a vector of free bits. Every cycle each bank that holds a free tag picks
its lowest one, and the picks go into a shared tag buffer of 16 entries, in bank order from a rotating start bank,
as far as the buffer has room. R2 takes the group's new tags from the head of the buffer. Admission checks the
buffer alone, so R2 never finds it short.

The buffer answers two faults of a plain per-bank scheme. With one head per bank, one-destination groups drain one
bank. With two heads per bank, a thread can stop with 16 free tags that all sit in one bank, because only two are
on offer. Through the buffer, any bank can supply a whole group over several cycles, so four free tags anywhere
always admit a group. At rest all four banks hold tags, the buffer refills four a cycle and stays full.

The allocation loop closes in one cycle: pick the lowest free tag of each bank, clear its bit, push it, pop the
group's tags, count and compare against the quota and the buffer level for the next ``dec_ready``.

Returned tags (at most four a thread a cycle, from retirement or the flush walk) are registered and set their bits
in the next cycle, so a tag being returned is never picked in the same cycle.

Occupancy and flush accounting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The occupancy of a thread equals its live history log entries. Each thread keeps an allocation count, an 8-bit
counter of destinations renamed on its current path, and a retirement count of destinations retired, and its
occupancy is the difference. Each snapshot stores the allocation count and the log tail right after its branch
group. A flush sets the allocation count back to the snapshot's, which takes the squashed destinations out of the
occupancy at *E1*, long before the walk returns their tags. The walk leaves both counts alone.

Admission for *E2* is computed in the flush cycle itself, and the snapshot's stored count only arrives late in
that cycle through a 64-way select across the snapshot registers. We therefore judge the quota on the occupancy
before the restore, which can only be higher, and let the restored value count from *E1*. A flush that finds the
quota full takes its first correct-path group at *E3* and reaches a latency of 6, the limit. Placed timing of the
exact check in the flush cycle came out 168 ps short in the first placement.

History log and walk
~~~~~~~~~~~~~~~~~~~~

Each thread's log is a circular buffer of 64 entry pairs in two ``rat_sram_log`` macros. Pair *p* is word *p*/2 of
macro *p* mod 2. An entry is one 23-bit half of a word and holds the old tag and the new tag in its low 16 bits.
The other 7 bits are written as zero, because validity is kept in the live bits and nothing reads the register
number back. A group's destinations are packed in slot order into one or two consecutive pairs, and an odd count
leaves the second half of the last pair invalid. A group therefore writes at most one word in each macro. A live bit for each entry is kept in
flops. It is set on write for valid entries and cleared when the entry is retired or walked.

Retirement adds ``rob_ret_count`` to the thread's backlog. Each cycle without a walk, the log reads the two pairs at
its head, frees up to four live entries in order within the backlog, and moves the head past them and past dead
entries up to the tail. The old tags return in the next cycle.

A flush rewinds the tail to the snapshot's log position and starts a walk from there to the old tail, two pairs a
cycle. The walk reclaims the new tag of each live entry. A flush that arrives while a walk runs restarts the walk
at its own position and keeps the furthest end, so no squashed entry is missed, and the live bits keep any entry
from being returned twice. The walk starts two cycles before the first new group of the thread can write and
moves at least as fast as the writes, so it stays ahead of them. The walk has the read ports first, and retirement
waits in its backlog.

Snapshots and restore
~~~~~~~~~~~~~~~~~~~~~

Bank *k* of thread *t* holds registers 8 *k* .. 8 *k* + 7 for 64 snapshots, one 64-bit word each. In S the map
flops of the thread go straight into the bank write data. A flush reads the thread's 8 banks at the snapshot ID in
the cycle after the flush edge, and the read data goes through the restore mux into the thread's table at the next
edge.

==========  ========================================================================================
Edge        Flush of thread *t*
==========  ========================================================================================
E0          ``bru_flush_*`` captured at the east edge.
E0 to E1    The thread's groups in R1, R2 and the output queue are killed. ``dec_ready[t]`` and a head
            group of thread *t* on ``dsp_valid`` are gated low. Banks get the read address. Log tail
            and allocation count rewind, which restores the occupancy at E1, and the walk starts.
E1          Banks read.
E1 to E2    Read data passes the restore mux.
E2          Table restored. The first correct-path group is taken.
E2 to E4    R1 and R2 of that group.
E4          It is offered on ``dsp_*``. Dispatch takes it at E5.
==========  ========================================================================================

Unit interfaces
---------------

All signals are in core_clk. Per-thread vectors are indexed by thread. "Next" values include this cycle's R2
allocation, returns and flush.

Admission reservation (rat_rename to every resource unit): ``reserve_valid``, ``reserve_tid``,
``reserve_dest_count`` (0 to 4) and ``reserve_branch`` describe the group in R1. ``ready_state[1:0]`` is the
``dec_ready`` flops before their output gates. Each unit returns ``room[1:0]``:

============  ==================================================================================================
Unit          ``room[t]`` is high when
============  ==================================================================================================
free list     buffer level next - R1 destinations - 4 if any ``ready_state`` >= 4, and occupancy next [t] +
              R1 destinations of thread *t* + 4 x ``ready_state[t]`` + 4 <= quota [t]
history log   pairs in use next [t] + R1 pairs of thread *t* + 2 x ``ready_state[t]`` + 2 <= 64
snapshot      snapshots in use next [t] + R1 branch of thread *t* + ``ready_state[t]`` + 1 <= 64
output queue  entries now + R2 group + R1 group + 1 if any ``ready_state`` + 1 <= 6 (in rat_rename)
============  ==================================================================================================

``dec_ready`` flop *t* takes the AND of all rooms for *t* and not reset. The queue counts its entries before
this cycle's pop, so ``dsp_ready`` reaches only the queue control.

============================  ==========  ==================================================================
Signal                        From        Meaning
============================  ==========  ==================================================================
flush_valid, flush_tid,       east        captured flush, valid for the cycle E0 to E1
flush_snap_id
flush_snap_id_bank_t0,        east        copies of flush_snap_id, each driving only the read addresses of
flush_snap_id_bank_t1                     one thread's eight banks, so the logic copy carries no SRAM wire
retire_valid, retire_tid,     east        captured retirement
retire_count,
retire_snap_count
read_tid, read_register[16]   rename      R1 thread and registers from the D flops (12 sources, 4 dests)
read_tag[16]                  map table   table contents for R1, combinational
alloc_valid, alloc_tid,       rename      the R2 group renames at the end of this cycle (already cleared
alloc_dest_valid[4],                      when a flush of its thread kills it)
alloc_branch
new_tag[4]                    free list   new tag of each destination slot, from the buffer head
dest_register[4], old_tag[4]  rename      R2 destination registers and resolved old tags, for the log
write to map table            rename      alloc_valid, alloc_tid, alloc_dest_valid, dest_register, new_tag
map_state[2] (512 bits)       map table   each thread's table, register *r* in bits 8 *r* + 7 .. 8 *r*
restore[2], restore_data[2]   snapshot    restore a thread's table at this edge from its banks' read data
snap_tail[2]                  snapshot    next snapshot ID of each thread
alloc_count[2]                free list   allocation count of each thread
log_tail[2]                   log         log tail of each thread, in pairs, with a wrap bit
flush_log_position,           snapshot    stored values of the flushed snapshot, combinational in E0 to E1
flush_alloc_count
return_valid[2][4],           log         tags returning to the free list, per thread, registered
return_tag[2][4],
return_retire[2]                          1 for retirement frees, which lower the occupancy
quota[2]                      APB regs    quota pair in the core domain
occupancy[2], free_count      free list   counters for the APB copies
============================  ==========  ==================================================================

Clocks, resets and modes
------------------------

core_clk (1176 ps) and apb_pclk (10 ns) are asynchronous. Both resets are active low at the pins. Each passes
through ``rat_reset_sync``, two flops with no asynchronous clear, so assertion and release both follow a clock edge
and are timed. ASAP7 scan flops have no asynchronous reset, so every register with a reset uses this synchronous
one. Clock gates (``rat_clock_gate`` with its test enable on ``scan_en``) include the reset in their enable, so
gated registers see it.

The handshake data registers on both sides carry no reset. They change only while their request is low, and a
reset of one side must not change data that the other side may be capturing.

Crossings are the quota handshake, the counter handshake, the sensor alarm, the core reset status into the APB
domain and the resets. Each is bounded in the constraints by ``set_max_delay -ignore_clock_latency`` of one core
period with the hold check false.

The modes are ``func`` and ``shift``. In shift both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high. The
eight scan chains do not mix clocks: seven on core_clk and one on apb_pclk.

Floorplan
---------

Each thread's snapshot banks stand in two columns on its own side of the die. The map tables and the rest of the
logic fill the region between them, with the log SRAMs at its south edge and the sensor at the map tables'
centroid. The sketch is to rough scale. It shows the banks as ``#`` with their index under their thread (T0 or
T1), the log SRAMs as ``L``, the sensor as ``S``, hard placement blockages as ``:`` and soft ones as ``.``.

::

                                      north: dec_*, with core_clk and core_rst_n at the middle
               T0 4-7    T0 0-3                                                   T1 0-3    T1 4-7
          +------------------------------------------------------------------------------------------+
          |....#####::...#####::                                                ::#####...::#####....|
          |....#####::...#####::                                                ::#####...::#####....|
          |....##4##::...##0##::                                                ::##0##...::##4##....|
          |....#####::...#####::                                                ::#####...::#####....|
          |....#####::...#####::                                                ::#####...::#####....|
          |....#####::...#####::                                                ::#####...::#####....|
          |....##5##::...##1##::                                                ::##1##...::##5##....|
    west  |....#####::...#####::                                                ::#####...::#####....|  east
          |....     ::...     ::                                                ::     ...::     ....|
          |....#####::...#####::                    :SSSSSSS:                   ::#####...::#####....|
          |....#####::...#####::                    :SSSSSSS:                   ::#####...::#####....|
          |....##6##::...##2##::               LLL:          :LLL               ::##2##...::##6##....|
          |....#####::...#####::               LLL:          :LLL               ::#####...::#####....|
          |....#####::...#####::               LLL:          :LLL               ::#####...::#####....|
          |....#####::...#####::                  :          :                  ::#####...::#####....|
          |....##7##::...##3##::               LLL:          :LLL               ::##3##...::##7##....|
          |....#####::...#####::               LLL:          :LLL               ::#####...::#####....|
          +------------------------------------------------------------------------------------------+
                                                south: dsp_*

Outline
~~~~~~~

The floorplan stage sums the cell area of the netlist after scan replacement, because the scan flops are larger
than the flops that synthesis maps to, and adds the macros. The core follows from 48% of that sum and the 3:2
ratio, rounded to the 0.054 um site and the 0.27 um row. A margin of 1.08 um around the core carries the pins and
the ends of the power mesh.

=============================================================  ========================
Item                                                           Value
=============================================================  ========================
Standard cells after scan replacement                          5,519.8 um2
16 snapshot banks, 8.36 x 28 um                                3,745.3 um2
4 log SRAMs, 6.08 x 16.8 um                                    408.6 um2
Sensor, 12 x 10 um                                             120.0 um2
Total                                                          9,793.7 um2
Core width, from 1.5 x total / 0.48, on the site grid          174.96 um
Core height, width / 1.5, on the row grid                      116.64 um (432 rows)
Core area and starting utilization                             20,407.3 um2, 48.0%
Die                                                            177.12 x 118.80 um, 21,041.9 um2
=============================================================  ========================

Snapshot bank columns
~~~~~~~~~~~~~~~~~~~~~

A bank brings all its signal pins out on M4 along one 28 um edge, so only the orientations that keep that edge
vertical are usable. We mirror thread 0's banks (MY) and keep thread 1's as drawn (R0), which turns every pin edge
toward the tables. Each bank's origin sits on the 48 nm M4 track grid, so that its pins land on tracks.

Banks 0 to 3 of a thread form the inner column and banks 4 to 7 the outer one, with bank 0 and bank 4 at the top.
The outer banks' wires must cross the inner column to reach the tables. M1 to M4 are blocked over a bank and M5
and M7 run vertically, so M6 is the only layer that can carry them. An outer bank has about 140 signal wires (its
64 write-mask pins are tied high by cells beside it), and the inner bank in front of it offers 437 M6 tracks over
its 28 um, so the crossing takes about a third of M6 there. This is why the power grid has no strap on M6 or M7.

Each pin edge keeps a 4 um channel, blocked for cells, for the pin escapes alone. The rest of the space between
the columns has rows for the bank wrappers, the SRAM clock buffers and hold buffers. Strips at the west and east
edges were meant for the APB, scan and east input flops next to their pins. The east half mirrors the west half
about the middle of the die at x = 88.56 um.

=================================  ==============  =========  ================================================
From the west core edge            x (um)          Width      Use
=================================  ==============  =========  ================================================
Edge strip                         1.08 - 9.18     8.10       rows under a soft blockage
Thread 0 banks 4 to 7, MY          9.18 - 17.54    8.36       outer column
Pin channel                        17.54 - 21.54   4.00       hard blockage, routing only
Rows between the columns           21.54 - 28.34   6.80       rows under a soft blockage
Thread 0 banks 0 to 3, MY          28.34 - 36.70   8.36       inner column
Pin channel                        36.70 - 40.70   4.00       hard blockage, routing only
Logic region                       40.70 - 136.42  95.72      tables, rename, free list, log, snapshot control
=================================  ==============  =========  ================================================

At 48% the core is only 4.6 um taller than four banks. Spread evenly, the banks left three gaps of about 1.5 um,
the track rounding cut one of them to 0.28 um and the power grid generator could not fill that channel (run record
"Floorplan: snapshot bank rows and the power grid"). The banks therefore stand in two pairs, one against the bottom
of the core and one against the top, 28.032 um apart within a pair, and all the spare height goes into a single
gap of 4.54 um in the middle. The bottom edges of the four bank rows are at y = 1.104, 29.136, 61.680 and
89.712 um. The floorplan stage stops if the gap falls under two cell rows, which a further fall in cell area would
cause.

Rows and tap cells
~~~~~~~~~~~~~~~~~~

Rows stop 1.08 um short of every macro at its sides and 0.54 um above and below it, and no row runs through a
hard blockage (the pin channels and the sensor keep-out). Rows under a soft blockage stay. LVT tap cells stand every
25 um in every row segment, with an end cap at each end.

History log SRAMs
~~~~~~~~~~~~~~~~~

The four log SRAMs stand in two columns of two against the south edge, either side of the middle, with their pins
facing each other across a 24 um channel in which the free list and the log control can sit. Thread 0's pair is
on the west (MY) and thread 1's on the east (R0). Macro ``m0`` of each thread is the lower one. A 2 um channel at
each pin edge is blocked for cells.

=========  ===============  =====================  ===========
Thread     x (um)           y of the lower edges   Orientation
=========  ===============  =====================  ===========
0          70.48 - 76.56    1.104, 20.016          MY
1          100.56 - 106.64  1.104, 20.016          R0
=========  ===============  =====================  ===========

Thermal sensor
~~~~~~~~~~~~~~

The sensor has to stand within 20 um of the map tables' centroid, which is only known once the table flops are
placed. The floorplan stage therefore places the sensor provisionally, runs a trial placement from quadratic wire
length alone, and takes the centroid of the 1,024 map table flops (those under ``u_map_table`` and those clocked
through its clock gates). The sensor's centre then moves to that centroid, held between the inner pin channels
and above the log SRAMs, and the trial placement is discarded. It stands in R0, with its pins on its west edge
toward the APB domain.

Around the sensor a 2 um hard placement blockage and a 2 um halo keep cells out. Routing is blocked over the sensor
on M1 to M4, except on M4 in a 0.3 um strip along its west edge, where its pins are.

===============================  ========================
Item                             Value
===============================  ========================
Map table flops' centroid        (89.70, 49.10) um
Sensor origin                    (83.700, 44.016) um
Sensor centre to the centroid    0.08 um
===============================  ========================

The CI floorplan check measures the distance again from the placed flops (5.7 um at commit 914fa3f).

Pins
~~~~

Pins are placed by the tool within their edges, at least 0.5 um apart and 2 um from the corners. The core clock
and reset are held within 4 um of the middle of the north edge, so that the clock tree grows evenly to the west
and the east.

======  ========================================================  =====  =====
Edge    Ports                                                     Pins   Layer
======  ========================================================  =====  =====
North   ``dec_*``, ``core_clk``, ``core_rst_n``                   126    M5
South   ``dsp_*``                                                 178    M5
East    ``rob_*``, ``bru_*``                                      17     M4
West    ``apb_*``, ``therm_alarm``, ``scan_*``, ``test_mode``     102    M4
======  ========================================================  =====  =====

Soft blockages
~~~~~~~~~~~~~~

Up to run first_placement_c the placer spread general logic into the east edge strip and the rows between the
east columns. That logic's wires to the tables then crossed the inner bank column on M6 alone, and global routing at
placement overflowed in 261 gcells, 254 of them over the east inner column. Since run first_placement_d soft
blockages cover both edge strips and the rows between the columns on each side. Global placement keeps out of
them, while legalization and repair may still use their rows for port buffers, bank wrappers, SRAM clock buffers
and hold buffers. Global routing at placement then ends without overflow.

The cost is that the edge strips are almost empty. The APB, scan and east input flops stand at the edge of the
logic region rather than next to their pins, so their pin wires cross both bank columns. Fencing only the port
flops into the strips has not been tried yet.

Power grid
----------

The standard-cell rows get M1 and M2 rails. M5 straps over the logic connect them through stacked vias to the
main mesh on M8 and M9. Every SRAM and the sensor bring their supplies as M4 stripes across their full width, and
a denser set of M5 straps over each macro crosses every stripe and drops to M8. There is no power on M6 or M7.
Both nets are checked for unconnected shapes when the grid is built.

=============  ============================  ===========  ====================  ============================
Layer          Shapes                        Width (um)   Pitch of a pair (um)  Connects to
=============  ============================  ===========  ====================  ============================
M1, M2         rails along the cell rows     0.018        0.54                  each other, M5
M5             straps over the logic         0.12         5.4                   M2, M8
M5             straps over each SRAM         0.12         1.08                  the macro's M4 stripes, M8
M5             straps over the sensor        0.12         2.16                  the sensor's M4 stripes, M8
M8             horizontal mesh               2.0          6.0                   M5, M9
M9             vertical mesh                 2.0          6.0                   M8, the bumps
=============  ============================  ===========  ====================  ============================

The two straps of a pair are 0.072 um apart on M5 and 1.0 um apart on M8 and M9. The SRAMs draw nearly all of the
block's power (122.2 of 131.1 mW in the sustained workload, with the specification's macro power added to the
kit's), and M8 alone carries the bank strips' current across the inner bank columns to the bump columns, which is
where the first grid, with 1.6 um straps at 10 um, lost most of its drop. The mesh straps are therefore as wide
as the kit allows. Each stack from M5 to M8 has at most eight rows of cuts, because a stack over the whole
crossing leaves an M6 landing taller than M6's width limit of 0.64 um. The M8 phase is taken from the gap between
the bank rows, so that a VDD strap ends on the gap's middle line and the rails in the gap reach straps of both
nets. The SRAM straps keep 0.6 um from each side of the macro, which leaves the pin edge free.

Bumps and IR drop
~~~~~~~~~~~~~~~~~

The chip feeds the block from a bump array of 50 um pitch per rail. The bump columns alternate between VDD and
VSS every 25 um, and the rows are 50 um apart about the middle of the die. We set the columns so that a VDD column
and a VSS column stand 12.5 um either side of the middle of the west bank strip, where the banks draw the densest
current, and mirror them about the middle of the die for the east strip, with one VSS column on the middle line.
The two steps beside it are therefore 28.1 um rather than 25. Each bump is modelled as its 16 um pad, as source
points every 2 um along each M9 strap of its rail under the pad. A single point a bump would overstate the drop in
the bank strips (design review, row 8).

A plain 25 um grid across the die, as the first full pass used, put the east VSS column 5 um west of the inner
east bank column, off the strip, and the east banks then read the worst VSS drop (run record "First full pass").

==========================  =================================  =========================  ===========
Rail                        Bump columns, x (um)               Rows, y (um)               Points
==========================  =================================  =========================  ===========
VDD                         10.44, 60.44, 116.68, 166.68       9.4, 59.4, 109.4           253
VSS                         35.44, 88.56, 141.68               9.4, 59.4, 109.4           208
==========================  =================================  =========================  ===========

A flow step writes these points from the power grid database into the sign-off configuration.

The static drop must stay within 2.5% of the supply on each rail at SS, that is 15.75 mV of drop on VDD and the
same rise on VSS. The drop is measured by sign-off's ir check, which feeds each rail at these source points,
takes the cells' power from the sustained workload on the final netlist and adds the macro powers below on top of
the SRAMs' own Liberty power. The first full pass read 3.54% on VDD and 4.11% on VSS with these sources, with
122.7 mW of the 131 mW in the SRAMs (run record "First full pass"). The flow's own analysis at the floorplan gives no usable figure, because the
analyzer does not join the SRAMs' supply pins to the grid in its model (run record "Floorplan: static IR drop with
the macro powers").

==============================  =================  ============
Macro                           Power for IR       Instances
==============================  =================  ============
``fakeregfile_64x64``           1.5 mW             16
``fakeregfile_32x46``           1.0 mW             4
``thermal_sensor``              0.6 mW             1
==============================  =================  ============

Clock trees and scan
--------------------

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the middle of the north edge and ``apb_pclk`` with the APB pins on the west edge. Each clock
gets a tree of its own from LVT buffers (BUFx4, BUFx8 and a BUFx12f root). The tree builder clusters the sinks, and
each clock gate drives a small tree of its own. The tree's nets are routed on M4 to M7 with the default rule. A
wider rule made global routing spend its congestion passes taking the rule off the snapshot entries' gated clocks
one net at a time (run record "Clock tree: SRAM clock pins, chain order and hold buffers").

The tree builder now and then leaves a single register on a trunk net, beside the tree buffers it drives. In the
closing run of the first pass one hung 52 um from its trunk buffer, and its clock slew reached 93.5 ps at TT against
60 ps. The ECO's first round moves each such register to the nearest leaf buffer of its own tree before it repairs
anything, so that its hold repair sees the register where it ends up (run record "Closure of the last two misses").

The SRAM clock pins need special treatment. The SRAM inputs have a hold time of 50 ps in the typical view, while at
FF a scan flop's output changes sooner than that after its clock. With one clock arrival for both, nearly every
SRAM input would need hold buffers, so the SRAMs should see their clock early. The tree builder would put the macro
clock pins on a tree of their own, balanced apart from the registers that feed them. The clock-tree stage therefore
takes the 40 SRAM clock pins (``rclk`` and ``wclk`` of each SRAM) off the net before the tree is built. Afterwards
each SRAM gets a BUFx4 of its own beside its clock pins, driving both pins and fed from the nearest ``core_clk``
tree buffer one level above the register leaves. The SRAM then sees its clock about one leaf level early, at the
cost of setup slack that its input paths have to spare. Hanging the pins straight onto those tree buffers put up to
six SRAMs on one net and clocked them 130 ps late instead.

Setup and then hold are repaired after the tree at SS and FF together, with a hold margin of 10 ps. The run record
shows what the SRAM buffers and the chain order described below did to the hold repair:

=======================================  ===============  ============  ==========
Clock-tree run                           Hold endpoints   Hold buffers  Area added
=======================================  ===============  ============  ==========
SRAM pins straight on the tree           3,552            8,716         7.3%
SRAM buffer of its own                   3,841            5,832         4.1%
and chains kept together by clock gate   1,175            2,359         1.7%
closing run (balanced chains)            1,001            1,918         1.3%
=======================================  ===============  ============  ==========

The last row is the closing run, with the new RTL, the repair margins and the routability-driven placement. The
count moves with the tree's shape: a trial of the same placement with only BUFx4 and BUFx8 in the tree's list
needed 2,379 buffers against 597 with the list as it stands, so a single count says little about any one change.

Most of what remains is SRAM write data, whose clock is early by only one leaf level. Feeding the SRAM buffers
from two levels above the leaves has not been tried.

Before the tree the clocks are ideal and the port delays count from the ideal edge. Once the tree is built, the
flow reads the constraints again, and every port delay then counts from the register whose clock arrival is nearest
the mean of all registers, at each corner. A port budget thus means the same before and after the tree. A port
register clocked earlier than that mean loses the difference on an input and gains it on an output.

Scan chains
~~~~~~~~~~~

After synthesis every flop is replaced by the SDFH scan flop of the same size and flavour, 5,535 in all. A flop
with no scan twin stops the flow. SDFH has only a QN output, so every stage of a chain inverts and a chain of
odd length returns its pattern inverted. The scan shift simulation allows for that. Until the chains are
stitched each flop's scan input reads its own output, which keeps every input driven.

The chains are stitched after detailed placement, from locations. Each flop is traced back to its clock port
through the clock gates and buffers. All flops behind one clock gate form one group, walked in a serpentine of
5 um columns (west to east, north and south in turn), and the groups follow one another in the same serpentine
order of their centroids. Keeping a gate's flops together keeps a chain step between a gated and a free leaf
rare, which saved most of the hold buffers that such steps had needed. The core flops are split into seven
horizontal bands of equal flop count, chain 0 in the south, and the APB flops form chain 7. The groups, and each
free flop on its own, are sorted by the height of their centroid and fill the bands in that order. A group that
crosses a band's end goes whole to the nearer side when that moves the end by at most 12 flops, and is otherwise
split at the end by height. A chain must
not end on a synchronizer's first stage, whose output would then go straight to a port, so such a flop swaps
places with the one before it. Each ``scan_in`` and ``scan_out`` gets a buffer beside its pin. The CI floorplan
check holds the chains to these rules.

=======  ==========  =======
Chain    Clock       Flops
=======  ==========  =======
0        core_clk    784
1        core_clk    770
2        core_clk    781
3        core_clk    772
4        core_clk    778
5        core_clk    771
6        core_clk    783
7        apb_pclk    96
=======  ==========  =======

The lengths are those of the closing run (run record "Closure of the first full pass"), 5,535 flops in all. On
the first full pass's placement the same method gave 765 to 784 flops, with one group, the output queue entry 5
of 176 flops, split at a band's end. The CI check fails when the longest core chain is more
than 1.10 times the shortest. Filling whole groups by location alone had given 626 to 922 flops with the same
2,359 hold buffers. Turning each group's walk to start at the end nearer the previous flop shortened the scan wire
by 14% but added 102 hold buffers on scan inputs, because shorter steps between groups leave less wire delay to
cover the skew between leaves, so the walk keeps its direction.

Timing budgets
--------------

Stage budget
~~~~~~~~~~~~

A register-to-register stage at SS has this much left for logic and wire:

============================================================  ===========
Item                                                          ps
============================================================  ===========
Period                                                        1176
Setup uncertainty                                             -35
Setup time of the capturing scan flop, about                  -30
Clock-to-output of the launching scan flop, about             -105
5% late derate on the launch path                             -52
OCV on the unshared part of the clock tree, about             -13
Left for logic and wire                                       about 940
============================================================  ===========

The last deduction allows for about 130 ps of branch that the launch and capture clocks do not share, at 5% each
way. The budgets we plan the units against, as paths between registers or SRAM pins:

=================================================================================  ========
Path                                                                               Budget
=================================================================================  ========
R1 map read: address decode, 64:1 select within the thread, thread select          600 ps
R2: new tags from the buffer head, source and old-destination select, write data   800 ps
Allocation loop: pick, clear, push, pop, count, quota and buffer compare           700 ps
Snapshot read to the table: SRAM read with derate, restore mux, wire               500 ps
=================================================================================  ========

Hold is checked at SS and FF with 10 ps of uncertainty.

Port budgets
~~~~~~~~~~~~

The constraints give the outside of the block a share of the period at each edge, as input delay and as output
delay alike, with minimum delays of zero. Inputs are driven by a BUFx4 and outputs drive 8 fF. Every input is
captured in a flop near its pin and every output leaves a flop, so the inside share is mostly the port buffer and
the wire. The two exceptions are ``dec_ready``, which passes one gate after its flop, and ``dsp_ready``, which
reaches the output queue control. The worst paths of run first_placement_d start at ``dsp_ready``.

===========================================================  ==========  =======  ========  ========
Ports                                                        Clock       Share    Outside   Inside
===========================================================  ==========  =======  ========  ========
``dec_*`` (north)                                            core_clk    40%      470 ps    706 ps
``dsp_*`` (south)                                            core_clk    45%      529 ps    647 ps
``rob_*``, ``bru_*``, ``rob_quota_stall`` (east)             core_clk    65%      764 ps    412 ps
``therm_alarm``, ``scan_in`` and ``scan_out`` 0 to 6 (west)  core_clk    50%      588 ps    588 ps
``apb_*``, ``scan_in[7]``, ``scan_out[7]`` (west)            apb_pclk    50%      5.0 ns    5.0 ns
Every port in the shift mode                                 its own     50%      5.0 ns    5.0 ns
===========================================================  ==========  =======  ========  ========

The east edge is the tight one. After uncertainty and setup about 346 ps are left for the port buffer and the
wire to the capture flop, and the flush and retire decode waits for the next cycle. ``scan_en`` and ``test_mode``
are held at 0 in the functional mode. The flow alone lifts the case analysis on ``scan_en``, so that repair
buffers its net of some 5,900 pins, and leaves paths from it untimed, because it changes only while the clocks
stand.

Estimates and repair margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair before routing works on estimated wires, so its estimates have to read like the sign-off extraction. On the
first full pass global route estimated +0.2 ps of setup slack at SS and three slew misses, and the extraction of the
routed design gave -67.7 ps and 179 pins over the limit. Matching the nets of both databases by name showed where
the estimate fell short. Global route puts 10% to 21% less wire on M4 to M7 than the detailed router does, the
router uses two to three and a half times the V2 to V6 cuts that global route counts, and M7 extracts 17% above the
kit's figure. We therefore fitted the per-layer capacitance used at global route, the V2 to V6 cut resistance and
the placement wire figures to that extraction (flow/wire_rc.tcl). The comparison is in the run record "Closure of
the first full pass".

=================================================  ======================  ======================
Global-route estimate against extraction, SS       Kit's RC                Fitted RC
=================================================  ======================  ======================
Estimate less extraction, 20 worst paths           +62.8 ps (sd 27.0)      +4.3 ps (sd 16.7)
Estimate less extraction, 500 worst endpoints      +39.3 ps (sd 23.7)      -6.5 ps (sd 16.0)
Estimated over extracted slew, 179 slew pins       0.82                    0.94
=================================================  ======================  ======================

What is left is spread rather than bias, and it comes from via chains that no per-layer figure captures. The
repair steps therefore keep margins that cover it, and the ECO stage on the routed database takes the rest.

=============================  ==========================================  =============================================
Margin                         Value                                       Reason
=============================  ==========================================  =============================================
Setup, placement and tree      30 ps                                       placement estimates read the worst paths 17 ps
                                                                           optimistic with a spread of 26 to 38 ps
Setup, global route            25 ps                                       covers 111 of the 113 extracted violators
Slew                           15%                                         global-route slew reads 14% low on one pin
                                                                           in twenty of those over the limit
Capacitance                    15%                                         one net in ten of 10 um or more extracts 15%
                                                                           above its estimate
=============================  ==========================================  =============================================

SRAM and sensor derate
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have one typical Liberty view, which stands in at SS and FF. Their cell delays therefore carry twice the
standard derate, and every timing figure that passes through an SRAM is an estimate. The sensor's views give the
same specification figures at every corner, so they are derated alike.

============================================  =======  =======  ===================================
Cells                                         Early    Late     Example at SS, late
============================================  =======  =======  ===================================
Standard cells and nets                       0.95     1.05
``fakeregfile_64x64``, ``fakeregfile_32x46``  0.90     1.10     read 218 ps in the view, 240 ps
``thermal_sensor``                            0.90     1.10     clock to output 400 ps, 440 ps
============================================  =======  =======  ===================================

Crossings
~~~~~~~~~

Each crossing named under "Clocks, resets and modes" is bounded from its source register or pin to its first
register in the other domain, and in the shift mode the bound becomes one shift period. The bound only has to keep
the wire short, because the single-bit crossings enter two-flop synchronizers and the two words are held stable
for at least two cycles of the receiving clock before they are captured.

=============================================  ===========================================================
Crossing                                       Constrained from, to
=============================================  ===========================================================
Resets                                         ``core_rst_n`` and ``apb_presetn`` pins, to any register
Quota and counter requests and acknowledges,   any source, to the first stage of each synchronizer
sensor alarm, core reset status
Quota pair                                     ``u_apb_regs.quota_data``, to registers on core_clk
Counter set                                    ``u_apb_regs.counter_data``, to registers on apb_pclk
=============================================  ===========================================================

RTL freeze
----------

The RTL was first frozen at commit 8c3cdaa. The routed reports of the first full pass called for two changes, and
the RTL is frozen again at commit 080776e. The worst setup path at SS started at the flush snapshot ID flops,
whose outputs drove the read addresses of all sixteen banks on both sides of the die as well as the snapshot
select and distance logic, so the ID is now captured once for the logic and once per thread for its banks. While
shifting, the SRAM enables came from scan flops, so the wrappers now hold them off while ``scan_en`` is high.
Cycle behaviour is unchanged. From here an RTL change needs a reason from a sign-off report, a review finding or a
failing test, and the reason goes into the commit and into runs/. Line and branch coverage (both 100%, against the 90% bar)
run in CI on every landing, beside the bench and the mutants.

The frozen netlist sets the outline at 48% starting utilization and 3:2, which the specification's limits can hold
as a goal:

==========  ==========  ===========  ============
Outline     Width (um)  Height (um)  Area (um2)
==========  ==========  ===========  ============
Core        174.96      116.64       20,407.3
Die         177.12      118.80       21,041.9
==========  ==========  ===========  ============

Release 1.2: quota rebalancing as a functional ECO
--------------------------------------------------

Release 1.2 adds dynamic quota rebalancing ("Quota rebalancing (release 1.2)" specifies it) to the signed-off
release 1.1 database as a functional ECO. The frozen RTL, bench and flow scripts stay as they are, so ``make``
still rebuilds release 1.1 exactly. The change lives in eco/balance.patch (RTL, reference model and bench), which
make applies to a copy of the sources under build/eco_balance/src, and the ECO is a scripted stage on the final
database that make rebuilt.

Logic
~~~~~

``rat_quota_balance`` (instance ``u_quota_balance``) sits between the core's base copy of the quota pair and the
free list. It holds the lend, its borrower, the previous lend, the hold and the quota sum in flops, and computes
the next effective pair from the lender's occupancy and groups in flight. The effective pair itself is held in
the release's quota copy flops (``quota``), which the free list's own compare already reads, so that compare is
the release's logic unchanged. Their clock gate opens in every cycle in which E can change, and the base pair
moves to new flops beside the handshake. A lend never passes 511 - Q of its borrower, so that E fits the nine
bits of a quota copy field. The pair check stands in the free list with the same depth as the own compare, so the
late R2 destination count still passes only the final comparator.

The pair check joins the ready flops' and the quota stall flops' next-state logic through instanced kit AND2 and
OR2 cells, and the new APB registers join the response registers the same way. Synthesis cannot merge logic
across a kit cell, so the release's next-state logic stays whole ahead of these cells and the ECO's cone step
finds it in the release. BALANCE joins the quota word as its top bit, and EFFECTIVE0 and EFFECTIVE1 join the
counter set at its top end, so the existing bits keep their indices and their register names.

=========================================  ==========  =========================================================
Registers                                  Flops       Clock
=========================================  ==========  =========================================================
``u_quota_balance`` (lend, borrower,       30          core_clk, ungated: a new clock gate would need a branch
previous lend, hold), ``quota_total``                  of the released tree
``quota_base``, ``balance_enable``,        20          core_clk, ungated with the capture as load enable
``quota_changed``
``quota_captured``, ``quota_data[18]``     2           core_clk, and apb_pclk on the quota data's gate
``u_apb_regs.balance_register``            1           apb_pclk, ungated with a load enable
``counter_data[27..44]``,                  36          the counter handshake's existing gates
``counter_copy[27..44]``
=========================================  ==========  =========================================================

We judged the admission path with the pair check before the ECO by running the patched RTL through the frozen
flow to placement in a folder of its own (run eco_balance_trial): the ready flops kept +40.9 ps of setup at SS
against +53.0 ps in release 1.1, above the 30 ps placement margin, so the compare needed no rearranging. With
the patch reshaped, the ECO's own placement (run eco_balance_k) reads the ready and quota stall flops at +28 ps
or more by placement estimates. Its worst paths are the new E logic into the quota copy flops, at -15.5 ps,
since the spread runs that logic across the die.

ECO stage
~~~~~~~~~

``make eco-balance`` patches a copy of the sources, synthesizes it with the release's unchanged script, and then
works on the release's final database. The cone step matches registers by name and finds the new registers and
those whose next-state function changed, by a structural signature of each cone, random patterns and a Yosys
proof in turn. It copies the fan-in cones of those registers from the patched netlist, stopping at ports, macro
pins, registers and any release net proven to compute the same function. The stage then points the changed
registers at their new cones, gives each new flop the clock leaf of its nearest register on the same clock or
clock gate, sweeps the gates left without loads, and splices each new flop into the nearest chain of its clock.
New cells are spread by incremental global placement with every release cell locked. That placer starts
them at the core's centre and spreads them over the free space of the whole die (design review, row B46), with
every 10 um square whose release cells carry 1,850 signal pins or more closed to them, since the router stalls
there. New flops, and new cells whose pins centre on a closed square, stay at the centres of their pins, and a
new flop joins its chain after a flop of its own clock leaf.
Repair then touches only new cells and the release cells on changed nets, once before legalization and once
after it, at the placement margin. A second make stage routes only the nets whose pins changed, and every other
release net keeps its wires and guides unless the detailed router has to move it. M4 to M7 route at half the
release's hold-back, and M2 and M3 keep theirs for pin access. The stage stops above 1,000 router markers. The
release's own two ECO rounds then repair setup, slew and hold on the extracted database and route what they
change, and the release's final and GDS stages add fill, the M9 supply pins and the GDS, all unchanged and in the
ECO's build folder.

The ECO's own targets follow from the patch. The patched synthesis is 669 cells and 95 flops above the
release's, and a fifth more for repair buffers gives at most 1,000 cells added. A new cell joins about one and a
half nets that were not there before or changed their pins, so at most 1,500 nets are routed again. Only new and
resized cells move, so no release cell moves. These stand as goals in the ECO level's configuration.

The stage does not reach them. The reshaped patch keeps the release's admission logic whole, and the cone step
copies 1,526 gates, but the patched synthesis itself is 1,477 cells above the release's, since the E logic is
summed in parallel for timing, and repair adds several hundred more. With the squares of most release pins closed
to the new cells, the changed nets route among the kept release wires to 0 markers (runs eco_balance_l and
eco_balance_m), while the new logic, spread over the rest of the die, misses setup by 562 ps once extracted, and
the new counter flops miss hold by 152 ps. The run record "Rebalancing ECO on the released database" gives each run and what we would
try next.
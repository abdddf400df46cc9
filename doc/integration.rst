Olkhon-RAT integration notes
============================

Olkhon-RAT goes to chip integration as one flat hard block, placed once in each of the 64 cores. It holds 16
snapshot SRAMs, 4 history log SRAMs and the thermal sensor, and its own power grid takes M8 and M9. These notes
say what integration receives, what each view rests on, and how the block is placed, fed and timed. The sensor has
a note of its own ("Thermal sensor placement and supply").

Unless a row says otherwise, figures come from the routed database of release 1.1, run closure_second, which
signoff passes in full and run release_clean rebuilt from an empty build folder with the same figures. Release 1.2
(quota rebalancing) has no routed database yet, so release 1.1 is what integration receives. Release 1.2 changes
no port, pin or budget, only registers and admission behind the ports (interface specification, "Changes in
release 1.2").

Hand-off views
--------------

Every view is written from the final routed and filled database, ``final.odb`` in the flow's build folder
(build/flow, or the folder that ``FLOW_BUILD`` names). ``make gds`` writes the GDS there and ``make
views-release-1.1`` writes the rest into its views folder (``make views`` does the same for the ECO's database of
release 1.2, in build/eco_balance/flow). make writes a view again whenever that database or the view's script changes.
Only the sensor's views are committed, in views/ of the repository.

===========  =================================  ==============================================  =====================
View         File                               Rests on                                        Read back in
===========  =================================  ==============================================  =====================
Layout       ``final.gds``                      the kit's cell layouts, with empty SRAM and     KLayout, against the
                                                sensor cells                                    LEF
Abstract     ``views/olkhon_rat.lef``           pins and grid of the database, every layer      OpenROAD, block
                                                blocked                                         placed in a wrapper
Timing, SS   ``views/olkhon_rat_ss.lib``        SS libraries, extracted parasitics, built       OpenROAD, in the same
                                                clock tree                                      wrapper
Timing, FF   ``views/olkhon_rat_ff.lib``        the same at FF                                  the same
Early, SS    ``views/olkhon_rat_ss_early.lib``  the SS model with the early clock-to-output in  the same, as the
                                                its output tables                               minimum library
Early, FF    ``views/olkhon_rat_ff_early.lib``  the same at FF                                  the same
Netlist      ``views/olkhon_rat.v``             the database without physical-only cells        OpenSTA
Parasitics   ``views/olkhon_rat_ss.spef``       OpenRCX with the kit's extraction rules         OpenSTA, per corner
             ``views/olkhon_rat_ff.spef``
Constraints  ``views/olkhon_rat.sdc``           the functional mode, with the built clock tree  OpenSTA
Sensor       ``thermal_sensor*``                the project's own LEF and Liberty at SS, TT     with the block
                                                and FF
===========  =================================  ==============================================  =====================

Each view is read back once in the tool that uses it, by its own script under scripts/ (``views_gds.py``,
``views_abstract.tcl``, ``views_netlist.tcl``), and ``views_compare.py`` holds the model's port timing against the
block's own. The run record "Hand-off views read back" gives the results, the differences and what was not read.

Layout
~~~~~~

KLayout streams the final database with the platform's layer map and technology file. Every standard cell stays an
instance of the kit's own cell layout, from its LVT, RVT and SLVT libraries. The kit has no layout for its
fakeregfile SRAMs, and the analog team delivers the sensor as LEF and Liberty only. ``fakeregfile_64x64``,
``fakeregfile_32x46`` and ``thermal_sensor`` are therefore empty cells in the GDS that keep their instances' names,
places and orientations, and integration merges their layouts by cell name.

Each signal pin has a pin shape (datatype 251) and a text label (datatype 2) on its metal, exactly over the LEF's
pin shape. The die area is drawn on layer 235/0. The supplies have metal but no label yet, because the power grid
makes no block pins for them. Chip-level LVS needs those labels, so they must be added before the release.

The stream stage fails on any KLayout warning or error other than the DEF's unit scale, the sensor's routing
blockages and the three empty cells. A warning matters here because KLayout streams a DEF whose LEF files it can't
find, with dummy cell abstracts and without the technology's vias, and only warns.

Abstract
~~~~~~~~

The LEF macro ``olkhon_rat`` is 177.12 x 118.80 um, the die of the block. Its 423 signal pins sit at the die edge,
0.024 x 0.084 um each, on M5 at the north and south edges and on M4 at the east and west edges. VDD and VSS list the
grid's shapes from M1 to M9, the M8 and M9 straps among them. Every layer from M1 to M9 is blocked over the whole
outline, because the block's own grid takes M8 and M9 and its signals use M2 to M7.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in an OpenROAD session that has only that corner's libraries loaded. With both
corners in one session, the fast model takes its clock-to-output delays from the slow corner and would hide hold
misses at the top level. The session reads the extracted parasitics, propagates the clock tree and reads the
functional constraints with ``set_driving_cell`` left out, so the input arcs start from an ideal edge and the driver
at the top level adds its own delay. Outputs are tables over their load. The functional mode holds ``scan_en`` and
``test_mode`` low by case analysis, so these two pins have no arcs. Unused inputs and outputs tied to a constant
have no arcs either. The clock pins carry the tree's insertion delay as clock tree path arcs.

``write_timing_model`` sets the constraints' port delays, loads and derates aside while it builds the model. The
models therefore carry neither the 5% OCV derate nor the 10% derate of the single-view cells, and integration
applies its own. The command's output tables take the driver's delay at the block's whole net load off each figure
and add its delay at the table's load back, which drops the block's own output wire, and it times outputs on their
late paths alone. The flow therefore times every output again at each load of the table, on its late and on its
early path, with the block's parasitics and without the derate (flow/model_outputs.py). The late figures go into
the corner's model and the early ones into the early model beside it, which is otherwise the same model under the
library name ``olkhon_rat_ss_early`` or ``olkhon_rat_ff_early``. An output's early figure lies below its late one
by the spread of the paths that reach it, over 100 ps at FF on ``dec_ready`` and ``dsp_valid``, whose late paths
start at flops far from the pin (run views_early). The top level therefore times setup against the corner's model
and hold against its early model. In OpenSTA and OpenROAD that is::

    read_liberty -max olkhon_rat_ff.lib
    read_liberty -min olkhon_rat_ff_early.lib

Both models carry the same input arcs. The run record "Hand-off views read back" compares both with the block's
own timing, port by port.

Some outputs reach their pin from a buffer well inside the block. In run closure_full, the routed database that
release 1.1 starts from, ``dsp_uop_valid[0]`` has a BUFx2 driving 18 fF of wire with 74 ps of wire delay, and its
edge at the pin is 266 ps at SS into the 8 fF load of the constraints. The model's transition tables carry these
figures, so the top level sees them.

The SRAMs' Liberty is the kit's typical view, which stands in at SS and FF. Every SRAM figure in the block's timing,
and in these models, is therefore an estimate. Timing through the sensor rests on the project's own views.

Parasitics and netlist
~~~~~~~~~~~~~~~~~~~~~~

OpenRCX extracts the routed database with the kit's rules. ASAP7 has a single set of extraction rules, so the SS
and FF files are identical apart from their date line. Both are delivered so that each corner has its named pair
of model and parasitics.

The netlist leaves out the tap, filler and decap cells, which have supply pins alone. The GDS holds them. Nets
without a load (unused inputs, unread SRAM outputs and the clock tree's dummy loads) carry no parasitics.

Constraints
~~~~~~~~~~~

The SDC is written from the functional mode with the clock tree built. Clocks are propagated, and the input and
output delays count from the mean clock arrival of the tree through a reference pin inside the block. The file
keeps the derates and the bounds on the clock domain crossings. The derates name their cells through a wildcard
library, so the file reads at any corner. The scan shift mode is not part of the hand-off.

Placing the block
-----------------

The pins follow the core's data flow, and the block is placed in R0 alone. Decode is to the north, dispatch to the
south, the reorder buffer and the branch unit to the east, and the APB bus, the sensor alarm and scan to the west.
``core_clk`` and ``core_rst_n`` enter within 4 um of the middle of the north edge.

======  ========================================================  =====  =====
Edge    Ports                                                     Pins   Layer
======  ========================================================  =====  =====
North   ``dec_*``, ``core_clk``, ``core_rst_n``                   126    M5
South   ``dsp_*``                                                 178    M5
East    ``rob_*``, ``bru_*``                                      17     M4
West    ``apb_*``, ``therm_alarm``, ``scan_*``, ``test_mode``     102    M4
======  ========================================================  =====  =====

The block's origin must sit on a multiple of 8.64 um in both directions from the chip's track origin, which is a
common multiple of every routing pitch from M1 to M9, the 0.054 um site and the 0.27 um row. The pins then land on
the chip's M4 and M5 tracks. The read-back wrapper places the block at (17.28, 17.28) um. The chip routes nothing
over the block, on any layer, and reaches each pin from outside the outline.

Standard cells must keep clear of the block's edge. The abstract blocks M1 to M3 right up to the outline, and with
cells placed against it the router left M2 spacing faults between their wires and the obstruction. The wrapper
keeps cells 2 um away and then routes every pin cleanly.

Feeding the block
-----------------

The chip feeds the block through bumps straight onto its M9 straps, and it draws its supply from nowhere else.
The IR figures hold only for the bump pattern of the plan ("Bumps and IR drop"), at these positions from the block's
origin:

========  ===========================================  ========================  ====================
Rail      Bump columns, x (um)                         Rows, y (um)              Pad
========  ===========================================  ========================  ====================
VDD       10.44, 60.44, 116.68, 166.68                 9.4, 59.4, 109.4          16 um, on M9 straps
VSS       35.44, 88.56, 141.68                         9.4, 59.4, 109.4          16 um, on M9 straps
========  ===========================================  ========================  ====================

The block's grid ends on a vertical M9 mesh over a horizontal M8 mesh, 2 um straps in pairs 1 um apart, a pair
every 6 um on both layers. Each M9 strap is a pin of its net in the LEF and carries a label in the GDS. A bump that
lands off these straps, or a chip strap across the block on M8 or M9, changes the block's drop.

Sign-off's power check gives the block 131.5 mW with the bench's sustained workload, 122.7 mW of it in the SRAMs (an
estimate from the typical-only SRAM Liberty plus the specification's macro power). Static drop is held to 2.5% of 0.63 V on each
rail within the block. In the chip, the drop from the bumps to the block's M9 adds to it, so the chip's budget for
the rail above the block is the specification's total less the block's share. Release 1.1 reads 1.75% on VDD and
2.09% on VSS (run closure_second).

Port budgets
------------

The constraints give the outside of the block a share of the period at each edge, as input delay and as output
delay alike, with minimum delays of zero. Inside, each input reaches a flop near its pin and each output leaves a
flop. The chip must meet the outside share under the same environment: a BUFx4 driving each input and at most 8 fF
on each output.

===========================================================  ==========  =======  ========  ========
Ports                                                        Clock       Share    Outside   Inside
===========================================================  ==========  =======  ========  ========
``dec_*`` (north)                                            core_clk    40%      470 ps    706 ps
``dsp_*`` (south)                                            core_clk    45%      529 ps    647 ps
``rob_*``, ``bru_*``, ``rob_quota_stall`` (east)             core_clk    65%      764 ps    412 ps
``therm_alarm``, ``scan_in`` and ``scan_out`` 0 to 6 (west)  core_clk    50%      588 ps    588 ps
``apb_*``, ``scan_in[7]``, ``scan_out[7]`` (west)            apb_pclk    50%      5.0 ns    5.0 ns
===========================================================  ==========  =======  ========  ========

The shares count from the mean clock arrival at the block's registers. For ``core_clk`` that arrival is 329 ps
after the clock pin at SS and 190 ps at FF, and for ``apb_pclk`` 238 ps and 141 ps (``make metrics``). The models
state each port's own setup and hold figure and its late and early clock-to-output against the clock pin, and the
run record "Hand-off views read back" compares them with the block's timing.

Clocks and resets
-----------------

============  ========  ====================================================================================
Pin           Period    Notes
============  ========  ====================================================================================
core_clk      1176 ps   enters at the middle of the north edge. Insertion delay 275 to 378 ps at SS and 154 to
                        222 ps at FF over 5,479 register and SRAM clock pins.
apb_pclk      10 ns     enters on the west edge, asynchronous to core_clk. Insertion delay 219 to 249 ps at SS.
core_rst_n    none      active low, synchronized in the core domain
apb_presetn   none      active low, synchronized in the APB domain
============  ========  ====================================================================================

The two clocks are asynchronous. Every crossing inside the block goes through a two-flop synchronizer or a
handshake, so the chip times no path between them. The chip's clock tree treats each clock pin as one sink with the
block's insertion delay, which the models carry. Both resets are asserted and released through two-flop
synchronizers in their own domain, with no asynchronous clear, so the block sees a reset only at the second edge of
its own clock. Each clock must therefore run for the reset's minimum length (interface specification, "Resets"),
which also says what a reset of one domain alone does and when a clock may stop. ``scan_en`` and ``test_mode``
are held low in functional operation.

What the integrator must not change
-----------------------------------

- The orientation (R0) and the outline, which fix the pin sides that the core's floorplan is built around.
- The bump pattern over the block and its pads on the M9 straps, and any chip wiring over the block. The block's
  IR drop and its abstract assume both.
- The port environment of the budgets: the outside share of each edge, a BUFx4 drive and at most 8 fF of load.
- The functional mode's case analysis on ``scan_en`` and ``test_mode``.
- The sensor's views. When the analog team delivers its own LEF and Liberty, the block is implemented and signed off
  again with them, because the sensor's keep-out, pins and timing come from the project's views.

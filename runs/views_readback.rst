Hand-off views read back
========================

The first full pass wrote every hand-off view, but nothing had read them back as an integrator would (run record
"First full pass", what was not run). This run reads each view once in the tool that uses it, compares the Liberty
models' port timing with the block's own timing at the same ports, and shows each reader failing on a bad view.

The views are those that ``make views`` wrote from build/flow/final.odb of run first_full_pass (commit 2d57070),
with the GDS of ``make gds`` from the same database. The command was::

    scripts/views_check.sh build/flow build/views_check

It ran every step on one thread, one after the other, and took 24 minutes, 20 of them in the wrapper's detailed
routing. It ended with ``views_check: 4 failed``. The wrapper at SS was then run again with a keep-out around the
block (below), and that run's routing is the one given here.

Readers
-------

=========================  =========================================  ==============================================
Script                     Views and tool                             Checks
=========================  =========================================  ==============================================
``views_gds.py``           GDS against the LEF, in KLayout            one top cell; die area equal to the LEF's size
                                                                      and every shape within it; each LEF pin with a
                                                                      pin shape over its LEF shape and its label on
                                                                      the same layer; the supplies' M8 and M9 shapes
                                                                      drawn and labelled
``views_netlist.tcl``      netlist, SPEF and SDC of each corner, in   every instance linked to a Liberty cell; every
                           OpenSTA                                    net with a load annotated; the SDC read without
                                                                      a message; no unconstrained endpoint; every
                                                                      port but the scan controls timed; port figures
``views_abstract.tcl``     LEF and Liberty of each corner, in         the LEF and the model list exactly the
                           OpenROAD                                   netlist's ports; the block placed as a fixed
                                                                      macro in a wrapper with a flop at each port,
                                                                      legal placement, clock tree, every pin with an
                                                                      arc timed through the model; at SS, routing to
                                                                      every pin without a marker
``views_compare.py``       model against the netlist figures          no model figure more than 5 ps optimistic on
                                                                      setup, hold or late clock to output
=========================  =========================================  ==============================================

Results
-------

Every view was read by its consumer. The netlist, the parasitics and the SDC read cleanly at both corners. Their
timing gives setup -67.7 ps and hold +22.5 ps at SS, the figures of signoff's slack check, and hold +3.2 ps at FF,
where signoff gave +3.8 ps. We have not traced that 0.6 ps. The LEF and both models list exactly the
netlist's 423 ports, and the block placed in the wrapper is timed through the model at every pin that has an arc.

====================  =============================  ==========================================================
Step                  Result                         Cause
====================  =============================  ==========================================================
``gds``               FAIL                           VDD and VSS have no label in the GDS
``netlist_ss``,       pass
``netlist_ff``
``abstract_ss``       FAIL, then pass with a         16 M2 spacing markers at the block's west edge
                      keep-out
``abstract_ff``       pass                           (no routing at FF)
``compare_ss``        FAIL                           ``dsp_uop_valid`` 17.8 ps and ``apb_prdata`` 5.9 ps
                                                     earlier in the model than in the block
``compare_ff``        FAIL                           ``dsp_uop_valid`` 8.1 ps earlier in the model
four bad views        each fails as it must
====================  =============================  ==========================================================

The readers' own lines::

    FAIL supply_VDD: 36 M8 and M9 shapes drawn, but no VDD label in the GDS
    FAIL supply_VSS: 38 M8 and M9 shapes drawn, but no VSS label in the GDS
    PASS signal_pins: 423 LEF pins each with its label and shapes on the same layer
    INFO unwired_pins: 25 pins reach no wire in the GDS, first ['apb_paddr[0]', 'apb_paddr[1]', ...]
    PASS parasitics: every loaded net annotated from olkhon_rat_ss.spef, 375 drivers without a load
    PASS check_setup: no unconstrained endpoint, unclocked register, loop or clock fault
    PASS port_paths: every port timed but scan_en, test_mode and 46 unused or tied ports
    PASS model_arcs: every block pin with an arc is timed through the model, 46 pins without an arc
    FAIL routing: 16 router markers, 0 block pins unrouted
    FAIL dsp_uop_valid clock to output, late: the model is 17.8 ps below the block

Supply labels
~~~~~~~~~~~~~

Each signal pin has its pin shape and label on the LEF's layer, and the die area matches the LEF's 177.12 x
118.80 um. VDD and VSS have metal on M8 and M9 over every shape that the LEF lists there, but no text, because the
DEF has no supply pins: the power grid stage makes no block pins, and the abstract takes its supply shapes from the
special nets. Chip-level LVS needs the two labels. Giving the core grid's M9 straps block pins in the power grid
stage (the ``-pins`` option of ``define_pdn_grid``) would put VDD and VSS into the DEF and so into the GDS. This
was not tried in this run.

The 25 pins without a wire are the unused APB inputs, ``apb_paddr[1:0]`` and ``apb_pwdata[31:9]``. The 46 ports
without a timed path or a model arc are those and the 21 read data bits that are tied low.

Routing in the wrapper
~~~~~~~~~~~~~~~~~~~~~~

The wrapper puts the block at (17.28, 17.28) um in a 211.68 x 153.36 um die, a flop on the port's clock between
each of the block's data pins and a wrapper pin on the same edge, a clock tree, and routes on M2 to M7 for three
passes. In the first run the flops stood right against the block, and 16 markers were left after the third pass,
all M2 spacing between a wrapper wire and the block's M2 obstruction at its west edge::

    violation type: Metal Spacing
        srcs: inst:u_block net:scan_out[0]
        bbox = (17.2670, 88.8660) - (17.2800, 88.8840) on Layer M2

The abstract blocks M1 to M3 right up to the edge, so a cell placed against the block leaves its wires within the
spacing rule of the obstruction. The wrapper now keeps cells 2 um from the block, and integration has to do the
same (integration notes, "Placing the block"). The wrapper at SS was run again with the keep-out, alone::

    env FLOW_BUILD=build/views_check VIEWS_CORNER=ss VIEWS_DIR=build/flow/views VIEWS_OUT=build/views_check \
        VIEWS_ROUTE=1 openroad -no_init -no_splash -threads 1 -exit scripts/views_abstract.tcl

    [INFO DRT-0199]   Number of violations = 271.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    PASS routing: every connected block pin routed to its flop, no router marker

==========================  ===================  ===================
Wrapper at SS               Cells at the edge    2 um keep-out
==========================  ===================  ===================
Markers after pass 0        160                  271
Markers after pass 1        16                   8
Markers after pass 2        16                   0
Wire length                 17,156 um            17,224 um
Setup slack in the wrapper  +446.3 ps            +448.6 ps
Hold slack in the wrapper   -35.6 ps             -35.9 ps
==========================  ===================  ===================

Each pass took about seven minutes on one thread, most of it in the router's workers over the block, where there
is nothing to route.

Port timing of the models against the block
-------------------------------------------

``views_netlist.tcl`` gives each port's figures twice. The first time it reads the delivered SDC as it is, with its
5% derate, 35 ps and 10 ps of uncertainty and the BUFx4 on every input. The second time it works under the
conditions that the model is built in: no input driver, derate or uncertainty, and every port delay zero from the
ideal edge of the port's clock. An input's setup figure is how long before the capturing edge at the clock pin its
data must arrive, and its hold figure how long after the edge it must stay. An output's figures are its late and
early arrival after the launching edge at the clock pin, with the SDC's 8 fF load. The tables give the worst bit
of each group, and the difference is the model less the block, bit by bit. The tables condense
build/views_check/compare_ss.tsv and compare_ff.tsv, which ``views_compare.py`` wrote.

At SS (ps):

============================  ==============  ========  ========  =================  =========
Ports                         Figure          Model     Block     Model less block   With SDC
============================  ==============  ========  ========  =================  =========
``dec_*`` inputs              setup           201.1     201.1     0.0                230.5
                              hold            210.8     210.8     0.0                276.5
``dsp_ready``                 setup           238.8     238.8     0.0                281.3
                              hold            196.2     196.2     0.0                252.1
``rob_*``, ``bru_*`` inputs   setup           -102.0    -102.0    0.0                -68.7
                              hold            208.4     208.4     0.0                265.2
``apb_*`` inputs              setup           526.6     526.6     0.0                577.2
                              hold            76.7      76.7      0.0                115.3
``scan_in``                   setup           -61.7     -61.7     0.0                -44.1
                              hold            209.9     209.9     0.0                275.2
``dec_ready``                 output, late    959.7     942.1     +17.6 to +22.3     1034.6
                              output, early   787.4     563.2     +193.7 to +396.5   574.1
``dsp_*`` outputs             output, late    800.5     800.0     -17.8 to +22.1     885.4
                              output, early   395.1     346.4     +17.1 to +276.5    366.0
``rob_quota_stall``           output, late    511.7     496.5     +15.2 to +17.7     566.6
                              output, early   419.0     381.7     +37.3 to +37.8     401.7
``apb_*`` outputs             output, late    432.8     420.9     -5.9 to +15.8      488.6
                              output, early   334.7     299.3     +17.7 to +36.0     322.2
``scan_out``                  output, late    626.9     610.8     +12.2 to +19.5     684.2
                              output, early   459.2     432.4     +26.8 to +45.6     451.5
``therm_alarm``               output, late    485.2     483.5     +1.7               553.1
                              output, early   485.2     458.2     +27.0              474.4
``core_rst_n``                setup           -227.5    73.5      -301.0             109.0
============================  ==============  ========  ========  =================  =========

At FF (ps):

============================  ==============  ========  ========  =================  =========
Ports                         Figure          Model     Block     Model less block   With SDC
============================  ==============  ========  ========  =================  =========
``dec_*`` inputs              setup           70.3      70.3      0.0                109.1
                              hold            134.6     134.6     0.0                168.1
``dsp_ready``                 setup           139.4     139.4     0.0                191.2
                              hold            134.9     134.9     0.0                167.1
``rob_*``, ``bru_*`` inputs   setup           -90.7     -90.7     0.0                -47.8
                              hold            139.6     139.6     0.0                171.2
``apb_*`` inputs              setup           241.9     241.9     0.0                290.9
                              hold            48.3      48.3      0.0                71.3
``scan_in``                   setup           -54.8     -54.8     0.0                -22.0
                              hold            137.1     137.1     0.0                173.1
``dec_ready``                 output, late    530.8     521.1     +9.7 to +10.1      564.1
                              output, early   434.7     308.1     +100.0 to +222.7   307.5
``dsp_*`` outputs             output, late    431.5     431.2     -8.1 to +10.0      469.7
                              output, early   221.9     202.8     +3.4 to +136.9     206.4
``rob_quota_stall``           output, late    290.0     281.5     +8.3 to +8.5       312.6
                              output, early   241.4     224.9     +16.5 to +17.0     228.5
``apb_*`` outputs             output, late    250.0     244.5     -2.7 to +7.4       270.7
                              output, early   192.4     177.2     +5.6 to +15.2      181.5
``scan_out``                  output, late    365.3     358.3     +5.2 to +8.6       392.1
                              output, early   274.1     257.4     +16.7 to +24.1     256.8
``therm_alarm``               output, late    285.8     285.0     +0.8               316.3
                              output, early   285.8     275.7     +10.1              276.7
``core_rst_n``                setup           -142.5    45.7      -188.2             59.8
============================  ==============  ========  ========  =================  =========

What the comparison shows:

- The input figures of both models equal the block's own to 0.1 ps under the model's conditions, at every input.
- The late clock-to-output figures follow the output's last net. Where the port buffer sits at its pin, the model
  is up to 22.3 ps later than the block at SS (10.1 ps at FF), which is pessimistic and safe. Where the buffer
  drives a long wire to its pin, the model comes out earlier than the block: ``dsp_uop_valid[1]`` by 17.8 ps at SS
  and 8.1 ps at FF (15.0 fF and 3.2 kOhm of wire in the SPEF), and ``apb_prdata[2]`` by 5.9 ps at SS (10.3 fF,
  1.7 kOhm). ``dec_ready[1]``, 22.3 ps pessimistic, has 0.2 fF. The model seems to keep the wire's capacitance and
  lose part of its resistive delay. We have not traced this inside ``write_timing_model``. Until it is, the top
  level should carry about 20 ps of margin on block outputs at SS, or the flow should place each output buffer at
  its pin, which would also serve the block's own budgets.
- Each output has a single clock-to-output arc in the model, its late figure. The block's early figures are up to
  396.5 ps earlier at SS and 222.7 ps at FF, so a hold check at the top level through the model is optimistic by
  that much. ``dec_ready`` and ``dsp_valid`` have the largest gap, because their early and late paths differ
  most. The gap on the other outputs is 17 to 67 ps at SS. This is listed and not held, since a Liberty arc
  carries one figure. The top level has to add a hold margin on these ports or time them with the netlist.
- The delivered SDC adds its derate, uncertainty and input driver on top, about 30 ps on setup and 60 ps on hold
  at SS. The model leaves all three to the integrator.
- The resets are bounded inside the block by a maximum delay that ignores clock latency. The model can only state
  a setup arc, which comes out about 300 ps looser than that bound at SS for ``core_rst_n``. Both resets are
  asynchronous at the pins and released through synchronizers, so this is listed and not held.

Bad views
---------

``tests/cases/views_port_removed.py`` writes the SS model without ``dec_valid`` and the LEF without ``dsp_valid``,
and ``tests/cases/views_spef_net_removed.py`` writes the SS parasitics without the net of ``dec_valid``. Each
reader has to fail on them with the check named, and each did::

    pass views_lib_port_removed: FAIL lib_ports: olkhon_rat_ss.lib against 423 netlist ports: missing {dec_valid} (1)
    pass views_lef_pin_removed: FAIL lef_ports: olkhon_rat.lef against 423 netlist ports: missing {dsp_valid} (1)
    pass views_gds_against_lef_pin_removed: FAIL signal_pins: 1 faults, ... 1 GDS labels name no LEF pin ['dsp_valid']
    pass views_spef_net_removed: FAIL parasitics: 1 drivers of loaded nets without parasitics in olkhon_rat_ss.spef,
        first dec_valid

What was not read
-----------------

- The GDS holds no layout for the SRAMs and the sensor, so KLayout checked the pins and outline alone. It ran no
  DRC or LVS of its own here, which sign-off does.
- The TT corner and the shift mode have no hand-off view, so nothing was read for them.
- The wrapper has no hold repair, so its hold slack (-35.9 ps at SS, -69.4 ps at FF) only shows that the model's
  hold arcs are read. Its setup slack was +448.6 ps at SS and +731.6 ps at FF, both with the keep-out.
- Routing in the wrapper ran at SS alone, for three passes, because each pass covers the whole die. The FF
  session placed the wrapper and built its clock tree but did not route. It too was run again with the keep-out.
- The supplies' shapes below M8 were not compared with the GDS. The LEF carries no antenna data, so the chip's
  antenna check cannot see the block's pins.
- The comparison of early outputs and resets is listed and not held, as explained above.

Views of the closing run
------------------------

``make views-check`` ran again on the views of the closing run's first sign-off (run record "Closure of the first
full pass", before its second ECO round added eight input buffers), with the supply pins that the final stage now
puts on the M9 straps. It was not run again on the released views, which differ from these by those eight buffers.

- The GDS now carries the supply labels: 29 M9 pins on each of VDD and VSS, each with its label, and all 423 signal
  pins with their labels on their layers.
- The netlist and SPEF linked, annotated and timed at SS and FF with no unconstrained endpoint. The alarm path
  reaches the first synchronizer stage 3.5 ps after the sensor's pin at SS, with 703.8 ps of slack.
- The LEF abstract placed and timed in the wrapper. The Liberty models' port lists failed the first try, because
  they now list the supply pins VDD and VSS, and the read-back was changed to leave supply pins out.
- The comparison failed on 6 of 78 port groups, all on the late clock-to-output of outputs with long wires, where the
  model is below the block's own timing: ``dsp_uop_valid`` by 33.3 ps, ``dsp_dst_tag`` by 19.0 ps, ``dsp_tid`` by
  15.0 ps, ``apb_pslverr`` by 8.3 ps, ``apb_prdata`` by 7.5 ps and ``dsp_valid`` by 5.2 ps at SS (15.2 ps at most at
  FF). The cause inside ``write_timing_model`` was not traced. The integration notes ask the top level to keep
  that margin on the block's outputs.
- The bad views (a Liberty without ``dec_valid``, a LEF without ``dsp_valid``, a GDS label with no LEF pin and a
  SPEF without the ``dec_valid`` net) each failed on their named check.

Output tables timed by load
---------------------------

The late clock-to-output gap was traced to ``write_timing_model``, which takes the driver's delay at the whole net's
load off each output figure and adds its delay at the table's load back, so the block's own output wire drops out
(run record "Closure of the last two misses"). The timing-model stage now times every output at each load of the
table with the block's parasitics and writes those figures into the tables. Both models were built again from
release 1.0's final database and ``make views-check`` ran on its views: every read-back passed, the bad views
failed on their named checks, and the late clock-to-output of every output group came within 0.2 ps of the block
at SS and FF (views_check: 0 failed). The early figures and the resets are listed as before.

On the views of run closure_second (release 1.1), ``make views-check`` again failed nothing, with every late
clock-to-output within 0.2 ps of the block at SS and FF.

Early output models (run views_early, commit dadfe0d)
-----------------------------------------------------

Until this run each output of both models had one clock-to-output arc, the late one, because ``write_timing_model``
and the model stage's own timing at each load used late paths alone. A top level that times hold at FF against
the FF model then sees every output later than the block can switch it. We first tried a second ``rising_edge``
arc on each output pin, marked ``min_delay_flag``, in the same model. OpenSTA kept only the first of the two arcs
for both late and early paths (a test library gave 304.4 ps on both), so that form is not read as meant. A
separate library loaded as the minimum library is read correctly (104.4 ps early and 304.4 ps late on the same
test library), and that is the form we took.

The model stage now times every output at each load of the table on its early path as well as its late one and
writes the early model beside each corner's model, ``olkhon_rat_ss_early.lib`` and ``olkhon_rat_ff_early.lib``.
It is the corner's model with the early figures in the output tables and its own library name. The read-back
changed with it:

- ``views_abstract.tcl`` loads the corner's model with ``read_liberty -max`` and the early model with ``-min``, as
  a top level would, and checks the early model's ports too.
- ``views_compare.py`` holds each output's early figure against the block's early arrival and fails where the
  model is later, and holds the early model's input hold arcs like the late model's. Its tolerance went from 5 ps
  to 1 ps, since every figure now lands within 0.2 ps.
- A new bad view, the corner's model given as the early model, must fail the comparison at FF.

The final database is release 1.1's, rebuilt from an empty build folder on this machine with
``make final gds views-release-1.1 power-sources FLOW_THREADS=12``. The ECO stage's report read setup +4.3 ps and
hold +4.0 ps with 10 cells added and 2 threshold swaps, the figures of run closure_second, and the netlist
read-back gave setup +4.3 ps at SS and hold +4.0 ps at FF, so this is the same database. ``make
views-check-release-1.1`` then ran in 19 minutes and ended ``views_check: 0 failed``::

    PASS early_lib_ports: olkhon_rat_ff_early.lib has the 423 ports of the netlist, directions alike
    pass compare_ss
    pass compare_ff
    pass views_early_model_late_outputs: FAIL apb_prdata clock to output, early: the model is 8.0 ps above the block
    INFO wrapper_hold_ps: worst slack -66.2, no repair in the wrapper

The bad view failed on 16 output groups, worst on ``dsp_valid`` (113.3 ps) and ``dec_ready`` (98.3 ps) at FF. The
same comparison at SS gives 194.4 ps and 162.5 ps. These are the amounts by which the delivered models overstated
the block's earliest output edge. Each is the worst bit of the group, model less block, at the constraints' 8 fF.

=========================  ============  ============  ============  ============  ===================
Outputs (worst bit)        Late, model   Late, block   Early, model  Early, block  Late model as early
=========================  ============  ============  ============  ============  ===================
``dec_ready`` at FF        427.7         427.7         323.3         323.3         +98.3
``dsp_valid`` at FF        428.0         428.0         311.6         311.7         +113.3
``dsp_src_tag`` at FF      279.1         279.1         216.4         216.5         +11.7
``scan_out`` at FF         373.2         373.3         285.9         285.9         +13.1
``dec_ready`` at SS        763.4         763.4         555.9         555.9         +162.5
``dsp_valid`` at SS        754.0         754.1         542.2         542.3         +194.4
=========================  ============  ============  ============  ============  ===================

Figures are in ps from the clock pin, under the model's conditions. The early model agrees with the block to 0.2
ps at every output of both corners, as the late model does, and both models' input arcs agree to 0.1 ps.

To see that the wrapper's hold check reads the early model, we ran the FF wrapper once more in scratch with the
late model in place of the early one (``VIEWS_ROUTE=0``). Its worst hold path, from ``dsp_src_tag[28]`` into its
wrapper flop, read -54.9 ps against -66.2 ps with the early model: the early arcs reach the top level's hold check.
The wrapper has no hold repair, so neither figure says more than that.

What was not run: the ECO level's views, since the ECO has no final database (``make views`` writes them with the
same stage once it has one). The sensor's own Liberty, written from the specification's 400 ps clock-to-out,
keeps its single arc. It is an input view of the block, not a model of it. No chip-level timing was run against the new models.

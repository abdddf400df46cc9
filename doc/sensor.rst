Thermal sensor placement and supply
===================================

The analog team's thermal sensor watches the core's hot spot, which is the map tables in the middle of Olkhon-RAT.
It enters the block as the black box ``thermal_sensor``, instance ``u_thermal_sensor``, with a LEF and Liberty
written from the specification's figures: 12 x 10 um, pins on one edge, a 2 um keep-out for cells, routing blocked
over it through M4, 0.6 mW from the core VDD through its own supply pins, and a clock from ``apb_pclk`` with 150 ps
setup and 400 ps clock to output. Its 10-bit code is read over APB and its alarm is synchronized into core_clk. This
note gives the sensor as placed in the routed design, how it is fed, and the static IR drop at its pins.

Unless a row says otherwise, the figures come from the routed and filled database of run closure_second, release
1.1 (run record "Closure of the last two misses"), which run release_clean rebuilt from an empty build folder with
the same sensor distance and pin drop. Release 1.2 has no routed database yet, so its note on the sensor's pins
is still to come. Its ECO places new cells with every release cell, the sensor among them, locked.

Position
--------

The floorplan stage places the sensor at the centroid of the map table flops of a trial placement, and the
sensor then stays fixed (plan, "Thermal sensor"). Its pins face west, toward the APB registers.

=========================================  ==============================  ====================================
Item                                       Value                           Source
=========================================  ==============================  ====================================
Origin (lower left corner)                 (81.918, 43.200) um             DEF of the final database
Orientation                                R0, pins on the west edge       DEF of the final database
Outline                                    81.918 to 93.918 um in x,       DEF of the final database
                                           43.200 to 53.200 um in y
Centre                                     (87.9, 48.2) um                 ``make metrics``, sensor_distance_um
Centroid of the 1,024 map table flops      (89.5, 53.1) um                 ``make metrics``, sensor_distance_um
Distance, centre to centroid               5.2 um, limit 20 um             ``make metrics``, sensor_distance_um
=========================================  ==============================  ====================================

The centroid counts the table flops under ``u_map_table`` and those clocked through its clock gates, as placed
after routing. It lies 5 um north of the trial placement's centroid, (87.91, 48.17) um, on which the floorplan
centred the sensor.

Keep-out and routing blockage
-----------------------------

No standard cell may stand within 2 um of the sensor, and no signal may cross it below M5. The sensor's LEF and
the floorplan stage provide these, and no cell row runs through the keep-out.

=============================  ==============================================  ===================================
Item                           Area                                            Drawn by
=============================  ==============================================  ===================================
Hard placement blockage        81.70 to 97.70 um in x, 42.016 to 56.016 in y   floorplan stage
Halo                           2 um on every side                              floorplan stage
Routing obstruction, M1 to M3  the whole sensor                                the sensor's LEF
Routing obstruction, M4        all but a 0.3 um strip along the west edge,     the sensor's LEF
                               where the pins are
Routing blockage, M1 to M4     84.00 to 95.70 um in x, over the sensor's       floorplan stage
                               height
=============================  ==============================================  ===================================

M5 to M7 stay open for signals over the sensor, beside the sensor's own M5 power straps described below.

Pins and supply
---------------

The 13 signal pins (``clk``, ``enable``, ``code[9:0]`` and ``alarm``) sit on M4 tracks along the west edge, 2.0 to
6.6 um above the origin. ``clk`` hangs on a buffer of the ``apb_pclk`` tree.

The sensor brings its supplies as M4 stripes across its width, like the SRAMs. The power grid gives it a macro grid
of its own, built by the same rule as the SRAMs': M5 straps that cross every stripe, with M4 to M5 vias at each
crossing, and stacked vias from M5 to the M8 mesh.

============  ====================================================  =======================================
Rail          Sensor pin shapes (M4)                                M5 straps over the sensor
============  ====================================================  =======================================
VDD           6 stripes, 0.096 x 11.424 um, every 1.536 um          5, 0.12 um wide, at x = 83.05, 85.21,
                                                                    87.37, 89.53 and 91.69 um
VSS           7 stripes, 0.096 x 11.424 um, every 1.536 um          5, 0.12 um wide, at x = 82.86, 85.02,
                                                                    87.18, 89.34 and 91.50 um
============  ====================================================  =======================================

The sensor draws 0.6 mW, about 0.95 mA at 0.63 V, which sign-off's ir check adds as macro power.

Static IR drop at the sensor's pins
-----------------------------------

Sign-off's ir check solves each rail of the routed grid with the bump model of the plan ("Bumps and IR drop") and
writes the voltage at every instance's supply connection. ``make metrics`` (flow/metrics.tcl) reads the sensor's row
for each rail and holds it to the specification's 2.5% of 0.63 V, that is 15.75 mV.

=========================================================  ========  ===============  ===============
Run                                                        Rail      Drop at sensor   Worst on the die
=========================================================  ========  ===============  ===============
closure_second (release 1.1), the same grid                VDD       4.32 mV (0.69%)  11.0 mV (1.75%)
                                                           VSS       2.89 mV (0.46%)  13.2 mV (2.09%)
closure_full (release 1.0), grid of 2 um M8 and M9 straps  VDD       4.32 mV (0.69%)  11.0 mV (1.75%)
at 6 um                                                    VSS       2.89 mV (0.46%)  13.2 mV (2.09%)
Second full run on the first_full_pass database, bumps     VDD       9.15 mV (1.45%)  22.3 mV (3.54%)
mirrored about the middle (commit 631e566)                 VSS       2.14 mV (0.34%)  25.9 mV (4.11%)
first_full_pass, bump columns at a plain 25 um step        VDD       7.32 mV (1.16%)  20.9 mV (3.31%)
                                                           VSS       2.12 mV (0.34%)  30.3 mV (4.81%)
=========================================================  ========  ===============  ===============

The plain 25 um step had VDD columns at x = 60.4 and 110.4 um and a VSS column at 85.4 um. The mirrored model
moved the VDD column east of the sensor to 116.7 um, 27 um from its centre, so the VDD drop at the sensor grew,
while a VSS column stands within 5 um of its centre in both models. The nearest bump row is 10 um north of the
sensor. Its drop stays well within the limit on both rails in every run. On the first full pass the worst drop on
the die did not, and the wider mesh of the release halved it and the drop at the sensor as well. The SRAMs draw
122.7 mW of the 131.5 mW behind the release's figures, from the kit's typical-only Liberty plus the specification's
macro power, so every drop here is an estimate.

The analyzer gives one voltage for each instance and rail, so the figure is the drop at the sensor's supply
connection as the analyzer models it, not one per stripe. The limit is the block's own share. The chip's drop from
its bumps to the block's M9 adds to it.

Alarm path
----------

The sensor's ``alarm`` is launched by ``apb_pclk`` and enters the core clock through the two-flop synchronizer
``u_apb_regs.u_alarm_sync``, whose second stage drives the ``therm_alarm`` port on the west edge. The APB domain
samples the same alarm into the SENSOR register. The SDC bounds the wire from the sensor's pin to the first stage
by one core period (1176 ps), counted without clock latency, and leaves hold unchecked, because the two clocks are
asynchronous.

The first stage is 3.7 ps of wire from the sensor's pin at SS. The figures below come from
``scripts/views_netlist.tcl`` (its ``sensor_alarm_ps`` lines) and ``scripts/views_compare.py`` on the hand-off
views of run first_full_pass (run record "Hand-off views read back").

=====================================================  ============  ============
Item                                                   SS            FF
=====================================================  ============  ============
Arrival at the sensor's ``alarm`` pin, from the APB    684.3 ps      584.8 ps
clock edge (tree and derated clock to output)
Arrival at the first stage's data pin                  688.0 ps      588.5 ps
Slack against the 1176 ps bound                        704.5 ps      717.5 ps
``therm_alarm`` clock to output, late, in the model    485.2 ps      285.8 ps
``therm_alarm`` clock to output, with the SDC          553.1 ps      316.3 ps
=====================================================  ============  ============

``therm_alarm`` follows the sensor's alarm on the second or third core edge after the change (interface
specification, "Registers").

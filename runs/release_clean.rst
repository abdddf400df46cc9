Release 1.1 from an empty build folder
======================================

We ran ``make signoff`` at commit 70aad7b in a fresh clone whose build folder was empty, with
``FLOW_THREADS=12``, as a new user would. It took 2 hours and 1 minute, 97 minutes of it in the flow stages
(global route 19 minutes, detailed route 32, the two ECO rounds 33). Release 1.1's record rested on a build that
took its stages up to detailed routing from an earlier run, so this run is the first of release 1.1 from nothing.

Every figure came out equal to the committed runs/signoff.csv, and the project's own scripts passed::

    figures: bench_sustained_uops_per_cycle=4 bench_flush_latency_cycles=6 synth_cells=40132 die_area_um2=21042
    core_area_um2=20407 cell_area_um2=6355.9 wire_length_um=5.8057e+05 power_mw=131.52 period_ns=1.176
    setup_slack_ns=0.040055 hold_slack_ns=1.4e-05 ...
    SIGNOFF FAIL olkhon_rat (not signed off): 27 passed; failed: lock
    fail files: 1 of 2 locked files are missing or changed: signoff/olkhon_rat_balance.limits.toml

The one failure is the lock check. The locked limits of the ECO level had been added to the lock after commit
70aad7b, so that checkout lacked them. The file is in the project now, and the lock check passes from there on.

================================  ==========================  ==========================
Figure                            closure_second              release_clean
================================  ==========================  ==========================
Setup at SS                       +40.055 ps                  +40.055 ps
Hold at FF                        +0.014 ps                   +0.014 ps
Synthesized cells                 40,132                      40,132
Placed cells, SLVT share          46,123, 0.6%                46,123, 0.6%
Power                             131.52 mW                   131.52 mW
Sensor distance, pin drop         5.2 um, 0.69% and 0.46%     5.2 um, 0.69% and 0.46%
check-final, scan-sim, metrics,   pass                        pass
xcheck
================================  ==========================  ==========================

The views were built (``make views``) but ``make views-check`` was not run in this job.

Release 1.1 rebuilt on a new machine
------------------------------------

The build caches went with the machine, so before the ECO runs we rebuilt the release flow from an empty build
folder at commit 9ac6ce8 (run release_rebuild), whose release 1.1 flow scripts, RTL and constraints are those of commit
70aad7b. ``make final gds views-release-1.1 power-sources`` with ``FLOW_THREADS=12`` took 85 minutes of stage
time (global route 18, detailed route 32, the two ECO rounds 21). We then ran signoff and the project's own
scripts one by one rather than through ``make signoff``, since its ECO part had nothing to route yet::

    signoff run signoff/olkhon_rat.toml -j 3
    figures: ... setup_slack_ns=0.040055 hold_slack_ns=1.4e-05 ...
    SIGNOFF PASS olkhon_rat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make check-final scan-sim metrics xcheck: all pass (SCAN PASS: 8 chains, 984 shift cycles;
    XCHECK PASS: 142 core cycles checked; sensor 5.2 um, pin drop 0.69% and 0.46%, SLVT 0.6%)

Every figure is again equal to closure_second's. The signoff run was without ``--record``, so runs/signoff.csv
was not rewritten. ``make views-check-release-1.1`` then read release 1.1's views back at SS and FF and failed
none of its checks, and each of its four bad views failed as it must (``views_check: 0 failed``).

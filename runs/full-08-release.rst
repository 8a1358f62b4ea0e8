.. ============================================================================
.. full-08-release.rst
.. Release 1.2: both levels from a clean clone
.. ============================================================================

=====================================================
full-08: release 1.2, both levels from a clean clone
=====================================================

1. Run
======

``make -j2 signoff`` from a clean clone of commit 5f8acb1 in an empty build
folder that nothing else touched, started at 21:44 on 15 cores. Trials ran
in other clones and folders. The commit carries the hand-off corrections of
release 1.2 (design review, items H1 to H8), tried in run top-06.

The run ended at 00:44, after 3 h 00 min. The last lines of its log were::

    14 passed, 2 failed
    make: *** [flow/signoff.mk:151: signoff] Error 1

2. Same databases as the trial
==============================

The tile's databases from synthesis to global route, and its timing views,
are byte-equal to run full-07's and run top-06's. The top's databases from
its scan stage to detailed route are byte-equal to run top-06's, so the
trial's figures, its table of shortest clock-to-output times and the
stand-alone SDCs' clock figures hold for this build.

3. Sign-off in make signoff
===========================

The benches of release 1.2 draw sensor data in the drain burst, which lowers
its activity: the tile's power read 6.275 mW against the 6.499 mW that
``runs/signoff.csv`` held from run full-07, outside the record's 2%, and the
top's 71.77 mW against 73.81 mW. Both sign-offs in ``make signoff`` therefore
failed their record check, and only that check::

    SIGNOFF FAIL cds_tile (not signed off): 26 passed; failed: record; not
    applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL galatea_cds (not signed off): 27 passed; failed: levels,
    record; not applicable: lock, frozen, antenna, rebuilt, faults

The top's ``levels`` check failed because it reads the tile's sign-off in the
build folder, which had failed on its record.

The figures should have been recorded with the new benches before the run.
They were recorded from run top-06's build, whose databases equal this run's
(section 2), with ``signoff run --record`` at both levels (commit d14b92b),
while this run went on. Nothing in the build was changed or rerun.

4. Release verdicts
===================

``signoff run --release`` on both levels, from a checkout of d14b92b beside
the lock, compared the lock and the record. The checkout's build folder held
links to this run's two level folders and a sign-off folder of its own, so
that the verdicts wrote nothing into the run's folder and the top's
``levels`` check read the tile's release verdict::

    SIGNOFF PASS cds_tile: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS galatea_cds: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

5. Figures
==========

The figures of the release are given in the following table (ps unless
named; SS for setup and edges, FF for hold).

=====================================  ==================  ==================
Figure                                 run full-07         run full-08
=====================================  ==================  ==================
tile setup / hold                      +23.1 / +5.5        +23.1 / +5.5
top setup / hold                       +13.7 / +5.3        +10.0 / +4.6
flat timing setup / hold (func)        +15.0 / +5.3        +9.9 / +3.8
flat timing setup / hold (shift)       +629.7 / +8.5       +614.9 / +8.0
worst output port edge                 243                 42.6
tile clk pins against the views        --                  within 3.6
clock insertion / skew, flat, SS       491.8 / 65.2        488.6 / 62.5
port skew of ``clk`` (SS)              31.8                17.8
clock slew (TT)                        38.55               34.96
data slew (SS)                         287.1               282.1
static drop, top, VDD / VSS            0.84% / 0.79%       0.85% / 1.07%
worst tile instance drop               0.524%              0.527%
power, drain burst (TT)                73.81 mW            71.77 mW
SLVT share                             1.9%                1.8%
=====================================  ==================  ==================

The top's static drop is the sign-off's ``ir`` figure of each net over the
whole workload run. An earlier version of this table gave 1.14%, which no
result of the run's sign-off folders holds. Every sign-off of this build
(the run's own, the release verdict and the trial's) reads 0.85% on VDD and
1.07% on VSS. Power notes, section 4.2, gives the drop at the drain burst's
power.

Every project script of ``make signoff`` passed, with no rerun: the
hand-off with its table of shortest clock-to-output times (1,307 ports
within 0.5 ps), both floorplan checks, scan shift through the tile's 4
chains and the top's 37, the four-state reset, flat timing in both modes at
SS and FF, clock insertion and skew across the levels, the tile clock edge,
the stand-alone SDCs, the drop of each tile instance, the Vt mix and
utilization. The static drop table (``doc/tables/ir_drop.rst``) was written
from the release verdict's results with ``make ir-table
IR_TABLE_RUN=full-08``.

6. Not checked
==============

The sign-off's DRC judges only the windows that it draws. The power of
71.77 mW is the baseline of the power work that follows; the earlier
release's 73.81 mW came from the old draw of the drain burst.

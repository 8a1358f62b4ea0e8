.. ============================================================================
.. base-13-baseline.rst
.. Release 1.2 rebuilt as the power baseline
.. ============================================================================

==============================================
base-13: release 1.2 rebuilt as power baseline
==============================================

1. Run
======

``make -j2 signoff`` from a clean clone of commit 2f32726 (release 1.2) in an
empty build folder that nothing else touched, started at 01:46 on 15 cores
while trials ran in other clones and folders. It ended at 05:24, after
3 h 38 min, slower than run full-08 because two trial builds shared the
machine. The last lines of its log were::

    PASS utilization_top (2 s)
    16 passed, 0 failed

Both levels' sign-offs inside ``make signoff`` passed, the record check
included, because the record of commit d14b92b already held the power of
the benches of release 1.2::

    SIGNOFF PASS cds_tile: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS galatea_cds: 29 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults

The clone had no lock beside it, so ``lock`` was not applicable.

2. Same databases as release 1.2
================================

The tile's and the top's final databases are byte-equal to those of run
full-08 (and of the trial top-06). The GDS files differ only in their time
stamps: the library's and the structures' date records (108 of 2.69 million
records in the tile's GDS, 156 of 10.4 million in the top's). Every figure of
release 1.2 therefore holds for this build, and its routed databases are the
baseline of the power work.

3. Power in the burst window
============================

The sign-off of ``make signoff`` averaged the power over the whole workload
run, as releases 1.0 to 1.2 did. The burst window of power notes, section
4.1 (155.735 to 1239.767 ns), was then measured on this build with
``signoff run --only power,ir`` at both levels, from a checkout of commit
5ea89d7, each with its own ``--out``. The top's measurement took the tile at
the tile's windowed power (``power.macro_mw`` set to 7.3677 mW in that
checkout's copy of the configuration), because the top reads a hardened
block's own run only when that run passed. The results are given in the
following table (TT, mW; drop in % of 0.7 V).

=================================  ============  ============
Figure                             Whole run     Window
=================================  ============  ============
tile                               6.275         7.368
top's own cells                    21.567        25.675
total                              71.769        84.616
tile's drop, VDD / VSS             0.14 / 0.16   0.15 / 0.17
top's drop, VDD / VSS              0.85 / 1.07   0.95 / 1.29
=================================  ============  ============

The burst draws 18% more than the run's average. The top's drop on VSS at
the burst's power, 1.29%, stays within its 1.4% share. The breakdown of the
window by group and unit is in power notes, section 4.3
(``doc/tables/power_breakdown.rst``, ``make power-table
POWER_TABLE_RUN=base-13``), and the drop table at the burst's power in
section 3.3.

4. Project scripts
==================

Every project script of ``make signoff`` passed with no rerun: the
hand-off, both floorplan checks, scan shift through the tile's 4 chains and
the top's 37, the four-state reset, flat timing in both modes, clock
insertion and skew across the levels, the tile clock edge, the stand-alone
SDCs, the drop of each tile instance, the Vt mix and utilization. Their
figures are those of run full-08. The drop of each tile instance was judged
there at the whole run's power; section 3 gives it at the burst's power,
where the worst instance, ``u_tile3`` on VSS, reads 0.58% (0.72% at 1.25
times) against 2.4%.

5. Not checked
==============

The sign-off's DRC judges only the windows that it draws. The windowed
measurement ran only the power and ir checks (and placement at the tile,
for the drop table's outline); the rest of the sign-off is that of the
whole run, which does not depend on the window.

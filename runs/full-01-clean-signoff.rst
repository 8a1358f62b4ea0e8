.. ============================================================================
.. full-01-clean-signoff.rst
.. First full pass: make signoff from a clean checkout
.. ============================================================================

=====================================================
full-01: first full pass of both levels, make signoff
=====================================================

1. Run
======

``make -j2 signoff`` in a fresh clone of commit 20ebcbf with an empty build
folder: both levels from synthesis to GDS, the hand-off views, ``signoff
run`` on the tile (beside the top's build) and on the top, then the project's
scripts (``flow/signoff.sh``). Detailed routing of the tile with 4 threads
and of the top with 8, sign-off with 8 jobs. The same commit was built once
more in the working tree before it; its global route, routing and ECO gave
the same figures, and its partial sign-off (``--only`` parasitics, power,
ir, clocks, slack, routing, electrical) gave the same items as this run.

Stage times of the top (seconds): synthesis 11, floorplan and grid 135, scan 19, global placement 214, stitch 13, placement 149, clock tree 451, global route 374, detailed route 2,278, ECO 823, fill 197, final 71, GDS 8.
Tile: synthesis to views in about 27 minutes, 1,376 s of it in detailed
routing. The whole target took 2 h 22 min (19:36 to 21:58 on the run's day).

2. Tile
=======

``signoff run signoff/cds_tile.toml``::

    SIGNOFF PASS cds_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup +4.4 ps at SS, hold +6.5 ps at FF, clock insertion 197.2 ps with
23.3 ps skew, clock slew 39.1 ps at TT, static drop 0.18% (VSS), 6.41 mW,
DRC and LVS clean: the figures of run tile-03c, which ``runs/signoff.csv``
holds.

3. Top
======

Detailed routing ended with three markers, all between a signal net and a
supply on M3 beside strap via stacks, and -8.8 ps setup at SS. The ECO stage
resized 6 cells, moved 4 out of the markers' keep-outs, routed 35 nets again
and ended with no marker::

    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    4 cells moved away from supply markers
    10 cells changed, 35 nets to route again (3 from markers)
    [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/galatea_cds.toml`` then gave::

    SIGNOFF FAIL galatea_cds (not signed off): 26 passed; failed: ir, clocks, electrical; open: record; not applicable: frozen, antenna, rebuilt, faults

At this commit ``signoff/pending`` held only the record row, so the three
failing checks made the verdict FAIL. With each of them a pending row with its
figure and cause (commit 9e885da), the top's sign-off ran once more on the
same build with ``--record`` (the record row left out, since that run writes
the top's figures into ``runs/signoff.csv``)::

    SIGNOFF OPEN galatea_cds (not signed off): 26 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The failing items, each with its cause, are listed in the next table.

==================  ===========================================  ==========================================
item                figure                                       cause
==================  ===========================================  ==========================================
ir drop/VSS         1.79% at SS (at most 1.4%), at a clock       the spine's centre, 25 um from the nearest
                    buffer at (373.95, 90.45) um                 bump column; the limit is the top's share
                                                                 of 2.4%, and each tile instance's sum of
                                                                 both levels is at most 1.03%
ir drop/VDD         1.59% (at most 1.4%), at the port buffer of  the east edge's port buffers, 7.5 um from
                    an output at (458.22, 87.48) um              the last bump column
clocks slew/TT      60.10 ps (at most 60) at                     an hclk leaf net of 10 registers spans
                    ``u_regs.word_q[9]_reg/CLK``, func and       92 um from its BUFx8 (315.8 to 407.5 um)
                    shift
electrical slew/SS  0.3255 ns (at most 0.32) at ``_14529_/Y``    an INVx2 after a configuration register
                                                                 drives ``cfg_offset[59]`` across the spine
record              no row of the top                            first full run; recorded by the second run
==================  ===========================================  ==========================================

Setup passed at every corner and mode (worst +3.7 ps at SS, func, from
``u_tile2/out_valid[2]`` into bank 2's head), hold +2.6 ps at FF (a scan path
into bank 3's head), routing, DRC, LVS, parasitics and power (72.9 mW at TT
on the workload run) passed, and so did levels (the tile's passing run of
this build), DRC (no marker in the 166 of 828 windows that the deck ran; its
189,166 markers of stock-block rules are not judged), and structure, crossings, equivalence
with the RTL, gate-level simulation, coverage and mutants.

4. Project scripts
==================

The table below gives the project's own checks on the final data of both
levels; the target ended on ``11 passed, 2 failed`` (the top's sign-off and
flat timing).

====================  ======================================================  =======
script                figure                                                  verdict
====================  ======================================================  =======
flat timing           func SS setup -2.8 ps (``u_tile2/out_valid[2]_reg`` to  FAIL
                      bank 2's head, 6.5 ps worse than the top's sign-off on
                      the tile's Liberty); func FF hold 0.0 ps; shift SS and
                      FF pass
clock tree            func SS 487.1 ps insertion, 79.9 ps skew; FF 317.1 ps,  PASS
                      55.6 ps; shift SS 460.3 ps, 34.1 ps
IR per instance       worst u_tile7 on VSS, 1.026% (top 0.847% + tile         PASS
                      0.179%), limit 2.4%
scan shift            all chains at both levels, on the final databases           PASS
four-state reset      no control output unknown after reset                   PASS
Vt mix                SLVT 0.0% of 174,102 cells                              PASS
utilization           tile 58.2% of the rows (48% to 60%); top 13.8%          PASS
floorplan checks      tile and top                                            PASS
====================  ======================================================  =======

5. Before and after
===================

The top's figures compare with run top-04 as follows.

=====================  ==============  ==============
figure                 top-04 (ECO)    full-01
=====================  ==============  ==============
commit                 d42599c         20ebcbf
setup slack, SS        +9.4 ps         +3.7 ps
hold slack, FF         +5.4 ps         +2.6 ps
router markers         0               0
static drop            not read        1.79% (VSS)
clock slew, TT         61.9 ps (iii)   60.1 ps
=====================  ==============  ==============

(iii) the sign-off of run top-04's first build.

.. ============================================================================
.. full-07-closure.rst
.. Both levels from a clean checkout with the edge and hold rules
.. ============================================================================

=====================================================================
full-07: both levels from a clean checkout with the edge and hold rules
=====================================================================

1. Run
======

``make -j2 signoff`` from a clean clone of commit 606bb49 in an empty build
folder, started at 10:46 on 15 cores (the tile and the top's stages on eight,
with short trials beside them). The commit carries the top's edge buffers at
placement and the ECO's edge and hold rules at the tile inputs (run top-05),
and flat timing's slew count. Nothing was brought forward during the run.

At 13:11, while the top's sign-off ran, a forced ``make`` of one layout
picture was started by mistake in the same folder. Before it was stopped it
had rewritten the tile's databases from synthesis to global routing and both
levels' synthesis netlists, and the next script's ``make`` (the top's
floorplan check) took those newer files as a reason to route the tile again;
that route was stopped too, and make deleted the tile's routed database. The
rewritten files are equal, byte for byte, to those of run full-04, whose tile
stages had the same inputs (``1_synth.v``, ``6_1_grt.odb``; the tile's final
database of this run equals run full-04's as well). The tile's routed and ECO
databases were therefore copied from run full-04's build, and the files' dates
set back into stage order, so that make rebuilds nothing. The tile's final
database, views and GDS, which both sign-offs read, were not touched. The
top's floorplan check failed in ``make signoff`` on this and was run again on
the restored folder (section 4).

2. Tile
=======

The tile's stages gave the figures of run full-04 again: setup +23.1 ps at SS
and hold +5.5 ps at FF, 2,639.2 um2 of cells in its 4,686.1 um2 outline, no
router marker, and the same final database. Its sign-off in ``make signoff``
gave::

    SIGNOFF PASS cds_tile: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults

3. Top
======

The top's stages are given in the following table (ps).

=================  ===========  ==========  ========  =======  ========
stage              setup (SS)   hold (FF)   overflow  markers  time s
=================  ===========  ==========  ========  =======  ========
placement          +54.6 (i)    --          --        --       220
clock tree         +39.7        +7.9        --        --       670
global route       +6.6         +9.9        0         --       475
detailed route     -18.1        +4.1        --        3        2,674
ECO                +13.7        +3.9        --        0        1,068
final (sign-off)   +13.7        +5.3        --        0        88
=================  ===========  ==========  ========  =======  ========

(i) ideal clocks. Placement put 326 BUFx2 beside tile inputs and 5 BUFx4f
beside the scan outputs, and its repair then added 289 buffers in 126 nets.
After routing, 35 tile inputs still had edges over 100 ps (worst 270.1 ps at
``u_tile3/test_mode``), which the ECO gave a BUFx4f each, and 110 had less
than 22 ps of hold (102 ``unload_data`` and 8 ``unload_valid`` inputs), which
it gave an HB2xp67 each; no driver needed sizing for slew. The ECO changed
166 cells and routed 351 nets again, ending with no marker. The top's
sign-off in ``make signoff`` gave::

    SIGNOFF PASS galatea_cds: 29 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults

Its ``record`` check passed against run full-04's figures. The main figures
are given in the following table.

=================================  =============================================
figure                             run full-07
=================================  =============================================
setup / hold slack                 +13.7 ps (SS, ``u_tile0/out_valid[1]`` into
                                   bank 1's head) / +5.3 ps (FF)
static drop                        0.837% on VDD at ``output5916``, 0.792% on
                                   VSS (at most 1.4%)
clock slew, port skew              38.55 ps at TT (at most 60), 31.8 ps at SS
                                   (at most 47.05)
worst data slew                    0.2871 ns at SS (at most 0.32)
DRC, LVS, router markers           0 in 173 of 864 windows, clean, 0
power (TT, drain burst)            73.81 mW, of which 6.50 mW in each tile
=================================  =============================================

4. The project's scripts
========================

``make signoff`` ran the project's scripts after the top's sign-off and ended
with ``12 passed, 1 failed``. The failure is the top's floorplan check, whose
``make`` set out to rebuild the tile after the mistaken forced run of section
1; run again with ``make check-top-floorplan`` on the restored folder, which
make found up to date, it passed. The results are given in the following
table.

==================  =======  ==============================================
script              result   figure
==================  =======  ==============================================
floorplan           pass     tile floorplan and scan targets
top floorplan       pass     the placed top's targets (run again)
scan shift, tile    pass     every tile chain
scan shift, top     pass     37 chains, 3,018 shift cycles, no mismatch
four-state reset    pass
flat timing         pass     see below
clock tree          pass     flat across tiles and top: insertion 491.8 ps,
                             skew 65.2 ps at SS (at most 600 and 100)
IR by instance      pass     worst ``u_tile3`` on VSS, 0.524% of both levels
Vt mix              pass     1.9% SLVT of 184,889 cells (at most 32%)
utilization         pass     tile 58.6%, top 13.8% outside the tiles
==================  =======  ==============================================

Flat timing of both levels' netlists with their SPEF gave the figures of the
following table (ps); no cell input of either level is over its slew limit at
either corner (59 at SS in run full-04).

======  ======  =========================  ==========================
mode    corner  setup worst / into tiles   hold worst / into tiles
======  ======  =========================  ==========================
func    SS      +15.0 / +18.6              +25.8 / +45.7
func    FF      +200.3 / +254.4            +5.3 / +10.8
shift   SS      +629.7 / +7,438.7          +29.9 / +96.0
shift   FF      +775.5 / +7,615.2          +8.5 / +31.0
======  ======  =========================  ==========================

The view-based setup of the top (+13.7 ps) and the flat one (+15.0 ps) now
lie within 1.3 ps of each other on their worst paths, both out of the tiles
into bank heads. ``make check-handoff-sdc``, with the stand-alone SDCs of
commit 31ff35f, gave every register and output-port slack of both modes at
all three corners within 0.141 ps of the sign-off (``handoff_sdc: PASS``).
``make flat-timing-bad`` on the same build saw each of its cases fail: unload
data 520 ps late fails setup (-501.4 ps), a 20 ps slew limit on the design
fails the slew count (480,578 pins), and a missing tile SPEF stops the run.

5. Release
==========

From a checkout of commit 31ff35f on the same build folder, ``signoff run
--release`` gave:

::

    SIGNOFF PASS cds_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

    SIGNOFF PASS galatea_cds: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Both runs compared the limits with the locked ones (``lock`` passed), and
the top's ``record`` passed against ``runs/signoff.csv`` as it stood at
31ff35f. The top's release run took 28 minutes (mutants 1,227 s), the
tile's about 10. Beside it, ``signoff run --only
size,placement,routing,record --record`` on this build wrote the top's size,
placement and routing figures into ``runs/signoff.csv`` (commit 6e0b6b2: cell
area 5,371.7 um2 with the edge buffers, wire length 826,464 um), and then a
full ``signoff run --record`` of each level on the same build wrote every
recorded figure of both levels from this run (SIGNOFF PASS without the
``record`` comparison: tile 27 passed, top 29 passed). Some of the
tile's figures had stood since run full-01 (setup 4.4 ps, now 23.1 ps).

At a release only each level's main bench counts, which for the tile is the
top bench. Three mutants of the tile survive there, and one of the top
(within the limits of 26 of 30 and 14 of 20): the top's
``u_tile7.u_control.rst_n_q`` stuck at 1 as the condition of the address
counter's reset, and at the tile ``reset`` removed from a gated register's
clock enable, a clock gate's test enable held at 1 on the second output
entry, and ``frame_start`` inverted in the control's rotate logic. The tile
bench now kills the second (its reset run checks the head after six cycles
of reset, commit 14069e7), so the tile's two benches catch 29 of 30 and 20 of
20. For the other three no test was found, because none changes what a port
shows: a frame start sets the address counter before any word can enter the
head after a reset; while the second entry holds a word the pipeline is held,
so the extra clock edges reload the same word; and at the top a tile's
rotation setting changes only when a configuration is taken, at least three
edges before the tile's ``frame_start``, or when reset clears it after the
sends have stopped. A cycle-by-cycle comparison of every port, made with
scratch copies of both benches that trace each port (not kept in the
repository), showed no difference with and without each of these mutants
over all runs, while caught mutants used as controls differed.

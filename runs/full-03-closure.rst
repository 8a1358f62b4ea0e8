.. ============================================================================
.. full-03-closure.rst
.. Closure run: both levels from a clean checkout, tile release
.. ============================================================================

=========================================================
full-03: closure run from a clean checkout, tile release
=========================================================

1. Run
======

``make -j2 signoff`` from a clean checkout of commit bf9b46a (the two-entry
output stage, SLVT in setup repair, the ECO stage at both levels, the tile
outline snapped to the nearest step and the bump map of the new die), in an
empty build folder. The checkout was brought forward to later commits while
the run went on; none of them touched a stage that had already run, except
as the following list says.

* dca4c4a emptied ``signoff/pending`` before any sign-off step ran.
* The tile's fill stage stopped on DPL-0050 (no fillers for SLVTN). Commit
  7798377 adds every Vt's fill cells; the fill stage ran again, and the
  stages before it were kept, because only the fill list changed.
* The top's first detailed route was killed by the kernel's out-of-memory
  handler at 36 GB, while a trial of the ECO ran beside it on the same
  machine. Commit db37209 (the ECO route reads DRT-1231's pin from the
  router's log) came in before the route was to run again; the tile's ECO
  was run again with that script (nothing to route, same figures) and the
  tile's later databases were kept.
* The killed route had come down to 87 violations by its 11th pass (28,364
  after the first, 101 after the 9th) and stayed there; its 13th pass, the
  first on stubborn tiles, grew past 34 GB. In run full-02 every marker left
  lay between a signal and the strap stacks of the 5.4 um M7 straps (run
  record ir-01), so commit 198c279 put M7 back at 10.8 um and the top ran
  again from its floorplan. That commit changes only the top's settings.

2. Tile
=======

The tile's stages gave the figures in the following table (worst slack,
ps; the ECO found nothing within its 10 ps margin, so it changed no cell).

==============  ===========  ==========  ==============  ========
stage           setup (SS)   hold (FF)   cell area um2   time s
==============  ===========  ==========  ==============  ========
placement       +9.3 (i)     --          --              34
clock tree      +36.3        +9.8        2,634.0         100
global route    +29.5        +10.1       2,639.2         44
detailed route  +23.1        +4.1        2,639.2         1,386
ECO             +23.1        +4.1        2,639.2         94
final           +23.1        +5.5        2,639.2         25
==============  ===========  ==========  ==============  ========

(i) ideal clocks. The outline is 107.136 x 43.740 um (4,686 um2 against the
4,700 goal), with 18,427 placed cells at 58.6%. Setup repair swapped 397
cells to SLVT; with the top's cells the die holds 1.8% SLVT (``make
vt-mix-top``, limit 32%).

The tile's first sign-off in ``make signoff`` passed every check but ``record``,
whose synthesized cells, die, core and cell area and timed endpoints had
moved with the new RTL. Those five figures were written by ``signoff run
--only size,placement,constrained,record --record`` (commit ac4416b), and
``signoff run signoff/cds_tile.toml --release`` on the same build gave::

    SIGNOFF PASS cds_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

When ``make signoff`` resumed after commit ac4416b, its own tile sign-off
gave SIGNOFF PASS as well (28 passed). The release run's main figures are
given in the following table.

=================================  ======================
figure                             release run
=================================  ======================
setup / hold slack                 +23.1 ps (SS) / +5.5 ps (FF)
shift mode setup / hold            +9,082 ps / +5.5 ps
clock insertion, skew, slew        199.9 ps, 24.7 ps, 19.8 ps
static drop                        0.16% (1.14 mV)
power (TT, drain burst)            6.50 mW
DRC, LVS, router markers           0, clean, 0
coverage, lines / branches         100% / 100%
mutants, all / control             93.3% / 95.0% (bench alone)
=================================  ======================


3. Top
======

The top's stages gave the figures in the following table, first with M7 at
5.4 um and then, from the floorplan again, at 10.8 um.

==============  ==========  ===========  ==========  ========  ========
stage           M7 pitch    setup (SS)   hold (FF)   overflow  time s
==============  ==========  ===========  ==========  ========  ========
placement       5.4 um      --           --          --        198
clock tree      5.4 um      +38.2        +7.5        --        632
global route    5.4 um      +40.6        +6.5        0         517
detailed route  5.4 um      87 markers after 12 passes, killed at 36 GB
placement       10.8 um     +54.6 (i)    --          --        --
clock tree      10.8 um     +38.2        +7.5        --        590
global route    10.8 um     +39.5        +7.5        0         454
==============  ==========  ===========  ==========  ========  ========

(i) ideal clocks. With the new placement no ``hclk`` leaf spanned more than
40 um, so the leaf bound moved no sink.

The top's detailed route at 10.8 um (2,338 s, 8 threads) came down from
21,471 violations after its first pass (28,364 with M7 at 5.4 um) to 6
markers after its 20th, all between a signal net and a supply net (3 shorts,
3 spacing). On its extracted wires setup missed by 15.4 ps at SS (TNS
-42.2 ps), worst from ``u_tile7`` into ``u_bank1.head_word_n[36]_reg``, and
hold held +5.5 ps at FF. These are the figures that the ECO stage starts
from. The ECO stage then found 16 slew violations on the extracted wires
and mended them (4 cells resized, 5 buffers in 12 nets), resized 6 cells for
setup (4 of them swapped to SLVT, 2 sized up) and reported no violating
endpoint at its end, moved 9 cells away from the supply markers
and routed 62 nets again (1,429 violations after the first pass, 2 after
the fifth and on to the 20th), all in 30 minutes.

``make signoff`` was resumed at the ECO in the same build folder (checkout
still at 198c279). The ECO ended with setup +14.6 ps at SS, hold +5.4 ps at
FF and 2 router markers, M3 spacing between ``net19989`` and VSS at
(443.542, 103.966) and (443.853, 104.466) um. The top's sign-off then gave::

    SIGNOFF FAIL galatea_cds (not signed off): 27 passed; failed: routing,
    electrical, record; not applicable: frozen, antenna, rebuilt, faults

==============================  =============================================
check                           result
==============================  =============================================
electrical                      fail: slew 0.3245 ns at ``_14569_/Y`` (at
                                most 0.32) at SS, the INVx2 that drives
                                ``cfg_offset[24]`` 200 um to ``u_tile1``
routing                         fail: the 2 M3 markers above
record                          fail: die, core and wire length moved with
                                the two-entry tile (written by a run of
                                their own before a release)
ir                              pass: 1.106% on VSS at
                                ``clkbuf_3_2_0_clk_gates3``, 0.823% on VDD
                                (at most 1.4%): the 5.4 um mesh
clocks                          pass: slew 37.9 ps at TT (at most 60), port
                                skew 41.3 ps at SS (at most 47.05)
timing (slack)                  pass: +14.6 ps setup at SS, +5.8 ps hold at
                                FF
drc, lvs, gatesim, mutants      pass
==============================  =============================================

The project's scripts after it: floorplan, top floorplan, scan shift of
tile and top and the four-state run passed; flat timing failed and ended
the make run (so the Vt-mix and utilization scripts did not run):

==========  =======  =========================  ==========================
mode        corner   setup worst / into tiles   hold worst / into tiles
==========  =======  =========================  ==========================
func        SS       -16.1 / -16.1 ps           +20.6 / +20.6 ps
func        FF       +209.2 / +283.0 ps         -9.4 / -9.4 ps
shift       SS       pass                       pass
shift       FF       +775.2 ps                  -2.6 / -2.6 ps
==========  =======  =========================  ==========================

Both misses lie on paths from the top into the tiles, which the top's
sign-off times through the tile's Liberty view; this is the place where the
view and the flat netlist part.

* Setup, ``cfg_rows[0]_reg`` to ``u_tile0/u_control.accepting_reg``: the
  top's wire from ``place15515`` (BUFx5) to ``u_tile0/cfg_rows[0]`` carries
  49 fF, and the edge reaches the tile's pin at 357 ps. Inside the tile the
  input goes through a hold buffer (HB4xp67), whose delay is 274 ps at that
  edge. The view's setup value is a single figure taken with the SDC's
  BUFx2 driving the pin (an edge near 10 ps), so the view gives this path
  +93.4 ps and flat timing -16.1 ps. The sign-off's slew limit applies to
  the kit cells' pins only, so nothing held the edge at the tile's pin.
* Hold, ``unload2_valid`` to ``u_tile2/miss_reg`` at FF: the view gives
  +12.7 ps, flat timing -9.4 ps. The view's hold value of ``unload_valid``
  (73.0 ps) holds the SDC's driving cell inside it; written without it, the
  value is 81.3 ps. The remaining 13.8 ps are the port reference (4.9 ps:
  the mean register arrival that the port budgets count from is 275.6 ps in
  flat timing, where the tiles' registers join it, and 280.5 ps at the top
  alone) and the model's own boundary.

The fixes went into the ECO (commit b9b930b: drivers sized on the
extracted slews, and a keep-out over the strap's whole stack column for a
supply marker), which on this routed database ended with no marker and a
worst slew of 287.6 ps, and into the tile's timing views (run full-05). Run
full-03 is not the closure of the top; run full-04 is the release run.

.. ============================================================================
.. full-04-release.rst
.. Release run: both levels from a clean checkout, release 1.0
.. ============================================================================

=================================================================
full-04: release run from a clean checkout, both levels signed off
=================================================================

1. Run
======

``make -j2 signoff`` from a clean checkout of commit 674e4e8 in an empty
build folder, started at 04:40 on 15 cores (the tile and the top's stages on
seven cores, the other eight running trials beside it). The checkout was
brought forward once, as follows.

* At 05:50, while the top was in detailed routing, the checkout was brought
  forward to b9b930b, which changes only the ECO stage (drivers sized on the
  extracted slews, a supply marker's keep-out over its strap's stack column;
  new settings ``ECO_KEEP_OUT_Y`` and ``ECO_STRAP_LAYER``). The tile's ECO
  had already run with the earlier script. The new script, run on the
  tile's routed database by hand, sized no driver, moved no cell and gave
  the same figures (setup +23.1 ps at SS, hold +4.1 ps at FF, no marker), so
  the tile's later stages stand as built.
* The make process had read ``flow/config.mk`` when it started, so the
  top's ECO stopped on the missing ``ECO_KEEP_OUT_Y``. ``make -j2 signoff``
  was started again in the same folder at 06:39; it rebuilt nothing before
  the top's ECO and ran from there to the end (the tile's sign-off ran
  again, with the same verdict).

The sign-off's record of the top was then written by a run of its own, and
both levels' release runs followed on the same build folder, from a
checkout of commit 19a1ef6 beside the project's limits (section 5).

2. Tile
=======

The tile's stages gave the figures of run full-03 again, to the tenth of a
ps: setup +23.1 ps at SS and hold +5.5 ps at FF after the final stage,
18,427 placed cells, 2,639.2 um2 of cells in a 4,686.1 um2 outline, no
router marker. Its sign-off in ``make signoff`` gave::

    SIGNOFF PASS cds_tile: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults

(``lock`` had nothing to compare in that checkout, which lay outside the
project's folder; the release run of section 5 compares it.)

3. Top
======

=================  ===========  ==========  ========  =======  ========
stage              setup (SS)   hold (FF)   overflow  markers  time s
=================  ===========  ==========  ========  =======  ========
placement          +54.6 (i)    --          --        --       200
clock tree         +38.2        +7.5        --        --       524
global route       +39.5        +7.5        0         --       387
detailed route     -15.4        +5.5        --        6        2,601
ECO                +15.7        +5.2        --        0        1,394
final (sign-off)   +15.7        +5.5        --        0        --
=================  ===========  ==========  ========  =======  ========

(i) ideal clocks. The ECO sized 7 drivers for slew on the extracted wires
(the inverter of ``cfg_offset[24]`` from 324.6 ps, the worst, to INVx3),
resized 6 cells for setup (4 to SLVT), moved 19 cells out of the stack
columns of the 6 supply markers and routed 109 nets again, which ended
with no marker. The top's sign-off in ``make signoff`` gave::

    SIGNOFF FAIL galatea_cds (not signed off): 28 passed; failed: record;
    not applicable: lock, frozen, antenna, rebuilt, faults

``record`` failed only because the die (82,933 um2), core (82,678 um2) and
wire length (826,742 um) had moved with the two-entry tile since run
full-01's record. The main figures of that sign-off are given in the
following table.

=================================  =============================================
figure                             run full-04
=================================  =============================================
setup / hold slack                 +15.7 ps (SS, ``u_tile6/out_valid[2]`` into
                                   bank 2's head) / +5.5 ps (FF)
static drop                        1.106% on VSS at ``clkbuf_3_2_0_clk_gates3``,
                                   0.823% on VDD at ``output5916`` (at most 1.4%)
clock slew, skew                   37.9 ps at TT (at most 60), 73.6 ps
port skew                          41.6 ps at SS (at most 47.05)
worst data slew                    0.2876 ns at SS (at most 0.32)
DRC, LVS, router markers           0 in 173 of 864 windows, clean, 0
power (TT, drain burst)            73.76 mW, of which 6.50 mW in each tile
coverage, mutants                  99.6% / 99.1%; 96.7% and 100% in control
=================================  =============================================

4. The project's scripts
========================

``make signoff`` ran the project's scripts after the top's sign-off with the
results of the following table; it ended with ``11 passed, 2 failed`` (the
top's sign-off on ``record``, and flat timing).

==================  =======  ==============================================
script              result   figure
==================  =======  ==============================================
floorplan           pass     tile floorplan and scan targets
top floorplan       pass     the placed top's targets
scan shift, tile    pass     every tile chain
scan shift, top     pass     37 chains, 3,018 shift cycles, no mismatch
four-state reset    pass
flat timing         fail     see below
clock tree          pass     flat across tiles and top: insertion 509.2 ps,
                             skew 83.9 ps at SS (at most 600 and 100)
IR by instance      pass     worst ``u_tile3`` on VSS, 0.524% of both levels
Vt mix              pass     1.9% SLVT of 184,163 cells (at most 32%)
utilization         pass     tile 58.6%, top 13.6% outside the tiles
==================  =======  ==============================================

Flat timing of both levels' netlists with their SPEF gave the figures of
the following table (ps).

======  ======  =========================  ==========================
mode    corner  setup worst / into tiles   hold worst / into tiles
======  ======  =========================  ==========================
func    SS      -16.0 / -16.0              +20.6 / +20.6
func    FF      +209.1 / +283.0            -9.5 / -9.5
shift   SS      +629.2 / +7,259.0          +28.2 / +28.2
shift   FF      +775.2 / +7,442.6          -2.6 / -2.6
======  ======  =========================  ==========================

The misses are those of run full-03 on the same paths (run record full-03,
section 3; design review, items C8 and C9): a 357 ps edge at
``u_tile0/cfg_rows[0]`` through the tile's input hold buffer, and the hold
of ``unload_valid`` into ``u_tile2/miss_reg``. Setup misses at two
endpoints, both reached from ``cfg_rows[0]_reg`` in ``u_tile0``
(``u_control.accepting_reg`` and ``unload_ready_reg``, TNS -31.9 ps). Hold
at FF misses at ``miss_reg`` and ``u_control.miss_wait[1]_reg`` of tiles
2, 3 and 7 and further tiles, all reached from their ``unload_valid`` input
port (-9.5 to -7.0 ps among the reported paths, TNS -68.9 ps). The sign-off, which times the
tiles through their views, passes both paths.

5. Record and release
=====================

``signoff run signoff/galatea_cds.toml --only size,placement,routing,record
--record`` on this build wrote the five moved figures into
``runs/signoff.csv`` (commit 90d80ca). From a checkout of 19a1ef6 on the
same build folder, ``signoff run --release`` gave:

::

    SIGNOFF PASS cds_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

    SIGNOFF PASS galatea_cds: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Both runs compared the limits with the locked ones (``lock`` passed) and the
figures with ``runs/signoff.csv`` (``record`` passed). The top's release run
took 40 minutes (mutants 1,997 s). One mutant of the top survived, as in
``make signoff``: ``u_tile7.u_control.rst_n_q`` stuck at 1 as the condition
of the address counter's reset (``rtl/cds_address_counter.sv``, line 91),
within the mutant limits.

6. Hand-off
===========

``make handoff-sdc-figures`` on the routed top gave the mean register
insertion and spread that the stand-alone SDCs now carry (commit 19a1ef6).

======  ======  ===========  ==========
clock   corner  insertion    spread
======  ======  ===========  ==========
clk     SS      467.6 ps     35.7 ps
clk     TT      363.0 ps     27.2 ps
clk     FF      303.1 ps     22.6 ps
hclk    SS      185.2 ps     11.9 ps
hclk    TT      137.0 ps     9.4 ps
hclk    FF      110.1 ps     7.5 ps
======  ======  ===========  ==========

``make check-handoff-sdc`` then timed the top's netlist with those
stand-alone SDCs, and every register and output-port slack of both modes at
all three corners equalled the sign-off's within 0.067 ps (``handoff_sdc:
PASS``). ``make handoff`` wrote the views again with these SDCs.

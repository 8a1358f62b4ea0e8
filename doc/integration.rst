..
   ============================================================================
   integration.rst
   Placement, clocks, resets, budgets and views for integration
   ============================================================================

==============================
Galatea-CDS integration notes
==============================

1 Block
=======

Galatea-CDS is one hard block with its own power grid on M8 and M9. Its
signals use M1 to M7, and M8 and M9 carry power only. Eight tiles
(``cds_tile``) sit in two rows of four on either side of an east-west spine.
The north row is the south row mirrored about the x axis, so one abstract
serves all eight. The sides given below are those of the block placed
unrotated (R0), with its southwest corner toward the sensor's clock generator.

The outline of run full-03 is given in the following table. It follows from
the tile's cell area (specification, section 7), so it moves with each build,
and every figure below that depends on it names its run.

==================  =====================================================
Item                Run full-03
==================  =====================================================
die                 472.554 x 175.500 um (82,933 um2)
tile                107.136 x 43.740 um
unload strips       4.0 um, south and north of the tile rows
spine               80.02 um, between the tile rows (y 47.740 to 127.760)
channels            9.936 um west, 8.064 um between tiles, 9.882 um east
==================  =====================================================

The tile instances are placed as the following table gives (DEF origin and
orientation of run full-03, in um).

=========  ========  =======  ===========
Instance   x         y        Orientation
=========  ========  =======  ===========
u_tile0    9.936     4.000    N
u_tile1    125.136   4.000    N
u_tile2    240.336   4.000    N
u_tile3    355.536   4.000    N
u_tile4    9.936     127.760  FS
u_tile5    125.136   127.760  FS
u_tile6    240.336   127.760  FS
u_tile7    355.536   127.760  FS
=========  ========  =======  ===========

2 Interfaces and pin sides
==========================

The latch array meets the block on its south and north edges, not on the west.
Each unload pin lies on the die edge at the x and on the layer of the tile pin
that it feeds, so the array's wires continue straight across the strip. The
bank write ports, the AHB-Lite slave, ``hclk`` and ``hresetn`` use the east
edge of the spine. ``clk``, ``rst_n`` and the test ports enter on the west
edge. Every pin shape reaches 0.2 um into the die.

The pins of run full-03 are given in the following table. Coordinates are in
um from the die's lower left corner, and tiles ``T`` and ``T + 4`` share a
column.

==============================  ========  ============  =======  ===================
Pins                            Count     Edge          Layers   Span
==============================  ========  ============  =======  ===================
``unload0_*``, ``unload4_*``    578 each  south, north  M3, M5   x 11.025 to 115.980
``unload1_*``, ``unload5_*``    578 each  south, north  M3, M5   x 126.225 to 231.180
``unload2_*``, ``unload6_*``    578 each  south, north  M3, M5   x 241.425 to 346.380
``unload3_*``, ``unload7_*``    578 each  south, north  M3, M5   x 356.625 to 461.580
``bank0_*``                     308       east          M4, M6   y 51.564 to 68.368
``bank1_*``                     308       east          M4, M6   y 68.460 to 85.264
``bank2_*``                     308       east          M4, M6   y 85.356 to 102.160
``bank3_*``                     308       east          M4, M6   y 102.252 to 119.056
``ahb_*``                       86        east          M4, M6   y 119.148 to 123.792
``hclk``                        1         east          M4       y 123.852
``hresetn``                     1         east          M6       y 123.920
``clk``                         1         west          M6       y 5.008
``rst_n``                       1         west          M4       y 6.012
``scan_en``                     1         west          M4       y 84.108
``scan_in[36:0]``               37        west          M4       y 84.204 to 87.660
``scan_out[36:0]``              37        west          M4       y 87.756 to 91.212
``test_mode``                   1         west          M4       y 91.308
==============================  ========  ============  =======  ===================

The unload pins alternate between M3 and M5 at a mean step of 0.182 um, and
the east pins take every second track of M4 and M6, in the order of the
table. The layers of ``hclk`` and ``hresetn`` follow from that order, so they
can change with the outline. The unload counts include ``unloadT_valid`` and
``unloadT_ready``. The supply pins are described in section 6.

3 Clocks
========

3.1 Main clock
--------------

``clk`` enters on the west edge, 5 um above the south edge, because the
sensor's clock generator sits at the die corner. A trunk with double width and
double spacing runs north in the west channel to the spine and east along it,
with one tap for each tile column and one for the spine logic (specification,
section 6.1). The period is 941 ps in functional mode and 10 ns in shift mode.

The latch array and the frame-buffer banks must clock their port registers at
the block's mean register insertion, at each corner, within 30 ps (interface
specification, section 7). The port budgets of section 5 count from that
arrival. The arrivals of run full-08, the release run of release 1.2 (the
sign-off's clock figures, from the ``clk`` and ``hclk`` pins), are given in
the following table.

======  ========================  ====================================  =================
Corner  ``clk`` mean insertion    ``clk`` port register farthest        ``hclk`` mean
                                  from the mean
======  ========================  ====================================  =================
SS      468.4 ps                  450.6 ps (17.8 ps before the mean)    183.6 ps
TT      362.0 ps                  348.4 ps (13.7 ps before the mean)    134.6 ps
FF      300.8 ps                  287.7 ps (13.0 ps before the mean)    106.8 ps
======  ========================  ====================================  =================

In run full-08 that register was a bit of bank 2's head (``u_bank2``) at SS
and bank 1's valid flop at TT and FF. The tiles' own registers lie behind
their views in that figure: in run full-07 the tile register that captures
``unload_valid`` (``miss_reg``) was clocked about 62 ps after the mean at FF,
so the top puts a delay cell ahead of every tile input that is short of hold,
and flat timing passes hold into the tiles with 3.8 ps at FF in run full-08
(section 9). A neighbour clocked near the ``clk`` pin edge instead of this
arrival sees bank writes fail setup and unload captures fail hold.

3.2 Fabric clock
----------------

``hclk`` enters on the east edge of the spine beside ``hresetn`` and stays
local to the spine's east end, where the AHB-Lite slave and the ``hclk`` side
of the configuration crossing sit. It is asynchronous to ``clk``, runs at 4 ns
in functional mode and at 10 ns in shift mode. The AHB budgets count from the
mean ``hclk`` arrival of the table above. The interface specification sets no
alignment tolerance for ``hclk``.

4 Resets
========

Both resets are active low. Their minimum lengths are derived in the
specification, section 5.3, and their effect at the ports is given in the
interface specification, section 6.3. The resets are summarized in the
following table.

===========  ======================================  ===============  ===================================
Reset        Kind                                    Minimum length   At the ports
===========  ======================================  ===============  ===================================
``rst_n``    asserted asynchronously, released       3 ``clk``        ``unloadT_ready`` low from the 5th
             through a two-flop synchronizer on      periods          or 6th rising edge, ``bankB_valid``
             ``clk``                                                  low from the first edge at which
                                                                      the bank ports are in reset
``hresetn``  synchronous on ``hclk``, released by    3 ``hclk``       the first AHB transfer after the
             the fabric on an ``hclk`` edge          periods          release is accepted
===========  ======================================  ===============  ===================================

At power-up ``hresetn`` must be asserted no later than ``rst_n``, and
``rst_n`` must stay low until ``hresetn`` has been low for 3 ``hclk`` periods.
After power-up the two resets may be asserted and released in any order. While
``rst_n`` is low the AHB slave goes on working. In ``test_mode`` the synchronizer is
bypassed and the pin drives the reset tree, so in shift mode ``rst_n`` is timed
as a synchronous input from the tester.

5 Port budgets
==============

A port budget is the delay allowed outside the block, counted from the mean
clock arrival at the port registers, with a minimum of 0. The SDCs of both
modes (``constraints/galatea_cds.func.sdc`` and ``.shift.sdc``) set the
budgets of the following table.

=====================================  ======  ==========  ========  ===============
Ports                                  Clock   Mode        Max ps    Load
=====================================  ======  ==========  ========  ===============
``unloadT_data``, ``unloadT_valid``    clk     both        380       --
``unloadT_ready``                      clk     both        380       3 fF
``bankB_data``, ``_addr``, ``_valid``  clk     both        470       3 fF
``bankB_ready``                        clk     both        470       --
``ahb_*`` inputs, ``hresetn``          hclk    both        2000      --
``ahb_*`` outputs                      hclk    both        2000      5 fF
``rst_n``                              clk     func        941       --
``rst_n``                              clk     shift       2000      --
``scan_in``, ``scan_out`` bits 0-35    clk     shift       2000      3 fF on outputs
``scan_in``, ``scan_out`` bit 36       hclk    shift       2000      3 fF on outputs
``scan_in``, ``scan_out``              --      func        10000     3 fF on outputs
``scan_en``, ``test_mode``             --      both        constant  --
=====================================  ======  ==========  ========  ===============

In functional mode ``rst_n`` is bounded by a ``set_max_delay`` of one ``clk``
period into its synchronizer with ``-ignore_clock_latency`` and has no hold
check, because the pin carries no clocked data. The scan ports are bounded by
the shift period in functional mode and keep their hold checks, because
``scan_en`` is 0 and no scan input takes data. ``scan_en`` and ``test_mode``
are held by ``set_case_analysis``, at 0 in functional mode and at 1 in shift
mode.

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_L`` in the
SDCs. The setup uncertainty is 28 ps and the hold uncertainty 8 ps, with
derates of 5% early and late on cells and nets. The time that each budget
leaves inside the block is given in the specification, section 9.1.

6 Power
=======

6.1 Supply and drain-burst power
--------------------------------

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of its grid, 1.6 um wide and running from y 0.261 to 175.239 um. In
run full-03 there are 87 of each net, with one strap of each net every 5.4 um,
the first ``VSS`` strap centred at x 2.0 um and the first ``VDD`` strap at
x 4.7 um. The DEF also carries small pin shapes where the M1 and M2 rails and
the M8 straps meet the west and east die edges. The bumps land on the M9
straps, and no signal of the block uses M8 or M9.

The drain-burst power at the TT corner is given in the following table. It is
the power over the span of the bench's workload run (``+test=workload``) in
which all four bank ports transfer (power notes, section 4.1), measured on
release 1.2 as rebuilt by run base-13. Releases 1.0 to 1.2 gave the average
over the whole workload run instead, which also holds the reset, the
configuration and the STATUS polling (71.77 mW in release 1.2).

==========================  ==========  ==============
Part                        Power       At 1.25 times
==========================  ==========  ==============
whole block                 84.62 mW    105.77 mW
eight tiles, 7.37 mW each   58.94 mW    73.68 mW
the top's own cells         25.68 mW    32.09 mW
==========================  ==========  ==============

At the 0.7 V of the TT corner the block draws 121 mA in the drain burst. The
grid, the bump map and the static drop of every tile instance are given in the
power grid and bump notes. At this power the top's own share of the drop
(1.4% at the drain-burst power) is met with 1.29% on ``VSS`` and 0.95% on
``VDD``.

7 Scan
======

Full scan uses chains by clock domain, stitched by placement. Bit ``4t + c``
of ``scan_in`` and ``scan_out`` is chain ``c`` of tile ``t``, bits 35 to 32
are the top's chains on ``clk`` and bit 36 is its chain on ``hclk``. The chains
of run full-03, as the stitch stage of each level reports them, are given in
the following table.

=====================  =====  ======  =============  =========
Chains                 Clock  Count   Flops in each  Inverting
=====================  =====  ======  =============  =========
0 to 30, even          clk    16      693            yes
1 to 31, odd           clk    16      694            no
32 to 34               clk    3       1,296          no
35                     clk    1       1,297          yes
36                     hclk   1       294            no
=====================  =====  ======  =============  =========

The scan flop has only a QN output, so the data inverts at every flop and a
chain with an odd number of flops shifts its data out inverted. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns from the
tester. Every clock gate then passes the clock through its test input and the
reset synchronizer is bypassed. In functional mode both pins must be held
at 0.

A shift simulation through every chain of both levels on the final databases
(``tests/scan_shift.sh``, run full-07)
passed 37 chains in 3,018 shift cycles with no mismatch. No test patterns are
delivered.

8 Hand-off views
================

``make handoff`` empties ``build/handoff`` and collects the views of the build
in it, one folder for each level. The views are given in the following table.

========  ======================================  ==========================================  ===========
View      Tile (``cds_tile/``)                    Top (``galatea_cds/``)                      Corners
========  ======================================  ==========================================  ===========
GDS       ``cds_tile.gds``                        ``galatea_cds.gds``, with the tiles and     --
                                                  the kit cells
LEF       ``cds_tile.lef``                        ``galatea_cds.lef``                         --
Liberty   ``cds_tile_SS.lib``, ``_TT``, ``_FF``   ``galatea_cds_SS.lib``, ``_TT``, ``_FF``,   SS, TT, FF
                                                  setup timing only
hold      --                                      ``galatea_cds_output_hold.csv``, shortest   SS, TT, FF
                                                  clock-to-output of every output port
netlist   ``cds_tile.v``                          ``galatea_cds.v``, the tiles as instances   --
                                                  of ``cds_tile``
SPEF      ``cds_tile_SS.spef``, ``_TT``, ``_FF``  ``galatea_cds_SS.spef``, ``_TT``, ``_FF``   SS, TT, FF
SDC       ``cds_tile.func.sdc``, ``.shift.sdc``   ``galatea_cds.func.SS.sdc``,                func, shift
                                                  ``.func.TT.sdc``, ``.func.FF.sdc``,
                                                  ``.shift.SS.sdc``, ``.shift.TT.sdc``,
                                                  ``.shift.FF.sdc``
========  ======================================  ==========================================  ===========

The Liberty corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C and FF at
0.77 V and 0 C. The kit's extraction rules hold one RC model, so the three SPEF
files of a level come from one extraction and differ only in their names and
dates. The netlists leave out the physical-only cells (taps and fillers).

The top's LEF and Liberty are written from its final database by the same view
step as the tile's (tile abstract notes), the LEF in a session of its own and
each Liberty file in a session that holds its corner and the tile's view of
that corner. The top's Liberty serves setup timing only, because the model
keeps only the longest clock-to-output paths. Both clock pins of the top's
model have no driving cell and an ideal edge.

For hold at the neighbours, ``galatea_cds_output_hold.csv`` gives the shortest
clock-to-output time of every output port at each corner, from the clock's
edge at its own port (``clk`` or ``hclk``) through the tree to the port, in
functional mode. ``flow/checks/output_hold.py`` writes it from the routed
netlist and SPEF with the tile's views (``make output-hold-table``), and ``make
handoff`` ships it only when the build's own timing gives every value within
0.5 ps. The committed table is ``doc/tables/output_hold.csv``, from run
top-06. Register bits that read 0 (five bits of ``ahb_hrdata``) and
``ahb_hreadyout`` and ``ahb_hresp`` come from tie cells and are listed as
constant. The shortest time of each output bus is given in the following
table.

.. include:: tables/output_hold.rst

The tile's SDCs take the mean register arrival from ``at_mean_arrival``, which
they read from the sign-off's ``sdc.tcl``, so they run only where that file is
installed. The top's SDCs in the hand-off are stand-alone instead, one for each
mode and corner, written by ``flow/scripts/handoff_sdc.py`` from
``constraints/galatea_cds.func.sdc`` and ``.shift.sdc``. Each gives the
insertion and spread of ``clk`` and ``hclk`` at its corner as numbers and
counts every port budget from them, setup from the late arrival and hold from
the early one. The numbers are the table in that script, which holds the
figures of run top-06 (interface specification, section 7). ``make handoff-sdc-figures`` prints them
for the top as built, and ``make check-handoff-sdc`` requires the stand-alone
SDCs to give the top's sign-off slacks at registers and output ports at every
mode and corner.

9 Open and unchecked items
==========================

Run full-08, the release run of release 1.2 (``make signoff`` from a clean
clone of commit 5f8acb1), gave SIGNOFF PASS at both levels in its release
runs, and ``signoff/pending`` is empty. Flat timing of the two levels'
netlists passes setup, hold, slew and port edges in both modes, with every
register clocked in both (run flat-02, on release 1.2 rebuilt): +9.9 ps of
setup at SS and +3.8 ps of hold at FF, no cell input over its slew limit, and
no output port over 150 ps (worst 42.6 ps). The top reaches each tile input
with the views' driving cell beside it where the wire ahead is long, and with
a delay cell where hold is short (design review, items C8, C9 and C11), and
drives each output port from a buffer beside its pin where the driver lies
over 20 um away (item H7).

The items of the following table are left open or unchecked by the flow.

=======================================  ===========================================================
Item                                     Figure and reason
=======================================  ===========================================================
DRC coverage                             the sign-off's deck ran on 173 of the die's 864 windows in
                                         run full-08, as the command draws them
antenna                                  not checked, because the kit has no antenna rules
current density                          not judged. The sign-off writes the current of every grid
                                         segment but sets no limit.
corner spread of the parasitics          not covered, because the three SPEF files of a level come
                                         from one extraction
clock figures of the stand-alone SDCs    those of run top-06 (section 8). ``make signoff`` runs
                                         ``make check-handoff-sdc``, which compares them with the
                                         built top.
hold of the top's timing model           none, because the model keeps only the longest
                                         clock-to-output paths; the table of shortest
                                         clock-to-output times stands in (section 8)
tile inputs behind a cell of the ECO     the wire ahead of a buffer that the ECO adds on a routed net
                                         is judged only after the final extraction, by flat timing's
                                         slew count, which found no cell input over its limit in run
                                         full-08.
=======================================  ===========================================================

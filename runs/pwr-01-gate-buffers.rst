.. ============================================================================
.. pwr-01-gate-buffers.rst
.. Trial of one buffer per gated register group
.. ============================================================================

=============================================
pwr-01: one buffer per gated register group
=============================================

1. Cause
========

The baseline's breakdown (power notes, section 4.3) puts 16.0 mW of the
drain burst's 84.6 mW in the clock networks, 1.535 mW of it in each tile.
The tile's 28 clock gates drive 96 or 18 registers each, and the tree
builder gave every gated net its own H-tree down to at most 15 sinks a
leaf: 273 buffers for 2,802 clock pins, 271 of them BUFx12. Options that
reach the tree builder (sink clustering size and diameter, the sink
buffer's cap derate) left those trees unchanged in placement screens on the
tile, because the H-tree below a gate stops at 15 sinks whatever the
clustering.

2. Fix
======

Before the tree is built, the flow splits the registers behind every gate by
place into halves of at most 48 (``GATED_CLOCK_FANOUT``) and puts one
BUFx12f (``GATED_CLOCK_BUFFER``) at the centre of each group
(``flow/scripts/gated_clocks.tcl``, sourced by ``cts.tcl``). The tree
builder then gets only the root nets (the tile's ``clk``, the top's trunk
taps and ``hclk``), and balances the gates with their buffers in place. The
top's tap balance follows the new buffers to the registers (design review,
P6). Placement screens on the tile, with estimated wires, gave these
figures:

===============================================  ========  ========  ========
Tile at the clock-tree stage                     Clock mW  Setup SS  Clock
                                                 (est.)    (ps)      slew TT
===============================================  ========  ========  ========
release 1.2's tree                               2.02      +36.3     --
one BUFx16f per gate, added after the tree (1)   1.07      -105.1    --
the same, tree without insertion delay           0.96      -43.0     --
one BUFx16f per gate, added before the tree      0.99      +37.4     91.3 ps
one BUFx12f per 48 registers, before the tree    1.09      +28.4     35.2 ps
===============================================  ========  ========  ========

The clock power is OpenSTA's clock group at TT with placement parasitics
and every clock at full rate, so it ranks the trees and does not predict
the burst. (1) Given the root net alone, the tree builder put 15 delay
buffers ahead of the ungated registers to match the gates, and the skew
reached 304 ps; without insertion delay the ungated registers were 100 ps
early. Built before the tree, the buffers are part of what it balances.

3. Run
======

A trial build of the flow of commit 9c4c481 (the clone's scripts equal that
commit's, and its settings differ in one comment) in its own clone and build
folder: the tile from its clock tree to its views, from the placed
database of release 1.2, then the top from its floorplan to GDS, since the
tile's views had changed. Its
sign-off ran ``power,timing`` at the tile, and ``power,ir`` and
``timing`` at the top (the top with the tile at its windowed power through
``power.macro_mw`` in the trial's configuration), with ``make flat-timing``
on the two final netlists.

The tile's clock network fell from 1.535 to 0.973 mW and the tile from 7.368
to 6.873 mW in the burst; the top's clock tree from 3.775 to 2.541 mW. The
figures are given in the following table (TT power in the burst window, ps
at SS for setup and FF for hold, clock slew at TT).

================================  ============  ============
Figure                            base-13       pwr-01
================================  ============  ============
tile power (mW)                   7.368         6.873
top's own power (mW)              25.675        24.606
total power (mW)                  84.616        79.588
tile setup / hold                 +23.1 / +5.5  +29.1 / +8.1
tile clock slew / port skew       19.8 / 14.2   52.6 / 40.0
tile clock insertion              199.9         211.1
top setup / hold (sign-off)       +10.0 / +4.6  met / -0.25
top clock slew / port skew        35.0 / 17.8   83.0 / 84.3
flat setup / hold (func)          +9.9 / +3.8   +10.6 / -0.6
top's drop, VDD / VSS (%)         0.95 / 1.29   0.93 / 1.15
================================  ============  ============

The tile passed its sign-off's power and timing checks. At the top the
sign-off's slack check failed on one hold endpoint at FF, a scan stitch from
``u_bank3.head_word_n[237]_reg`` to a skid entry's SI (-0.25 ps in both
modes), and flat timing missed hold into the tiles by 0.6 ps at FF. The
top's clocks check failed too::

    fail port_skew/func/SS/clk: 0.084258 ns (at most 0.04705),
      u_bank2.head_word_n[290]_reg/CLK at 0.3932, mean 0.4775; 161 of 1253
      port registers over
    fail slew/func/TT: 82.987 ps (at most 60),
      u_bank1.g_skid[1].u_entry.g_group[2].bits[283]_reg/CLK; 293 of 5479
      pins over

The bank ports' registers behind a gate spread along the spine, so a group
of 48 can span too far for one buffer (design review, P9); the tile's
groups are compact and stayed within the limits. The
saving of 5.0 mW (5.9%) is short of the 10% goal, since the skid entries
still load every word (run pwr-02 adds that change).

The tile's clock slew rose from 19.8 to 52.6 ps against the 60 ps limit, and
the port skew to 40.0 ps against the sign-off's 47.05 ps: the group of 18
``out_addr`` registers, which drives the least load, is clocked 40 ps
before the mean at SS.

4. Not checked
==============

DRC, LVS, the static drop of each tile instance and the rest of the
sign-off were not run on this trial. The tile's views were rebuilt, but the
stand-alone SDCs, the table of shortest clock-to-output times and the views'
clock edge were not written again, so ``make handoff`` and ``make signoff``
would fail their comparisons on this build (design review, P8).

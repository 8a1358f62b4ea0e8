.. ============================================================================
.. full-02-dev.rst
.. Closure fixes on the one-entry tile: routing and the ECO's stop
.. ============================================================================

=======================================================
full-02: closure fixes on the tile of run full-01's RTL
=======================================================

1. Run
======

``make -j2 signoff`` from a clean checkout of commit 8886dc5: the flow of one
script per stage, the top's grid at 5.4 um, the ``hclk`` leaf bound, the
placement and ECO slew margins and the tile views with the top's clock edge,
on the RTL of run full-01 (one output entry). A kill meant for another run
stopped it at the tile's fill stage, and it was resumed in the same build
folder. It ended at the top's ECO stage and was not resumed,
because run full-03 followed with the two-entry RTL.

2. Results
==========

The tile gave setup +1.0 ps at SS and hold +7.8 ps at FF at its final stage, with
its port buffers now placed before placement. The top's stages gave the
figures in the following table.

==============  ===========  ==========  ========  =======
stage           setup (SS)   hold (FF)   overflow  markers
==============  ===========  ==========  ========  =======
clock tree      +30.2 ps     +10.0 ps    --        --
global route    +40.1 ps     +10.0 ps    0         --
detailed route  -11.0 ps     +6.7 ps     --        16
==============  ===========  ==========  ========  =======

All 16 markers lie between a signal and a supply net on M3 (9 spacing, 5
shorts, 2 end-of-line keep-outs) in the spine, against 3 in run full-01 at
10.8 um: twice the strap stacks leave fewer free tracks beside them. The
ECO stage moved 23 cells away from those stacks and resized or added 34, and
its detailed route then stopped::

    [ERROR DRT-1231] Pin u_bank3.g_skid\[0\].u_entry.g_group\[1\].bits\[183\]_reg/SE
                     does not have access point

3. Fixes that followed
======================

* The ECO's route catches DRT-1231, takes the pin from the router's log,
  removes that pin's net's wires and routes again, at most three times
  (commits 9d6e579 and db37209). Tried on this run's routed database, the
  second attempt went past the point where the first stopped.
* Setup repair may swap cells on failing paths to SLVT, and the tile gets
  an ECO stage of its own, so that both levels close setup on extracted
  wires (commit 9d6e579).

.. ============================================================================
.. flat-01-tile-views.rst
.. Tile timing views against flat timing: causes and fix
.. ============================================================================

=====================================================
flat-01: tile timing views against flat timing
=====================================================

1. Miss
=======

In run full-01 the flat timing of the top (``make flat-timing``, both
netlists and SPEFs) missed setup at SS by 2.8 ps on the path from
``u_tile2/out_valid[2]_reg`` into ``u_bank2.head_word_n[124]_reg``, while the
top's sign-off on the tile's Liberty view passed the same path with +3.7 ps.
The two reports, at the same points of the path (ps)::

    view   u_tile2/out_valid[2] (cds_tile)     0.3360   0.6145 v  (slew 83.6)
           place17360/Y (BUFx6f_ASAP7_75t_L)   0.0674   0.6818 v
    flat   u_tile2/output1466/Y (BUFx2)        44.3     618.2 v  (slew 84.1)
           place17360/Y (BUFx6f_ASAP7_75t_L)   70.0     688.2 v

2. Diagnosis
============

Each candidate was changed alone and the path timed again in both analyses
(SS, run full-01's netlists and SPEFs). Three causes account for the 6.4 ps.

==========================================================  ==========
cause                                                       view error
==========================================================  ==========
model written with an ideal clock edge at clk; the top      +13.7 ps
presents 45 ps, and the model's arcs take no input slew
SDC's ``set_load 3`` counted twice: the clock arrival       -8.2 ps
query leaves each output net reduced with that load, and
``write_timing_model`` keeps it after taking the loads off
tile's output wire (130 ohm) in series with the top net,    +1.1 ps
which a lumped view cannot hold
==========================================================  ==========

The derates are not part of the cause: ``write_timing_model`` leaves them
out, and the top applies its 5% to the view's arc once. The flat run joins
the tile and top SPEFs correctly at the tile pin, and clock reconvergence
pessimism is 29.6 ps in both analyses.

3. Fix
======

``flow/scripts/views.tcl`` now gives each clock port of the model the edge
that the level above presents (``TILE_CLOCK_SLEW``: 46.7, 39.9 and 37.1 ps at
SS, TT and FF, the slowest tile pin of run full-01) and reads the SPEF again
just before ``write_timing_model``. On run full-01's data the path then read:

=========================  ==============  ==========
analysis                   arrival at Y    slack
=========================  ==============  ==========
flat                       688.24 ps       -2.8 ps
view before the fix        681.85 ps       +3.7 ps
view after the fix         687.69 ps       -2.2 ps
=========================  ==============  ==========

The two analyses agree within 0.6 ps on the path. The top's sign-off on the
fixed view then saw the miss that the old view hid (-2.176 ps in
``signoff run --only slack`` on run full-01's database), which the later
runs repair. Hold is still read more optimistically through the view than
flat (51.3 against 42.8 ps out of the tiles at FF), because
``write_timing_model`` builds its arcs from maximum arrivals; flat timing in
``make signoff`` covers hold.

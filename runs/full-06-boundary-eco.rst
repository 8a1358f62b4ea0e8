.. ============================================================================
.. full-06-boundary-eco.rst
.. Trial: boundary cells at the tiles' input pins that flat timing names
.. ============================================================================

===========================================================================
full-06: boundary cells at the tiles' input pins that flat timing names
===========================================================================

1. Purpose and build
====================

Flat timing of run full-04 missed setup at ``u_tile0/cfg_rows[0]`` and hold
at every tile's ``unload_valid`` (design review, items C8 and C9), on
release 1.0's views. This trial keeps those views and mends both pins on
the top's side, in its ECO stage, with the cells that commit c482f38
adds (``ECO_EDGE_PINS`` and ``ECO_HOLD_PINS``, empty by default):

* ``ECO_EDGE_PINS = u_tile0/cfg_rows[0]``: a BUFx4f beside the pin, which
  gives the tile's input hold buffer a sharp edge after the top's long
  wire;
* ``ECO_HOLD_PINS = u_tile0/unload_valid`` to ``u_tile7/unload_valid``: an
  HB2xp67 delay cell beside each pin.

The top's ECO, fill and final stages ran again from run full-04's routed
database (``6_2_route``), with the stage scripts of the working tree called
one after the other with the top's settings and the two lists above; the
tile's databases and views are run full-04's. Flat timing (``make
flat-timing``) and ``signoff run --only slack,electrical,routing`` then ran
on the result.

2. Results
==========

==============================  ==================  ==================
figure                          run full-04         run full-06
==============================  ==================  ==================
ECO: cells changed, nets        37, 109             46, 127
router markers after the ECO    0                   0
final setup / hold (views)      +15.7 / +5.5 ps     +5.6 / +5.5 ps
sign-off slack, electrical,     pass                pass
routing
flat, func SS setup             -16.0 ps            +3.9 ps (into the
                                                    tiles +13.8 ps)
flat, func FF hold              -9.5 ps             -1.6 ps (TNS -11.1)
flat, shift FF hold             -2.6 ps             +7.0 ps
flat, shift SS                  pass                pass
==============================  ==================  ==================

* The edge buffer closes the setup miss: flat setup at SS passes, worst
  +3.9 ps out of the tiles and +13.8 ps into them.
* The delay cells close the hold misses at ``unload_valid``. The worst hold
  paths at FF are now from ``unload_data`` bits, which the ``unload_valid``
  misses had hidden: ``unload2_data[214]`` into
  ``u_tile2/u_rotator.word_in[214]_reg`` at -1.6 ps, and a few more from
  -1.1 to -0.9 ps, through the tile's own input hold buffers.
* The view-based setup of the top fell from +15.7 to +5.6 ps, since the
  view does not see what the edge buffer saves inside the tile; it stays
  positive.

3. Verdict
==========

Not yet adopted: flat hold at FF still misses by 1.6 ps on a handful of
``unload_data`` inputs, and the full sign-off was not run on this build.
The next step is the same cell at those inputs (or a hold margin for the
unload inputs inside the tile), with ``make signoff`` from a clean checkout
after it.

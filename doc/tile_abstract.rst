..
   ============================================================================
   tile_abstract.rst
   LEF and Liberty views of the hardened tile
   ============================================================================

===================================
cds_tile abstract and timing views
===================================

1 Views
=======

The top builds on the tile through two views, its abstract (``cds_tile.lef``)
and a timing model at each corner (``cds_tile_SS.lib``, ``cds_tile_TT.lib``,
``cds_tile_FF.lib``). ``make tile-views`` writes them from the tile's final
database with ``flow/scripts/views.tcl``, the abstract in a session of its own
and each model in a session that holds its corner alone. The netlist, the
functional SDC and the SPEF of each corner are copied beside them. The figures
below are those of the views of run full-03, the tile with the two-entry output
stage; runs full-04 and full-07 wrote the same views from the same tile.

The top's sign-off of run full-01 compared the views of that run with the
layout and with each other. It found no difference between the LEF and the one
that the layout was made with, and no difference in pins or directions between
the LEF, the three Liberty files and the RTL.

2 Abstract
==========

2.1 Contents
------------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. Its
contents are given in the following table.

=================  ================================================================
Item               Value
=================  ================================================================
class              ``BLOCK``, ``FOREIGN cds_tile 0 0``
size               107.136 x 43.740 um, the tile outline of run full-03
signal pins        951, of which 634 inputs and 317 outputs
supply pins        ``VDD`` and ``VSS``, ``INOUT``, 20 M7 straps each
obstructions       M1 to M7 and the implant layers LVTN, LVTP, SLVTN and SLVTP
=================  ================================================================

2.2 Pins
--------

Every signal pin sits on one of the two long edges, as the following table
gives in the tile's own frame. Coordinates are in um.

=============  ==============================================  =====  ============  ==================  ==========
Edge           Pins                                            Count  Layers        Span                Mean step
=============  ==============================================  =====  ============  ==================  ==========
south          ``unload_data[575:0]``, ``unload_valid``,       578    M3 289,       x 1.089 to 106.044  0.182
(unload)       ``unload_ready``                                       M5 289
north          ``clk``, ``rst_n``, ``tile_index``, ``hold``,   373    M3 187,       x 1.125 to 105.993  0.282
(spine)        ``frame_start``, ``cfg_*``, ``out_*``,                 M5 186
               ``miss``, ``idle``, ``scan_*``, ``test_mode``
=============  ==============================================  =====  ============  ==================  ==========

Each signal pin is a rectangle on the edge, 0.2 um deep and as wide as its
layer's wire (0.018 um on M3, 0.024 um on M5). ``clk`` is on M3 at x 50.733.
In the north row, placed mirrored (DEF orientation FS), the south edge faces
the die's north edge, so the unload pins face the latch array in both rows.

The supply pins are given in the following table.

=======  =====  ======  ==============  =====================  ============
Pin      Layer  Straps  Width           First strap (x)        Pitch
=======  =====  ======  ==============  =====================  ============
``VSS``  M7     20      0.544 um        1.488 to 2.032 um      5.312 um
``VDD``  M7     20      0.544 um        2.160 to 2.704 um      5.312 um
=======  =====  ======  ==============  =====================  ============

Every strap runs from y 0.531 to 43.209 um. The top's M8 straps cross them and
connect through via arrays (power grid and bump notes, section 1.3).

2.3 Obstructions
----------------

Each obstructed layer carries one rectangle over the core width (x 0.432 to
106.704 um) and the whole height. M7 is obstructed with the rest, so the top
routes no signal over a tile and reaches the supply pins from M8 alone. M8 and
M9 are free for the top's mesh. SLVTN and SLVTP are obstructed because setup
repair swaps cells on failing paths to SLVT, and the final database of run
full-03 holds 397 SLVT cells besides fillers and decaps.

3 Timing models
===============

3.1 Conditions
--------------

Each model is written by OpenSTA's ``write_timing_model`` with the tile's
functional SDC (``constraints/cds_tile.func.sdc``), the built clock tree and
the corner's SPEF. The following conditions hold in every model.

* Each input except ``clk`` is driven by ``BUFx2_ASAP7_75t_L``, so its setup
  and hold are single values at that driver's transition.
* ``clk`` has no driving cell, because the top drives the pin from its own
  tree and the SDC's driving cell must stay out of every arc. The view step
  stops when restoring that cell does not delay the clock.
* ``clk`` gets the edge that the top's tree presents at the pin, as an input
  transition of 43.4 ps at SS, 36.6 ps at TT and 33.8 ps at FF
  (``TILE_CLOCK_SLEW`` in ``flow/config.mk``, the middle of the eight pins'
  edges on the routed top of run full-07, which spread 12.0 ps at SS). An
  ideal edge made the tile's first clock buffer 13 ps fast at SS against
  flat timing. ``make check-tile-clock-edge``, part of ``make signoff``, fails
  when a pin of the built top is more than 8 ps (``TILE_CLOCK_SLEW_TOLERANCE``)
  from these figures.
* The SPEF is read again just before the model is written. The SDC's clock
  arrival query leaves each output net reduced with the SDC's load, which
  ``write_timing_model`` keeps after it takes the loads off, so without the
  second read every output arc would count that load twice.
* Each output arc is a table over 7 loads from 1.44 to 92.16 fF, a range that
  covers the SDC's 3 fF load.
* ``scan_en`` and ``test_mode`` are 0 by case analysis.
* Every arc is related to the rising edge of ``clk`` at the tile pin. The
  model holds the tile's own clock tree as its clock tree path, so the top
  adds only its own insertion up to the pin.
* The area is the tile's cell area, 2,639.3 um2, not its outline.

The corners and the clock insertion of each model are given in the following
table (run full-03). The minimum and maximum are the model's clock tree path
values from the ``clk`` pin to the registers, for a rising and a falling edge
at the pin. The mean is the one that the view step reports, with the clock
edge above, and again with the SDC's driving cell put back on ``clk``.

======  ===================  ===================  ===================  ============  ==============
Corner  Conditions           Min, rise and fall   Max, rise and fall   Mean in the   Mean with the
                                                                       model         BUFx2 driver
======  ===================  ===================  ===================  ============  ==============
SS      0.63 V, 100 C        172.5, 191.0 ps      205.0, 233.6 ps      191.0 ps      199.9 ps
TT      0.70 V, 25 C         128.8, 138.1 ps      155.1, 169.3 ps      142.1 ps      146.7 ps
FF      0.77 V, 0 C          103.5, 108.4 ps      127.0, 134.1 ps      113.6 ps      116.2 ps
======  ===================  ===================  ===================  ============  ==============

The port budgets of the tile's SDC constrain the tile's own sign-off and do not
enter the arcs.

3.2 What the views leave out
----------------------------

The views leave out the items of the following table.

=============================  ==================================================================
Item                           Consequence
=============================  ==================================================================
antenna data                   none in the LEF, and none needed with a kit that has no antenna
                               rules
``SYMMETRY`` and ``SITE``      not stated. OpenROAD places the north row mirrored without it, and
                               a tool that limits a macro to its stated symmetry would need
                               ``SYMMETRY X``.
wires under the obstructions   each layer is blocked as a whole, so nothing of the top may pass
                               over a tile below M8
power                          no leakage or internal power in the models. The top's power
                               analysis adds each tile instance at the tile's own run's power.
supply pins in Liberty         ``VDD`` and ``VSS`` are plain inputs of zero capacitance, with no
                               ``pg_pin`` groups
design rules at the pins       no ``max_transition`` or ``max_capacitance``, so the top's
                               electrical check sees no limit at a tile pin. Flat timing
                               judges the tile's input cells instead (design review, C11).
input transition               setup and hold are single values at the transition of the SDC's
                               driver, with that driver's delay inside them. A slower edge from
                               the top is not modelled: in run full-04 a 357 ps edge at
                               ``cfg_rows[0]`` of ``u_tile0``, through the input's hold buffer,
                               cost 110 ps of setup that the model did not show (flat timing
                               -16.0 ps at SS), and the driver's delay made the hold value of
                               ``unload_valid`` 8.3 ps too small at FF (flat timing -9.5 ps).
                               Design review, items C8 and C9. The top therefore puts the
                               driver itself (BUFx2) beside every tile input with a long wire
                               ahead, and a delay cell beside every input short of hold; flat
                               timing of run full-07 passes with +15.0 ps and +5.3 ps.
internal paths                 register-to-register paths inside the tile are closed by the
                               tile's own sign-off, and are seen across the levels only by the
                               project's flat timing script. In run full-01, on models written
                               with an ideal clock edge and without the second SPEF read, it
                               found one path 6.5 ps worse than the top's sign-off on them.
shift mode                     no model of shift mode. No arc reaches ``scan_en`` or
                               ``test_mode``, and the tile's own sign-off times its shift mode.
=============================  ==================================================================

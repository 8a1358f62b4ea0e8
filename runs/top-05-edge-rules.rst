.. ============================================================================
.. top-05-edge-rules.rst
.. Trial: edge and hold rules at the tiles' inputs
.. ============================================================================

=====================================================
top-05: edge and hold rules at the tiles' inputs
=====================================================

1. Purpose and build
====================

Run full-06 mended the flat-timing misses of run full-04 with cells beside
named tile pins. This trial replaces the names by rules and looks at the
edges at every tile input, which the sign-off of the top does not judge,
because it reads each tile as its view and the view sets no slew limit on
its inputs.

Flat timing now counts every cell input over its Liberty slew limit (commit
dacfe7f). Run on release 1.0's build (run full-04), it fails on slew as well
as on setup:

.. code-block:: text

   setup worst slack               -16.0 ps
   slew over its limit             993.1 ps
   pins over their slew limit         59
     slew   993.1 ps, limit  320.0 ps at u_tile4/hold2583/A
     slew   917.9 ps, limit  320.0 ps at u_tile4/hold2570/A
   flat_timing func SS: FAIL (setup, slew)

The 59 pins are the tiles' input hold buffers behind configuration and scan
inputs. The top drives them over long wires: ``u_tile4/cfg_offset[5]`` hangs
on a 55 fF wire from an INVx3, and its edge at the pin is 960 ps at SS. In
the top's own analysis 324 tile inputs have edges over 100 ps.

Two steps were tried on run full-04's databases, with the stage scripts of
the working tree and the top's settings:

a. The ECO of commit dacfe7f on run full-04's routed top: a BUFx4f beside
   every tile input whose extracted edge is over 100 ps
   (``ECO_PIN_SLEW_LIMIT``), and an HB2xp67 beside every tile input with
   less than 22 ps of hold (``ECO_PIN_HOLD_MARGIN``) where setup keeps
   80 ps. Fill, final and flat timing followed.
b. The placement stage of commit 606bb49 on run full-04's stitched top: the
   views' driving cell (BUFx2) beside every tile input whose driver lies
   over 20 um away, before ``repair_design``, and a BUFx4f beside every
   output port whose estimated edge is over 200 ps.

2. Results
==========

The ECO of step a gave the following figures against run full-04.

==============================  ==================  ==================
figure                          run full-04         step a
==============================  ==================  ==================
edge buffers, delay cells       --                  324, 71
cells changed, nets routed      37, 109             438, 773
router markers after the ECO    0                   0
final setup / hold (views)      +15.7 / +5.5 ps     +7.5 / +6.1 ps
flat, func SS setup             -16.0 ps            +5.7 ps
flat, func FF hold              -9.5 ps             +4.7 ps
flat, shift FF hold             -2.6 ps             +6.7 ps
flat, cell inputs over their    59 (993.1 ps)       55 (981.7 ps)
slew limit at SS (worst)
==============================  ==================  ==================

* The hold rule works: 71 delay cells at ``unload_data`` and
  ``unload_valid`` inputs of the tiles 2, 3, 6 and 7 (the ECO read them at
  9 to 21 ps, flat timing 16.5 ps lower) take flat hold to +4.7 ps at FF.
* The edge rule moves the slow edges instead of removing them. The slew
  misses now sit at the new buffers' inputs
  (``edge_u_tile3_scan_in_3/A`` at 981.7 ps), which are top cells that the
  sign-off judges. The wire ahead of each buffer is new to the ECO and has
  no extracted parasitics, so neither ``repair_design`` nor the driver
  sizing saw it.

Step b puts 326 BUFx2 at tile inputs. The placement repair then finds 130
slew misses instead of 32 and adds 289 buffers in 126 nets (39 in 17 in run
full-04); the worst setup slack after repair stays at +54.6 ps. A first
form of the port rule, by distance (over 100 um from the driver), also took
24 ``bank3_data`` ports; by the estimated edge the bank ports read 100 to
134 ps before repair and the five top scan outputs 1,333 to 2,043 ps, so the
rule keys on an edge over 200 ps and takes the scan outputs alone.

3. Verdict
==========

Step b is adopted: the edge buffers go in at placement, where the repair
sees the wire ahead. The ECO keeps its edge rule as a last resort and its
hold rule; its port rule (commit 9fab663) is withdrawn. The clean build of
commit 606bb49 (run full-07) covers both levels with these rules. The
pattern of step a is a weakness to keep in mind: a cell that the ECO puts
on a routed net leaves the wire ahead of it unjudged until the final
extraction.

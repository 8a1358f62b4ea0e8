.. ============================================================================
.. full-05-view-trial.rst
.. Trial: tile views with a stated input edge, slew limits and a hold guard
.. ============================================================================

==========================================================================
full-05: tile views with a stated input edge, slew limits and a hold guard
==========================================================================

1. Purpose and build
====================

Flat timing of run full-04 missed on two paths into the tiles (design review,
items C8 and C9). This trial changes only the tile's timing views and
rebuilds the top on them, to see how much of each miss the views account
for.

The build started from a checkout of b9b930b with the views and ECO changes
that commit 8c55bf5 later holds, and with the trial's settings in
``flow/config.mk``: ``TILE_INPUT_SLEW`` = SS 10 TT 10 FF 10 ps,
``TILE_INPUT_SLEW_LIMIT`` = 100 ps, ``TILE_HOLD_GUARD`` = 15 ps (the same on
make's command line at 8c55bf5). The tile's stages up to its final database
were copied from run full-04's build, since the views step is the first
that changes; the tile's views and the whole top were built again with
``make -j2 signoff`` on eight cores, beside run full-04.

The views so written give each of the 633 data inputs a ``max_transition``
of 100 ps, and the hold value of ``unload_valid`` at FF reads 96.3 ps (73.0
ps in run full-04's view: 8.3 ps from the driving cell taken out, 15 ps of
guard).

The top's first ECO stopped on an instance whose brackets the database
escapes (``u_bank0.g_skid[2].u_entry.g_group[1].bits[125]_reg``), and its
slew target had been taken from a tile pin's 100 ps limit instead of the kit
cells' 320 ps. Both are fixed in 8c55bf5; the ECO and the stages after it
were run again from the routed database.

2. Results
==========

==============================  ===================  ===================
figure                          run full-04          run full-05
==============================  ===================  ===================
global placement repair         3,987 buffers        4,306 buffers
                                in 1,505 nets        in 1,540 nets
clock tree, hold at FF          +7.5 ps              -16.7 ps (RSZ-0064)
global route, setup / hold      +39.5 / +7.5 ps      +40.2 / -15.7 ps
detailed route, markers         6                    10
ECO: setup / hold, markers      +15.7 / +5.2, 0      +7.1 / -13.3, 0
final: setup / hold (views)     +15.7 / +5.5 ps      +7.1 / -9.6 ps
sign-off: electrical            pass                 pass (tile pins held
                                                     to 100 ps)
sign-off: slack                 pass                 fail (hold at FF)
flat, func SS setup             -16.0 ps             -11.5 ps
flat, func FF hold              -9.5 ps              -4.5 ps
flat, shift FF hold             -2.6 ps              pass
flat, shift SS                  pass                 pass
==============================  ===================  ===================

* The input limit works as meant: ``cfg_rows[0]`` of ``u_tile0`` now
  arrives with a 20 ps edge, and the tile's input hold buffer takes 82 ps
  instead of 274 ps. The top's path to the pin is longer, though: placement
  repair strung three pairs of a BUFx3 and a BUFx2 from the register to
  ``u_tile0``, each BUFx3 driving about 22 fF of wire, some 135 ps a pair
  (465 ps from the register's output to the pin, against 386 ps in run
  full-04), so flat setup improved by 4.5 ps only. The path holds a
  configuration word, which changes only at a frame's commit; a registered
  copy near the tile columns, as the requirements allow, would take the
  route out of the cycle.
* The hold guard makes the top's hold repair stop short: after the tree
  8,203 hold buffers went in and ``unload_valid`` at every tile stayed
  about 15 ps under its margin (RSZ-0064), although that pin has 124 ps of
  setup slack at SS. The sign-off on these views therefore fails hold at FF
  (-9.6 ps), while flat timing improves to -4.5 ps. Why the resizer stops
  on these pins is not yet found.
* In flat timing the reference register of the port budgets is now inside
  a tile (``u_tile6``'s output stage), so the port reference moved as well.

3. Verdict
==========

The trial is not adopted: its views make the top's sign-off fail hold, and
flat timing still misses. The settings stay empty in ``flow/config.mk``,
which writes the views of release 1.0. The next steps (design review, C8
and C9): registered copies of the configuration words near the tile
columns; hold delay put in by ``insert_buffer`` on the tile pins that the
resizer leaves, or inside the tile on the short paths from its unload
inputs; then the views again with the input limit.

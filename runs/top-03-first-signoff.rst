.. ============================================================================
.. top-03-first-signoff.rst
.. First routed top, its GDS and its first full sign-off
.. ============================================================================

===========================================
top-03: first routed top and first sign-off
===========================================

1. Run
======

``make top-final`` at commit 8e3899a, with the top's own detailed-route and
fill stages (``flow/galatea_cds/detail_route.tcl`` and ``fill.tcl``, which
stop at 20 router passes and keep the database with its markers), on the tile
views of run tile-03c. Four threads. The clock tree was rebuilt with the
trunk at double spacing only, and global route removed the strap stacks
beside the unload pins (run top-02, section 3). Fill took 230 s, the final stage 86 s and the GDS 9 s; the
detailed route's own time file was overwritten by the run after it. The
sign-off was ``signoff run signoff/galatea_cds.toml -j 8`` on that GDS, and
``make check-clock-tree`` on the final netlists.

2. Detailed route
=================

The router ended with one marker, which the sign-off's routing check also
reports::

    violation type: Metal Spacing
        srcs: net:net19319 net:VSS
        bbox = (422.1000, 95.2790) - (422.1180, 95.2930) on Layer M3

The 1,155 markers of run top-02 at the unload pins are gone.

3. Sign-off
===========

The sign-off verdict was FAIL. The table below lists every failing item with
the cause found in its report.

====================  ==================================  ==========================================
check / item          figure                              cause
====================  ==================================  ==========================================
slack setup/func/SS   -39.5 ps, 35 of 16,047 endpoints    33 are the bank ports' skid clock-gate
                                                          enables: a tile's ``out_valid`` (359 ps
                                                          clock-to-output in the tile's view) through
                                                          the crossbar's valid fan-out and the skid
                                                          write logic, or ``bankB_ready`` through
                                                          the head's state; the gate's clock pin is
                                                          about 130 ps ahead of its registers. Two
                                                          are head data inputs of bank 0.
routing               1 M3 spacing marker                 the router's last marker (section 2)
ir drop/VDD           1.5% (at most 1.4%)                 east-edge port buffers 29 um from the last
                                                          bump column
ir drop/VSS           6.7%, 46.8 mV at (336.1, 169.3)     port buffer in the north strip's outer row,
                                                          whose rail lost its strap stacks over the
                                                          tiles
electrical slew       0.43 ns at 9 pins (at most 0.32)    one tie cell drives the constant outputs
                                                          across the die
electrical            ``scan_out[33]``, ``scan_out[34]``  chain ends stitched after the port buffers
port_buffers          without a buffer                    went in
structure             7 constant outputs, 11 unread       not yet listed with their reasons
                      inputs
crossings             176 crossings without an entry      not yet listed with their schemes
record                no row of the top                   first full run
====================  ==================================  ==========================================

Power (69.3 mW at TT on the workload run), DRC (0 markers in the 166 windows
that the deck ran), LVS (0 shorts, 0 opens), parasitics, hold (+1.1 ps at FF),
clocks (port skew 27.2 ps against 47.05 ps at SS, clock slew 33.7 ps) and the
tile's level passed, so their pending rows were stale.

The project's clock check (``make check-clock-tree``) passed at every corner
and mode: at SS in func mode 455.9 ps insertion and 47.8 ps skew, at FF
298.1 ps and 36.9 ps.

4. Fixes
========

The next build takes the fixes below, each against one row of the table.

- Slack: a skid entry loads every word that its write pointer names, so that
  ``bankB_ready`` and the head's state leave the clock-gate enables
  (``rtl/cds_bank_port.sv``, the one RTL change after the freeze; section 12
  of the specification). The tree stage repairs failing endpoints without
  margin before it repairs with margin, and so does global route.
- Electrical: the tree stage gives each tie load a tie cell beside it
  (``repair_tie_fanout``) and buffers the scan outputs beside their flops.
- IR: the strips' outer rows over the tiles carry no logic, and the bump
  array ends one half footprint from the east edge
  (``flow/galatea_cds/bumps.py``, ``bump_map.csv``).
- Structure and crossings: ``[[allow]]`` and ``[[crossing]]`` entries with
  their reasons in ``signoff/galatea_cds.toml``; a run of those two checks on
  this netlist passed.

5. Before and after
===================

The figures compare with run top-02 as follows.

=====================  =======================  ====================
figure                 top-02                   top-03
=====================  =======================  ====================
stage                  global route             GDS, sign-off FAIL
setup slack, SS        -0.7 ps (global route)   -39.5 ps (sign-off)
hold slack, FF         +10.0 ps (global route)  +1.1 ps (sign-off)
router markers         1,155 (stopped)          1
wire length            870,215 um (global)      808,135 um
clk insertion, SS      456.2 ps mean            455.9 ps (flat)
clk skew, SS           95.6 ps (derated)        47.8 ps (flat)
=====================  =======================  ====================

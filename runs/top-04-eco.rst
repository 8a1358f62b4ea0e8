.. ============================================================================
.. top-04-eco.rst
.. Rebuilt top, ECO on the routed database, second sign-off
.. ============================================================================

=================================================
top-04: rebuilt top, routing ECO, second sign-off
=================================================

1. Run
======

``make build/galatea_cds/6_final.gds`` at commit 847ec72 (the fixes of run
top-03) from synthesis, on the tile views of run tile-03c, then the ECO and
the later stages of commit d42599c on that routed database. Detailed route
with 8 threads, the other stages with 4. Stage times: synthesis 11 s,
placement 183 s, clock tree 538 s, global route 449 s, detailed route
2,259 s, ECO 772 s, fill 197 s, final 72 s, GDS 8 s.

2. Before the ECO
=================

The skid load without ``bankB_ready`` moved the setup figures as follows
(slow corner, worst slack). The first column is the RTL before that change
with the other fixes of 847ec72, built to global route after run top-03.

=====================  ====================  ==============
stage                  skid load with ready  top-04
=====================  ====================  ==============
clock tree             -0.0 ps               +15.8 ps
global route           -24.3 ps              +36.1 ps
detailed route         -39.5 ps (top-03)     -1.7 ps
=====================  ====================  ==============

The detailed route ended after its 20 passes with two markers, both between a
signal net and a supply net on M3::

    violation type: Metal Spacing
        srcs: net:net19423 net:VSS
        bbox = (400.5720, 67.1990) - (400.5900, 67.2130) on Layer M3
    violation type: Short
        srcs: net:_08396_ net:VDD
        bbox = (351.8280, 76.1230) - (351.8460, 76.1570) on Layer M3

The short lies under an M5/M6 strap's via stack (351.73 to 352.27 um), where
pin A of an ``OR3x1`` sits. The two setup misses (-1.7 and -0.5 ps) end at
head inputs of bank 1, from tile 6's ``out_valid`` through the crossbar's
fan-out buffers.

The fill stage then stopped::

    Error: fill.tcl, 58 22944 sites stay empty after fill

because the placement blockages that keep logic out of the strips' outer
rows also kept the fill out.

3. ECO
======

``flow/galatea_cds/eco.tcl`` (stage ``6_2_eco``) reads the routed database
and the routing stage's SPEF, repairs setup with a 5 ps margin, moves the
cells of a supply marker's net out of a 0.5 um keep-out around the marker,
legalizes only new, resized and moved cells, removes the wires of their nets
and of every marker net, and routes those again. The first try, with only a
reroute of the marker nets, moved the short by 0.3 um and kept it; the keep-out
was added for that. The final try gave::

    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    3 cells moved away from supply markers
    6 cells changed, 19 nets to route again (2 from markers)
    [INFO DRT-0199]   Number of violations = 0.

The fill stage now removes the blockages first (137,380 fill and decap
cells, no new checker marker).

4. Sign-off and project checks
==============================

``signoff run signoff/galatea_cds.toml -j 4`` on this build passed slack,
routing, electrical, structure, crossings, equiv, rtl, lvs, gatesim, bench,
coverage, mutants, DRC and the placement, grid and macro checks. The clock
check failed on slew at TT, 61.9 ps against 60 ps at one hclk register
(``u_regs.word_q[9]_reg/CLK``), and levels failed because the tile's passing
run in that build folder was older than the RTL change. Parasitics failed and
power and IR could not run: the extraction wrote the net
``scan_out[33]_buffered``, which the tree stage had named after its port,
without escaping its brackets, so the SPEF did not fit the netlist::

    error run: the parasitics do not fit the layout (instance scan_out\[33\]_buffer:A not found)

Commit 20ebcbf names those buffers and nets ``scan_out_N_buffer(ed)``.

The project's clock check first stopped on a tie cell named ``u_tile0_18885``
(the tree stage names tie cells after the pin they serve), which it took for
a ninth tile; it now takes ``u_tile0`` to ``u_tile7`` by name and then passed:
in func mode 495.4 ps insertion and 81.9 ps skew at SS, 322.1 ps and 55.9 ps
at FF.

Flat timing (``make flat-timing``) failed hold at FF in func mode by 2.4 ps:
``unload7_data[206]`` into tile 7's unload register, whose gated clock
arrives 54 ps after the register that the port budget counts from in the flat
netlist. Setup at SS was +3.4 ps flat.

5. Before and after
===================

The figures of the flow's own timing after each stage compare as follows.

=====================  ==============  ==============  ==============
figure                 top-03 final    top-04 route    top-04 ECO
=====================  ==============  ==============  ==============
setup slack, SS        -39.5 ps        -1.7 ps         +9.4 ps (final)
hold slack, FF         +1.1 ps         +6.8 ps         +5.4 ps (final)
router markers         1               2               0
cell area with tiles   40,165 um2      40,154 um2      40,154 um2
=====================  ==============  ==============  ==============

.. ============================================================================
.. tile-04-output-stage.rst
.. Two-entry output stage: review, bench and synthesis
.. ============================================================================

=====================================================
tile-04: two-entry output stage, review and synthesis
=====================================================

1. Cause
========

The requirements name a two-entry output stage holding 288-bit words. With
``LANES`` = 24 the tile had one head register, because every word was sent in
the cycle it reached the head and the next word came two active cycles later
(design review I2). A second entry written in no case would have been dead
logic, so the stage had to get work of its own.

2. Plan and review
==================

A cycle model of eight tiles, the arbiter and the bank ports, written outside
the repository, compared three schemes before the specification was changed:

* pipeline stopping one cycle after the output stage: the pipeline never gets
  a word ahead, so the second entry is never written;
* a plain two-word queue with the pipeline two cycles behind: a later word
  took an empty slot's send slot, and two tiles sent to one bank under
  overlapping misses;
* the scheme taken: the pipeline stops two cycles after the output stage, the
  second entry keeps slots (including the empty slot of a miss), and
  ``miss`` is raised on the output stage's time, so that the arbiter and the
  bank ports see the tile as before and the top is unchanged.

Over every hold pattern of 12 cycles on one tile (131,072 cases for each
``LANES``) the chosen scheme matched the old tile's ``out_valid``, word and
``miss`` exactly, and wrote the second entry in 63,186 (24 lanes) and 67,859
(12 lanes) of the cases. A fresh review of the rewritten specification then
gave findings O1 to O7, entered in the design review with their fixes.

3. Results
==========

The checks on the new RTL are given in the following table (commits a4ae9d4
and 48edd33).

==============================================  ===================================
check                                           result
==============================================  ===================================
signoff design and bench, both levels           pass, 96 codes per cycle
second-entry writes, top bench ``bank_stall``   189 to 205 on every tile
tile bench (9 runs)                             pass; writes 11 to 230 a run with
                                                holds, none in the bursts
tile bench with ``+model_no_second``            fails, as it must
``tests/lanes12.sh`` (4 runs, 12 lanes)         pass
tile coverage, lines and branches               100%, 100%
tile mutants, all and control                   28/30, 20/20
top coverage, lines and branches                99.6%, 99.1%
top mutants, all and control                    29/30, 20/20
==============================================  ===================================

Synthesis of the tile (``make tile-synth``) before and after is compared in
the following table.

=========  ========  =======  ===========  ============
RTL        cells     flops    clock gates  area (um2)
=========  ========  =======  ===========  ============
before     15,222    2,480    25           2,005.3
after      16,236    2,774    28           2,157.5
=========  ========  =======  ===========  ============

At 52% starting utilization the outline grew from 103.68 x 42.12 um to
107.136 x 43.740 um (4,686 um2, goal 4,700) once both sides were snapped to
the nearest step (section 4 below), and the top's die from 458.73 x 172.26 um
to 472.554 x 175.500 um (82,933 um2, goal 83,500).

4. Outline rounding
===================

The tile floorplan rounded both sides of the outline up to the site and row
steps, which gave 107.568 x 43.740 um (4,705 um2) and missed the 4,700 um2 goal
by 5 um2. The height now goes to the nearest row step and the width to the
nearest site step of the area target; the starting utilization is 52.0%.

5. Not checked here
===================

The timing of the new logic (the head's 288-bit select, the ``hold`` pin ahead
of the ``out_valid`` flops) is judged by the closure run, not here. Two tile
mutants survive: one removes ``reset`` from a gated register's clock enable,
and one holds a clock gate's test enable high on the second entry, which
reloads the same word while the pipeline is held.

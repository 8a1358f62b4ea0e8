..
   ============================================================================
   design_review.rst
   Findings of the plan reviews and their fixes
   ============================================================================

=========================
Galatea-CDS design review
=========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it,
and a second review of the revised plan added cases S1 to S5. Findings I1 and
I2 came up while the design was built, and a review of the two-entry output
stage added findings O1 to O7. The first full pass (run full-01) left the
misses C1 to C7, the closure runs full-03 and full-04 the misses C8 to
C10, and the slew count that flat timing gained in run top-05 the misses C11
and C12. A reading of what the project's checks judge added C13 and C14. A reading of release 1.1's hand-off as an integrating chip team
reads one added the items H1 to H9. The plan to recover drain-burst power
was reviewed before any change (P1 to P5), and a fresh review of its two
changes, the buffers behind the clock gates and the skid entries' load,
added P6 to P8, and their trial run pwr-02 the miss P9. Each finding is given in the following
table with its failing case, its severity, the fix now in the specification or
the reason for none, its status and the testbench run (``+test=NAME``) or flow
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 8 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - R1
     - With credits to an arbiter in the east and grants back to the column, an
       output entry turned over every 4 to 6 cycles, so the block gave 64 to
       76.8 results a cycle instead of 96.
     - high
     - A fixed output schedule with no loop across the die, rows on alternate
       cycles, word ``k`` of tile ``t`` to bank ``(k + t) mod 4``.
     - fixed
     - ``workload`` (96), ``tests/lanes12.sh``
   * - R2
     - A tile granted in two consecutive cycles sent its old head again at the
       next address and lost the next word.
     - high
     - Each tile has at most one slot every second active cycle, and it sends
       on its own slot.
     - fixed
     - scoreboard of every run, ``workload``
   * - R3
     - In the drain burst a stallable pipeline filled up and a word took 9 to
       12 cycles to the bank, against at most 8.
     - high
     - Acceptance only in the tile's phase, no wait inside the tile, and
       ``hold`` freezes the whole tile, for 5 active cycles (6 with
       ``LANES`` = 12).
     - fixed
     - latency check of every run, tile assertion
   * - R4
     - With ``W`` = 10, tile 0 word 9 and tile 1 word 0 both went to bank 1,
       address 2.
     - medium
     - The bank uses the word index ``k = rW + w``, and the address rounds
       ``W`` up to a multiple of 4.
     - fixed
     - ``window``, model test
   * - R5
     - With the grant registered at both ends, three words arrived behind a
       held word when ``bankB_ready`` fell, and a two-entry skid lost one.
     - medium
     - The skid depth follows the hold latency, 4 entries with a threshold of
       2.
     - fixed
     - ``bank_stall``
   * - R6
     - With a toggle handshake, ``hresetn`` or ``rst_n`` alone replayed or
       dropped the configuration, depending on the parity of earlier writes.
     - high
     - A four-phase handshake with both ends idle in reset, and a
       ``cfg_valid`` flag that ``rst_n`` clears and that makes the ``hclk``
       side send the register set again.
     - fixed
     - ``reset_main``, ``reset_fabric``, ``reset_min``
   * - R7
     - A synchronizer on ``hresetn`` kept the slave in reset for two cycles
       after the release, while ``ahb_hreadyout`` completed the first transfer,
       which was lost.
     - high
     - ``hresetn`` is used directly as a synchronous reset, since the fabric
       releases it on an ``hclk`` edge.
     - fixed
     - ``reset_fabric``
   * - R8
     - Words accepted after reset used the reset configuration, and an offset
       written in mid-frame split one word between two configurations.
     - high
     - The configuration is committed at frame start with the tiles empty, a
       START while busy is ignored and flagged, busy is set by the START write,
       and a word counter stops ready after the frame's last word.
     - fixed
     - ``config``
   * - R9
     - With gate enables low through reset, stage U's valid flag kept its
       power-up value, so ``bankB_valid`` was unknown and a random start sent
       a phantom word.
     - high
     - Every gate enable is the stage enable OR the reset, and the valid and
       control flags run on the ungated clock.
     - fixed
     - ``tests/four_state.sh``, ``signoff`` gatesim, ``reset_both``
   * - R10
     - The pipelined reset reached the ready flop two edges late, so two words
       were accepted while the block was entering reset.
     - medium
     - The first fix, an asynchronous gate on ready in the port strip, was
       dropped for S3. Ready now falls from the tile's flop within 6 edges of
       the pin, and no transfer completes after that.
     - fixed
     - ``reset_main``, ``tests/four_state.sh``
   * - R11
     - A 12 um west column and a 40 um east column of top logic broke the
       10 um channel limit.
     - medium
     - Both channels are within 10 um (9.936 um west, 9.882 um east as
       built), and the top logic sits in the spine with the bank and AHB pins
       on its east edge.
     - fixed
     - ``make check-top-floorplan-early``, ``make check-top-floorplan``
   * - R12
     - 16 um bump pads on M9 broke the 2 um maximum width of M8 and M9, a rule
       that stock blocks keep.
     - high
     - No pad is drawn. The IR sources are points on the M9 straps under each
       bump footprint.
     - fixed
     - ``signoff`` drc at the top
   * - S1
     - Every register is clocked about 450 ps after the pin edge, so budgets
       counted from the pin left bank outputs no time and 4,608 unload inputs
       needed 450 ps of hold padding.
     - high
     - Budgets count from the mean clock arrival at the port registers, and
       the neighbours must clock their port registers at that arrival within
       30 ps (first target 450 ps). The SDC uses ``at_mean_arrival``.
     - fixed
     - ``signoff`` timing (budgets and port-register skew)
   * - S2
     - A column slice that kept one schedule copy for a running and a held tile
       sent the late tile's word to the wrong bank, or never selected it.
     - high
     - Each tile sends a registered one-hot bank select and the address from
       its own counters. The ahead tiles' hold pins are high in ``A+5`` and
       ``A+6`` after a miss in acceptance cycle ``A``, where the bound is
       ``A+6`` (see I1).
     - fixed
     - ``unload_gap``
   * - S3
     - ``rst_n`` gated ready combinationally, so ready could fall inside the
       setup window of the array's flops, which no timing check sees.
     - high
     - ``rst_n`` is synchronized on both edges, ready falls from the tile's
       register, the pipeline is reset one edge later, and the minimum reset
       length covers the extra edge.
     - fixed
     - ``reset_main``, ``reset_min``
   * - S4
     - A START lost to ``rst_n`` before the frame began left busy set for
       ever, and ``hresetn`` alone cleared busy while a frame still ran.
     - high
     - Each start transfer is acknowledged, busy clears once it is done and
       ``frame_active`` or ``cfg_valid`` reads 0, and BUSY includes an unreset
       ``frame_active`` synchronizer.
     - fixed
     - ``reset_main``, ``reset_fabric``, ``reset_min``, ``reset_both``
   * - S5
     - A mirrored frame reversed the clusters within each word but kept the
       tiles and words in normal order, so the stored row was not mirrored.
     - high
     - The address uses ``7 - t`` and ``W - 1 - w`` in mirrored frames, and
       the array unloads in normal order.
     - fixed
     - ``mirror``, model test of the reversed row
   * - I1
     - The plan counted a miss when the spine register took it, with the
       ahead tiles' pins high in ``A+4`` and ``A+5``. When misses of two
       tiles overlapped, a step for the first could hold the second while its
       own empty slot was still in its pipeline. The count then ran ahead of
       the slot, the step landed before a send slot common to the ahead
       tiles and the lagging tile, and two tiles sent to one bank in one
       cycle.
     - high
     - The arbiter follows each empty slot through the tile's own active
       cycles and counts it when it reaches stage 3. The path has four
       register stages (miss register, stage tracker, catch-up register,
       column register), so the ahead tiles' pins are high in ``A+5`` and
       ``A+6``, within the bound. The deficits are lowered by one while all
       of them are nonzero, so the 3-bit counters never wrap.
     - fixed
     - ``unload_gap`` (every other tile's ready low in ``A+8`` and ``A+9``
       after a lone miss), ``random``, crossbar single-driver assertion
   * - I2
     - The requirements name a two-entry output stage that holds 288-bit
       words. The tile had one 288-bit head with ``LANES`` = 24, because
       the whole tile stopped on ``hold`` at once, so every word was sent in
       the cycle it reached the head and a second entry would never have been
       written.
     - low
     - Stage O has two entries of 288 bits (specification, sections 3.1 to
       3.3). The pipeline stops two cycles after the output stage, so a word
       that stage S delivers while the head waits through a hold goes into
       the second entry. Every hold of two or more cycles that begins at a
       send slot writes it, in one row for a bank stall and in the ahead
       tiles of one row for a catch-up step (see O3). The tile raises ``miss``
       on its output stage's time, so the arbiter is unchanged, and after a
       lone miss the ahead tiles' ready falls in ``A+8`` and ``A+9``. With
       ``LANES`` = 12 the assembly register and a 144-bit upper register
       form the second entry.
     - resolved
     - ``bank_stall``, ``unload_gap`` (ready low in ``A+8`` and ``A+9``),
       ``random``, assertions of stage O, ``tests/lanes12.sh``
   * - O1
     - The plan did not say whether a step's set of ahead tiles is fixed.
       With ``LANES`` = 24 and no stall, tile 0 misses in ``A`` and tile 4 in
       ``A+1``. Tile 0's step starts with the seven others held, and at edge
       ``A+5`` tile 4's miss is counted. If the set is taken again then,
       tile 4 is held for one cycle only, its phase flips, and in ``A+9``
       tiles 0 and 4 both send to bank 3.
     - medium
     - The set is taken at the edge that starts a step and kept for its two
       cycles, a count that arrives during a step acts from the next one, and
       the order of the updates at an edge is stated (specification,
       section 4.5). The arbiter RTL already loads its catch-up set only when
       no step runs or a step ends, so the fix is in the text alone.
     - fixed
     - ``unload_gap``, ``random``, crossbar single-driver assertion. A
       directed case with misses of tiles 0 and 4 one cycle apart is not yet
       in the testbench.
   * - O2
     - ``tests/lanes12.sh`` runs only the drain burst, so with ``LANES`` = 12
       the upper register, its move to the head and the catch-up bound of
       ``A+7`` are never simulated.
     - medium
     - Run ``bank_stall``, ``unload_gap`` and ``random`` in the 12-lane build
       as well.
     - fixed
     - ``tests/lanes12.sh`` (drain burst, ``bank_stall``, ``unload_gap``,
       ``random`` seed 1)
   * - O3
     - The rule for writing the second entry named the head's word, not its
       slot. After a miss of tile 0 followed by a bank stall, the head holds
       the empty slot and the second entry still takes word ``k``. With
       ``LANES`` = 12 a catch-up step writes the ahead tiles of the lagging
       tile's own row, not of the other row.
     - low
     - The second entry takes the slot that stage S delivers in the hold's
       second cycle and loads its register only if the slot carries a word.
       The row written by a catch-up step is given for each ``LANES``
       (specification, section 3.3).
     - fixed
     - tile assertions of the slot moves and of a full entry never written,
       ``bank_stall``, ``random``
   * - O4
     - The fixed latency had no window. A word of tile 1 accepted in ``A``
       with the tile's pins low throughout and bank 3's ready low only in
       ``A+3`` is written at the end of ``A+7`` instead of ``A+6``, because an
       older word still waits in the bank port.
     - low-medium
     - The latency holds when the tile's ``hold`` samples at edges ``A-1``
       to ``A+5`` (``A+6`` with ``LANES`` = 12) are all 0 and the bank's ready
       is high in cycles ``A`` to ``A+6`` (``A+7``) (specification,
       sections 3.2 and 4.6).
     - fixed
     - tile latency assertion over that window, latency check of every run
   * - O5
     - The plan said both entries work in normal operation, but the drain
       burst never writes the second entry, and with ``LANES`` = 24, gaps only
       on south tiles and no bank stall, only the north tiles' second entries
       are written.
     - low
     - The second entry is written only under holds, and a frame drained
       without stalls or misses leaves it idle (specification, section 3.1).
     - fixed
     - ``bank_stall`` and ``random`` (count of second-entry writes for each
       tile, none may be 0)
   * - O6
     - The first acceptance cycle of a frame was ambiguous for the tiles
       whose acceptance phase is 0, because the ready flop for cycle 0 loads
       at the edge that samples ``frame_start``, before the frame state says
       running.
     - low
     - Ready is 1 in cycle 0 for those tiles, and the flop takes the
       ``frame_start`` pin and ``cfg_words`` and ``cfg_rows`` for that cycle
       (specification, section 3.2).
     - fixed
     - ready only in acceptance cycles in every run. Ready in the first
       cycle of a frame is not yet checked on its own.
   * - O7
     - The interface said the held pipeline cycles follow the block's
       internal hold by two cycles. From a tile's ``hold`` pin high in cycle
       ``m`` ready is 0 first in ``m+3``, and from ``global_hold`` in ``m+4``.
     - low
     - The interface names the reference: two cycles after a held cycle of
       the output stage, three after the tile's pin (interface, section 3.1).
     - fixed
     - ready only in the pipeline's acceptance cycles, ``bank_stall``,
       ``unload_gap``
   * - C1
     - The top's sign-off on the tile's Liberty view passed the path from
       ``u_tile2/out_valid[2]_reg`` into bank 2's head with +3.7 ps at SS,
       and flat timing missed it by 2.8 ps (run full-01).
     - medium
     - The view was written with an ideal clock edge (13.7 ps optimistic)
       and counted the SDC's output load twice (8.2 ps pessimistic). The
       tile's clock port now gets the top's edge (``TILE_CLOCK_SLEW``) and
       the SPEF is read again before the model is written. The two analyses
       then agree within 0.6 ps on that path (run full-01's data).
     - fixed on that path; flat timing misses on two other paths into the
       tiles (C8, C9)
     - run flat-01; ``make flat-timing`` in run full-04
   * - C2
     - The tile closed setup by 4.4 ps and the top by 3.7 ps at SS (run
       full-01), and moving the tile's port buffers before placement left
       the tile at 1.0 ps; the SLVT allowance was unused.
     - medium
     - Setup repair alone may swap a cell on a failing path to SLVT, and an
       ECO stage on the routed database of each level repairs with
       extracted wires and 10 ps of margin, keeping the wires of cells that
       only change Vt.
     - fixed
     - run full-04: tile +23.1 ps (SS) and +5.5 ps (FF), top +15.7 ps and
       +5.2 ps after its ECO, both SIGNOFF PASS; 1.8% SLVT (Vt-mix script)
   * - C3
     - The tile's port buffers were added in its clock-tree stage, so
       placement, repair and the floorplan check did not see them.
     - low
     - They go in before global placement; the scan ports' buffers after
       stitching.
     - fixed
     - ``make check-floorplan`` (continuous integration), run full-03
   * - C4
     - The top dropped 1.79% on VSS at a spine clock buffer and 1.59% on VDD
       at the east-edge port buffers, against its 1.4% share (run full-01).
     - medium
     - Solved on run full-01's database, the mesh and the M2-to-M7 stacks
       each took about half. The M8/M9 mesh now stands every 5.4 um instead
       of 10.8 um (1.23% and 1.19% on that database). M7 at 5.4 um as well
       gave 0.59% and 0.61%, but its stacks blocked the spine's routing
       (runs full-02 and full-03), so M7 stays at 10.8 um.
     - fixed
     - run ir-01; the sign-off's ``ir`` in runs full-03 and full-04
       (run full-04: 1.11% on VSS and 0.82% on VDD against 1.4%)
   * - C5
     - One ``hclk`` leaf net spanned 92 um and read 60.10 ps of clock slew
       at TT against 60 ps (run full-01).
     - low
     - After the tree is built, a leaf net of ``hclk`` whose sinks span more
       than 40 um gives its far sinks to the nearest leaf of ``hclk``
       (``flow/scripts/leaf_span.tcl``).
     - fixed
     - run clock-01; the sign-off's ``clocks`` in runs full-03 and full-04
       (run full-04: 37.9 ps at TT against 60 ps)
   * - C6
     - The inverter driving ``cfg_offset[59]`` across the spine read 0.3255 ns
       of slew at SS against 0.32 ns after routing (run full-01); the
       configuration words had no planned distribution.
     - low
     - Placement repairs slew with the 20% margin of the later stages, so
       the configuration words get their buffer trees there, and the ECO
       repairs slew and capacitance on extracted wires with 10%. No
       registered copies were added. Run full-03 still left 324.5 ps at the
       inverter of ``cfg_offset[24]`` (a 200 um net to ``u_tile1``): the
       ECO's ``repair_design`` judges a net by its own estimate of the wire.
       The ECO now also sizes up, in its family, each driver whose slew on
       the extracted wires lies within 10% of the limit (7 drivers on the
       top of run full-04).
     - fixed
     - the sign-off's ``electrical`` in run full-04 (worst slew 0.2876 ns at SS against 0.32 ns)
   * - C7
     - The top's clock-tree, route, fill, final and stream scripts repeated
       the tile's, and the ECO repeated the top's routing call.
     - low
     - One script per stage serves both levels, with the differences in
       each level's settings; the top keeps its own floorplan, pin, grid,
       placement and trunk scripts.
     - fixed
     - runs full-02 and full-03 (the tile to sign-off and the top to
       detailed routing on the shared stages); the merged top stages gave
       the reference top's results exactly
   * - C8
     - Flat timing missed setup by 16.1 ps at SS from ``cfg_rows[0]_reg``
       into ``u_tile0/u_control.accepting_reg`` (run full-03), where the
       top's sign-off on the tile's view read +93.4 ps. The top's wire to
       ``u_tile0/cfg_rows[0]`` (49 fF) brings the edge to 357 ps, and
       inside the tile the input passes a hold buffer (HB4xp67) whose delay
       is 274 ps at that edge. The view's setup value is one figure, taken
       with the SDC's BUFx2 at the pin; nothing bounded the edge there,
       since the kit's slew limit applies to its cells' pins.
     - high
     - The top's placement puts the views' driving cell (BUFx2) beside
       every tile input whose driver lies over 20 um away, before its
       repair, so each such pin sees the edge at which the view takes its
       values and ``repair_design`` buffers the wire ahead to the kit's
       limit (326 buffers). Views with a stated input edge and a 100 ps
       limit (run full-05) and a buffer added by the ECO beside the pin
       (runs full-06 and top-05) were tried first; the first lengthened the
       route and the second left the wire ahead unjudged (C11).
     - fixed
     - ``make flat-timing`` (run full-04: -16.0 ps; run full-05: -11.5 ps;
       run full-06: +3.9 ps; run full-07: +15.0 ps, +18.6 ps into the
       tiles)
   * - C9
     - Flat timing missed hold by 9.4 ps at FF from ``unload2_valid`` into
       ``u_tile2/miss_reg`` (run full-03), where the view read +12.7 ps.
       The view's hold value of ``unload_valid`` (73.0 ps) holds the SDC's
       driving cell; without it the value is 81.3 ps. Of the 13.8 ps left,
       4.9 ps are the port reference (the mean register arrival, 275.6 ps
       in flat timing against 280.5 ps at the top alone) and the rest the
       model's boundary. In flat timing ``miss_reg`` is clocked 62 ps after
       that reference at FF, so the unload interface's promise (interface,
       section 7: an unload word may change at the block's own edge) does
       not hold at the tiles' capture registers.
     - high
     - The top's ECO gives each tile input whose hold slack there is under
       22 ps an HB2xp67 beside the pin, where setup keeps 80 ps. Flat
       timing reads such pins about 16.5 ps below the ECO's view-based
       figure (run full-06: ``unload2_data[214]`` at +15.1 ps on the view,
       -1.6 ps flat), which the margin covers. A hold guard in the views
       (run full-05) made the top's own hold repair stop short (RSZ-0064);
       cells at named pins (run full-06) left further ``unload_data``
       inputs at -1.6 ps.
     - fixed
     - ``make flat-timing`` (run full-04: -9.5 ps; run full-05: -4.5 ps;
       run full-06: -1.6 ps; run top-05: +4.7 ps; run full-07: +5.3 ps,
       +10.8 ps into the tiles)
   * - C10
     - After the top's ECO two M3 spacing markers stayed on one net under
       an M7 strap (run full-03), one row above the keep-out that the ECO
       had cleared: the strap's via stack repeats its pads at every rail of
       its net, so a pin anywhere under the strap's width is blocked on M3.
     - low
     - The keep-out of a supply marker spans the width of the strap over
       it and 1.08 um above and below the marker.
     - fixed
     - run full-04 (no router marker after the ECO; the sign-off's
       ``routing``)
   * - C11
     - With a count of cell inputs over their slew limit added to flat
       timing, release 1.0's build (run full-04) shows 59 input cells of
       the tiles over their 320 ps limit at SS, worst 993.1 ps at
       ``u_tile4/hold2583/A`` behind ``cfg_offset[5]``, a 55 fF wire from
       an INVx3 (run top-05). The top's sign-off reads each tile as its
       view, which sets no slew limit on its inputs, so no check saw them;
       324 tile inputs had edges over 100 ps.
     - high
     - The edge buffers of C8 at placement. Flat timing now fails on any
       cell input over its limit (``tests/cases/flat_timing_tight_slew.sdc``
       is its failing case). A buffer that the ECO adds on a routed net
       moves such an edge to the buffer's input instead (run top-05: 55
       top cells over the limit), so the ECO's edge rule is a last resort.
     - fixed
     - ``make flat-timing`` (run full-04: 59 pins; run top-05: 55 pins;
       run full-07: no pin over its limit at SS or FF; 9 of the 5,072 tile
       inputs over 100 ps at SS, the worst 117.1 ps behind a delay cell)
   * - C12
     - The top's own scan outputs ``scan_out[32]`` to ``[36]`` reached
       their west-edge pins with 0.45 to 1.11 ns edges at SS (run full-04):
       the chain ends lie up to 469 um east of them, and the sign-off
       judges no port.
     - low
     - The top's placement puts a BUFx4f beside each output port whose
       edge, estimated before repair, is over 200 ps, and the repair
       buffers the wire ahead. Only the five scan outputs qualify (1,333
       to 2,043 ps estimated); the bank ports read up to 134 ps there.
     - fixed
     - run full-07 (the five scan outputs at 15.0 to 18.4 ps at SS)
   * - C13
     - Flat timing and the clock tree check read the kit's SEQ Liberty as
       shipped. Its clock gate's CLK to GCLK arc holds the condition
       (ENA) + (!ENA * SE), and the shift SDC holds SE at 1, so in shift mode
       no register behind a gate had a clock edge: 25,776 of 27,671
       registers, with nothing to or from them timed and nothing printed.
     - medium
     - ``flow/checks/liberty.tcl`` reads the SEQ files without the condition,
       as the sign-off reads them, and flat timing, the clock tree check and
       the hand-off SDC check fail on any register without a clock edge in
       any mode and corner. Each has a failing case with the SEQ files as
       shipped, and ``make check-liberty-gate-bad`` shows it on one gated
       register in CI.
     - fixed
     - run flat-02 (release 1.2: shift hold +3.8 ps at FF, not +8.0); run
       full-09
   * - C14
     - The rows of ``signoff/pending`` named whole checks of the top
       (slack, electrical, clocks), so any new miss of those checks still
       gave SIGNOFF OPEN, which ``make signoff`` counts as a passed step.
     - medium
     - Each row is keyed on the items that its reason names, as the sign-off
       prints them, and a row under which nothing fails is removed.
     - fixed
     - run full-09
   * - H1
     - In release 1.1 the drain burst and the random runs drew each tile's
       offset as -4096 in one frame in six, which clamps every result of
       that tile to 0, and as 4095 or a full-range value in three more.
       With fully random codes about half the lanes were negative before
       the offset, so the data checks saw few results off the clamp.
     - medium
     - The drain burst, the random runs and the tile bench's burst and
       random runs draw a black-level pedestal and sensor-like code pairs,
       with a share of fully random words (section 11.2 of the
       specification). Cover points for an unclamped result in every lane
       of every tile and for both clamps fail a run that never hits them.
       The directed runs keep the extreme offsets.
     - fixed
     - ``+test=workload``, ``+test=random`` (192 of 192 tile lanes
       unclamped, about 84% of the workload's results);
       ``tests/bench_cover.sh`` and ``tests/tile_bench_cases.sh``, whose
       blind cases fail
   * - H2
     - ``out_addr`` was not checked after a reset, and the top bench
       checked the ports' reset values only in some runs.
     - medium
     - After every reset, mid-stall resets included, the top bench checks
       ``unloadT_ready``, ``bankB_valid``, ``bankB_data``, ``bankB_addr``,
       STATUS and the AHB outputs at the edges that section 6.3 of the
       interface specification gives, and the tile bench checks
       ``unload_ready``, ``out_valid``, ``miss``, ``idle``, ``scan_out`` and
       ``out_addr``. ``reset_main`` gains a reset with every bank port
       stalled.
     - fixed
     - every run of both benches; ``tests/tile_bench_cases.sh`` (the
       address register left out of reset fails ``+test=reset``)
   * - H3
     - Three mutants survive that no port shows (the address counter's
       ``next_bank`` without its reset in ``u_tile7``; the second output
       entry's clock gate with its test input held at 1; ``frame_start``
       inverted in the rotation logic, by the top bench alone), and the
       claim rested on a comparison with bench copies outside the
       repository. The mutant check simulates a netlist that Yosys writes
       without assertions, so no RTL assertion can catch the clock gate
       mutant there.
     - low
     - No change to the design. Every gated register asserts that its
       gated clock pulses only on a load or in reset outside test mode
       (section 3.5), which fails on the clock gate mutant in RTL
       simulation. ``make mutant-ports`` traces every port of the benches'
       top at every clock edge on the sign-off's runs and fails if a
       survivor differs from the design or a control mutant does not.
     - open
     - ``make mutant-ports`` (each survivor equal in 12 of 12 top bench
       runs and 9 of 9 tile bench runs, both controls differ) and
       ``make mutant-ports-bad``, in CI
   * - H4
     - The tile's views assumed the slowest clock edge of run full-01's
       tile pins (46.7 ps at SS), and nothing compared it with later trees.
       On run full-07's top the eight pins spread from 37.4 to 49.4 ps at
       SS and from 29.0 to 38.6 ps at FF.
     - low
     - The views take the middle of run full-07's pins at each corner
       (43.4, 36.6 and 33.8 ps). ``make check-tile-clock-edge`` fails when
       a pin of the built top differs by more than 8 ps, which moves the
       views' arcs by at most 2.4 ps.
     - fixed
     - ``make check-tile-clock-edge`` in ``make signoff`` (runs top-06 and
       full-08: every pin within 3.6 ps of the views at each corner), and
       its case at a 10 ps edge, which fails
   * - H5
     - The top's Liberty keeps only the longest clock-to-output arcs, so
       the hand-off gave no hold data for the bank and unload-ready
       outputs.
     - medium
     - ``make output-hold-table`` writes the shortest clock-to-output of
       every output port at SS, TT and FF from the routed netlist and SPEF
       with the tile's views (``doc/tables/output_hold.csv``). ``make
       handoff`` compares it with the build within 0.5 ps and ships it.
     - fixed
     - ``make check-output-hold`` (runs top-06 and full-08), and a table 5 ps off at
       ``bank3_data[94]``, which fails
   * - H6
     - ``make signoff`` did not run ``make check-handoff-sdc``, so a release
       could ship stand-alone SDCs whose clock figures differ from its
       build.
     - low
     - ``make signoff`` runs it after the top's sign-off.
     - fixed
     - ``make signoff`` (runs top-06 and full-08)
   * - H7
     - ``bank3_data`` reached its pins with edges up to 243 ps at SS (run
       full-07): the port buffers of 388 outputs sat over 20 um from their
       pins, up to 115 um, beside head registers spread along the spine.
     - medium
     - The top's placement puts a BUFx4f beside every output port whose
       driver lies over 20 um away (441 ports), as it does the
       views' driving cell at tile inputs. Flat timing fails on any output
       port over 150 ps at the SDC's load (interface specification,
       section 2.1).
     - fixed
     - ``make flat-timing`` (runs top-06 and full-08: worst output port
       42.6 ps at SS, ``bank1_data[7]`` 40.7 ps) and
       ``tests/cases/flat_timing_heavy_port_load.sdc``, which fails
   * - H8
     - The top's placement and global-placement scripts repeated the
       tile's, the ECO held two equal selection loops, and the routing
       stage printed FAIL for the markers that it hands to the ECO stage.
     - low
     - One script per stage for both levels, with the top's values under
       the common names (``TOP_PLACE_ENV``); one selection procedure in the
       ECO; the routing stage reports the markers handed on.
     - fixed
     - the tile's placed databases byte-equal to run full-07's; runs top-06
       and full-08
   * - H9
     - Release 1.1's ``make signoff`` needed the tile's routed database
       restored from another build after a forced make in its folder.
     - low
     - The release run is made once from a clean clone in a build folder
       that nothing else touches, with trials in another clone and folder.
       In run full-08 the sign-off steps of ``make signoff`` failed their
       record check on the power that the new benches lowered, because the
       record was written only after the run had started; the release
       verdicts followed the new record.
     - fixed
     - run full-08 (every project script passed with no rerun; SIGNOFF
       PASS at both levels with ``--release``)

   * - P1
     - ``[power]`` had no window, so the power was the average of the whole
       workload run (71.77 mW in release 1.2) with the reset, configuration
       and STATUS polling in it. Gating the clock while no frame runs would
       have met a 10% target with no change in the burst, and the static
       drop was judged below 1.25 times the burst's power.
     - high
     - ``from_ns`` and ``to_ns`` at both levels over the span in which all
       four bank ports transfer (power notes, section 4.1), with a check
       against the workload log. Baseline and target are taken in that
       window, and the drop table is written at that power.
     - fixed
     - ``make check-power-window`` in CI and ``make signoff``, and a window
       five periods late, which fails; run base-13
   * - P2
     - Levers on port buffers or the clock tree move the table of shortest
       clock-to-output times (0.5 ps), the stand-alone SDCs' clock figures
       and the tiles' clock-pin edges (8 ps), each compared inside ``make
       signoff``, so a release run with no rerun would fail as release
       1.2's did on its record.
     - high
     - Every compared figure is written from one trial build of the release
       candidate and committed before the release run; the views are
       rebuilt and the trial repeated if the pin edge moves.
     - open
     - the release run of release 1.3
   * - P3
     - ``make signoff`` runs without ``--release``, and a clean clone has no
       lock beside it; a pending row fails ``--release``.
     - medium
     - ``signoff run --release`` on the release build from the same commit
       with the lock beside it. A power goal missed after three attempts
       stays pending and the README says that the release is not signed
       off on it. At a release the top bench alone counts for the tile's
       mutants (28 of 30 in release 1.2 against 26).
     - open
     - the release run of release 1.3
   * - P4
     - Levers judged at placement show no power: the power check needs the
       final netlist with extracted wires and gate-level activity, and at
       placement there is no clock tree, no hold cell and no routed wire,
       while flat hold is +3.8 ps.
     - medium
     - Levers are judged on routed trials with ``signoff run --only
       power,timing`` and flat timing; placement only screens them.
     - fixed
     - runs pwr-01 and pwr-02
   * - P5
     - A keep-out over the strips between the tiles and the die's edges
       would break hold repair: the strips carry M7 straps under the mesh
       and are the only rows between the unload ports and the tiles'
       unload pins, holding the port buffers and hold cells.
     - medium
     - No keep-out. The power notes (section 4.4) say what sets the drop
       there and show it at the burst's power.
     - fixed
     - run base-13
   * - P6
     - With a buffer behind each clock gate, the top's tap balance followed
       only the tree builder's buffer cells, so it counted the new BUFx12f
       inputs as registers. The registers behind them would land one buffer
       delay (34 to 36 ps at SS) after their tap's target, which moves the
       mean arrival that the port budgets refer to by about 30 ps and
       leaves the ungated port registers early against it.
     - medium
     - The tap balance follows the gate buffers too, and the trunk report
       prints each group's pin count.
     - fixed
     - runs pwr-01 and pwr-02 (``5_cts_balanced_trunk.txt``: the gate
       group counts 4,896 registers, within 8.6 ps of the other groups)
   * - P7
     - The skid entries' new load enable brings ``bankB_ready`` back to the
       entries' clock-gate enables, the path that missed by 39.5 ps at SS in
       run top-03. The head's enable is no fair proxy: without wires the
       path from ``bankB_ready`` reached the skid gates in 147.9 ps through
       four cells and twelve gates a bank, against 85.1 ps to the head's.
     - medium
     - The change is accepted only from a routed trial in which all 48 skid
       gate enables meet setup at SS. The ports' behaviour is unchanged: a
       proof (abc pdr) of the bank port of release 1.2 against the changed
       one shows every output equal in every cycle, with any input sequence
       and reset, and the twelve runs of the locked benches pass. In run
       pwr-02 the 48 enables met setup with 0.04 ps to spare at SS (the
       heads' with 7.8 ps), and the ECO's hold repair put a hold
       cell on a ``bank2_ready`` net that the skid count shares, which then
       missed setup by 21.3 ps at SS.
     - open
     - ``tests/skid_equivalence.sh`` and its failing case in CI; run
       pwr-02
   * - P8
     - The buffers behind the gates move the insertion at both levels, so
       the hand-off's stand-alone SDC figures, the table of shortest
       clock-to-output times and the documents that give the insertion and
       the skid entries' load rule go stale.
     - low
     - The figures are written again from the trial build of the release
       candidate (P2), and the specification (sections 4.4 and 12) and the
       bank port's comment follow the change.
     - open
     - ``make handoff`` and ``make check-handoff-sdc`` in the release run

   * - P9
     - At the top the registers behind a gate spread along the bank's part of
       the spine, so a group of 48 cut in two by place still spans tens of
       microns. In run pwr-02 their BUFx12f gave 91 ps of clock slew at TT
       (limit 60, 162 pins over), the heads' groups were clocked up to 79 ps
       before the mean at SS (bar 47.05 ps, 168 port registers over), and
       three gate buffers far from their ICGx1 saw 387 ps edges (limit 320).
     - medium
     - Groups bounded by their span as well as their count, and a stronger
       clock gate where a gate drives more than one buffer.
     - open
     - runs pwr-01 (83.0 ps, 84.3 ps) and pwr-02; run full-09, where the
       late group also fails flat hold (-16.3 ps at SS, -5.5 ps at FF) and
       the flat clock tree check (insertion 619.1 ps, skew 218.4 ps at SS);
       the next trial

The first review also checked and found sound the frame and bank arithmetic,
the tile outline and pin pitch, the east-edge pin count, the spine routing, the
crossbar path, the clock insertion, the IR split and the scan port count.

The covering runs of R12 and S1 are the top's sign-off runs (drc and
timing), first made in run full-01. R11 is checked on the placed top by
``make check-top-floorplan`` in every ``make signoff``.

# Galatea-CDS

Galatea-CDS is the pixel-cluster ADC back-end of a stacked global-shutter
image sensor's logic die, in ASAP7 at 1.0625 GHz (941 ps). Eight hardened
tiles (`cds_tile`) each take 24 clusters' reset and signal Gray codes per
cycle from the latch array, decode them, form the correlated double sample
with the tile's black-level offset and send 288-bit result words through a
two-entry output stage on a fixed output schedule. The top (`galatea_cds`)
steers the eight tile streams to four 288-bit frame-buffer bank ports through
a one-cycle crossbar, and holds the bank arbiter, the frame sequencer and an
AHB-Lite register block on a 250 MHz fabric clock.

<img src="doc/images/galatea_cds_routed.png" alt="Routed top" width="640">

The routed top of release 1.2 (472.554 x 175.500 um; drawn from run top-06's
final database, byte-equal to run full-08's): the eight tiles hatched, four
to the south and four to the north of the spine, the bank ports at its east
end, the banks' registers coloured, clock cells black, other logic grey. The routed tile is in `doc/images/cds_tile_routed.png`.

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`
(table in `runs/index.rst`), each with its commit. Run full-08 is the
release run of release 1.2; run base-13 rebuilt that release from a clean
clone with byte-equal databases and is the baseline of the power work, and
the power and static drop rows are measured in its drain-burst window.
Runs pwr-01 and pwr-02 are trials of the power changes on `main`, which are
not signed off. Run flat-02 rebuilt release 1.2 again and timed it flat with
every register clocked in shift mode; run full-09 rebuilt `main`'s design
from a clean clone (commit 45618b4) and signed it off with the pending rows
keyed on their items.

| target | specification | measured | run |
|---|---|---|---|
| throughput, drain burst | 96 codes per cycle | 96 | bench `+test=workload`, full-08 |
| output stage | two entries of 288 bits, both used | second entry written under every bank stall and catch-up, drained in order (tile bench, top bench) | tile-04 |
| latency, port to port | fixed, at most 8 cycles | 5 cycles (6 with LANES = 12) with no hold | bench, RTL assertions |
| tile cells | nearest 22,000 | 16,236 synthesized, 18,427 placed | full-08 |
| tile outline | 1:2.5 at 52%, at most 4,700 um2 | 107.136 x 43.740 um (4,686 um2), 52.0%, core aspect 2.49 | full-08 |
| tile setup at SS / hold at FF | 0 or better | +23.1 ps / +5.5 ps | full-08 |
| tile clock tree | insertion within 600 ps, skew within 100 ps, slew 60 ps | 199.9 ps, 24.7 ps, 19.8 ps | full-08 |
| tile static drop, own share | 1.0% | 0.17% in the drain burst (0.16% over the whole run) | base-13 |
| top outline | at most 83,500 um2 | 472.554 x 175.500 um (82,933 um2) | full-08 |
| top channels | at most 10 um | 8.064 um between tiles, 9.936 / 9.882 um west / east | full-08 |
| top setup at SS / hold at FF | 0 or better | +10.0 ps / +4.6 ps | full-08 |
| top static drop, own share | 1.4% | 0.95% (VDD), 1.29% (VSS) in the drain burst (0.85% / 1.07% over the whole run) | base-13 |
| static drop, tile instance, both levels | 2.4%; 3% at 1.25 times the power | worst 0.58% (`u_tile3`, VSS), 0.72% at 1.25 times; top cells 1.62% at 1.25 times, in the drain burst | base-13 |
| clock tree, flat across tiles and top | insertion within 600 ps, skew within 100 ps, every register clocked | 488.6 ps, 62.5 ps at SS in both modes; all 27,671 registers clocked | full-08, flat-02 |
| clock slew (sign-off, TT) | 60 ps | 34.96 ps | full-08 |
| port skew of `clk` (SS) | 47.05 ps | 17.8 ps | full-08 |
| data slew (SS) | 0.32 ns | 0.2821 ns | full-08 |
| output port edge (SS) | at most 150 ps at the SDC's load | 42.6 ps (`ahb_hrdata[29]`), bank ports 40.7 ps | full-08 |
| clock edge at the tile pins | within 8 ps of the views | within 3.6 ps at SS, TT and FF | full-08 |
| flat timing across the levels | 0 or better, no cell input over its slew limit, every register clocked | setup +9.9 ps at SS, hold +3.8 ps at FF (func), setup +614.9 ps at SS, hold +3.8 ps at FF (shift); no pin over its slew limit; all 27,671 registers clocked in both modes | flat-02 |
| SLVT share | at most 32% | 1.8% of 185,180 cells | full-08 |
| power, drain burst (TT) | at most 90% of release 1.2's, 76.15 mW | release 1.2: 84.62 mW in the burst window (7.37 mW each tile, 25.68 mW the top's own cells, 0.829 pJ per result), 71.77 mW over the whole run; `main` (run full-09, as trial pwr-02): 75.90 mW (6.87 / 20.91 mW, 0.744 pJ), timing and clock targets not met; trial pwr-01 (gate buffers alone): 79.59 mW (6.87 / 24.61 mW, 0.780 pJ) | base-13, pwr-01, pwr-02, full-09 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** at both levels with `--release` (tile 28 passed, top 30 passed) | full-08 |
| coverage | 90% lines and branches | tile 100% / 100%, top 99.6% / 99.1% | full-08 |
| mutants | 26 of 30, 14 of 20 in control | tile 29/30 and 20/20 (28/30 and 19/20 by the top bench alone), top 29/30 and 20/20 | full-08 |

## Status

Release 1.2 (commit 2f32726) is the signed-off release: **SIGNOFF PASS** at
both levels in its release run (run full-08), and again in run base-13,
which rebuilt it from a clean clone with every step of `make signoff`
passing. The commits since then carry the work toward release 1.3, which
must cut the drain-burst power by at least 10% with the same ports and every
other target met. `main` is not signed off: run full-09, its design rebuilt
from a clean clone of 45618b4, gives SIGNOFF PASS at the tile and SIGNOFF
OPEN at the top, and its misses stand in `signoff/pending` item by item.
Figures of this section come from runs base-13 (commit 2f32726), pwr-01 and
pwr-02 (commits named in their records), flat-02 (2f32726 built, scripts of
6c62877) and full-09 (45618b4 built, sign-off of a1064f0, the project's
scripts unchanged since 6c62877); the status is that of the last commit.

Checks, closed:

- flat timing, the clock tree check and the stand-alone SDC check read the
  kit's SEQ Liberty without the clock gates' condition
  (`flow/checks/liberty.tcl`), as the sign-off does, and fail on any
  register without a clock edge in any mode and corner (design review, C13).
  Each check has a failing case with the SEQ files as shipped, and `make
  check-liberty-gate-bad` shows it on one gated register in CI. On release
  1.2 (run flat-02) every flat session passes, with shift hold at FF
  +3.8 ps;
- `signoff/pending` names items, not checks (`galatea_cds:slack:setup/func/SS`
  and the like), so any other failing item of a check fails the verdict
  (C14);
- `runs/signoff.csv` holds run full-09's figures of both levels (written by
  `--record`), so the record check compares a rebuild of `main` with that
  run; release 1.2's record is the one in commit 2f32726.

`main`, open (run full-09):

- the top's sign-off misses, each a pending row: setup -21.3 ps at SS
  (`bank2_ready` to `u_bank2.skid_count[1]`), hold -0.9 ps at FF on one scan
  stitch in both modes, three gate-buffer inputs at 387 ps against 320 in
  both modes, and the clock slew and port skew of the bank ports' gated
  groups (design review, P9): 91 ps of clock slew at TT against 60 in both
  modes, port skew 78.6 ps at SS and 54.5 ps at TT against 47.05;
- flat timing (pending row `flat_timing`): setup -9.1 ps at SS, hold -16.3 ps
  at SS and -5.5 ps at FF from the tiles' `out_data` into the skid group
  behind that ICGx1, and four pins over their slew limit at SS;
- the clock tree check (pending row `clock_tree`): insertion 619.1 ps at SS
  (limit 600) at that group and skew 218.4 ps at SS (limit 100), the heads
  clocked at 400.7 ps; release 1.2 read 488.6 and 62.5 ps;
- the stand-alone SDC check (pending row `handoff_sdc`): the hand-off SDCs
  hold release 1.2's clock figures, which the gate buffers moved, so their
  slacks differ from the sign-off's by up to 13.2 ps against 0.5 (P8); `make
  handoff` and `--release` verdicts were not run on `main`.

Power work, closed:

- the power window: both levels' `[power]` cover the span of the workload
  run in which all four bank ports transfer (155.735 to 1239.767 ns), and
  `make check-power-window` fails when a window leaves that span (in CI and
  `make signoff`, with a failing case); releases 1.0 to 1.2 gave the
  average over the whole run;
- the baseline in that window (run base-13): 84.62 mW, 18% above the
  whole-run 71.77 mW; the top's drop on VSS 1.29% against its 1.4% share;
  the drop table, the integration notes and the power notes at the burst's
  power, and the cause of the worst drop at the south edge (power notes,
  section 4.4);
- the breakdown by group and unit (`make power-table`, power notes section
  4.3): clock networks 16.0 mW, 12.3 of it in the tiles' trees below their
  clock gates, and 3.4 mW in the bank ports' skid entries;
- the plan and its review (design review, P1 to P8), the goal of 76.15 mW in
  the top's configuration, and two changes: one buffer per group of at most
  48 registers behind each clock gate, built before the tree (flow), and skid
  entries that load only a waiting word (RTL, proved port-equal to release
  1.2's bank port by `tests/skid_equivalence.sh` in CI, with its failing
  case; mutants 29 of 30 and 20 of 20 as before).

Power work, open:

- the power goal is met by `main`'s design (run full-09, as trial pwr-02:
  75.90 mW in the burst, the sign-off's goals check passing), but not with
  the other targets: its top misses setup by 21.3 ps at SS (a hold cell that
  the ECO put on a `bank2_ready` net shared with the skid count), hold by
  0.9 ps on one scan stitch, the data slew limit at three gate-buffer inputs
  driven by an ICGx1 (387 ps against 320), the clock slew limit at 162
  bank-port registers (91 ps against 60 at TT) and the port skew bar (78.6 ps
  against 47.05 at SS, 54.5 ps at TT), because the bank ports' register
  groups of 48 span too far for one buffer (design review, P9); trial pwr-01, with the gate buffers
  alone, draws 79.59 mW (94.1% of the baseline), misses hold by 0.25 ps at
  FF on one scan stitch at the top and by 0.6 ps at FF in flat timing into
  the tiles, and misses the same clock slew and port skew bars at the top
  (83.0 ps, 84.3 ps); these are the goal's first two attempts;
- the tile with gate buffers reads 52.6 ps of clock slew at TT (limit 60)
  and a port skew of 40.0 ps (sign-off bar 47.05 ps, the specification's
  30 ps), where release 1.2 read 19.8 and 14.2 ps: the 18-register group
  of `out_addr` is clocked early;
- release 1.3 itself: the figures that `make signoff` compares (record,
  table of shortest clock-to-output times, stand-alone SDC figures, the
  views' clock edge) must be written from a trial build of the candidate
  before its release run (design review, P2, P3 and P8).

Release 1.2, closed:

- specification, interface and design review (`doc/`), with the reviews'
  findings R1 to R12, S1 to S5, O1 to O7 (the two-entry output stage), the
  misses C1 to C12 of the full runs and the hand-off items H1 to H9, each
  with its fix and its test or run (H9 with the caveat below);
- the two-entry output stage that the requirements name: the output stage
  stops on the hold of the current edge and the pipeline two edges later, so
  the second entry takes the word that stage S delivers while a hold keeps the
  head's slot, and the `hold` pin reaches only the output stage (run tile-04);
- reference model, the self-checking top bench (12 runs) and a tile bench
  whose model of the output stage checks every send and fails when the second
  entry is never written; the drain burst and random runs of both benches
  draw sensor data, with cover points that fail a run that never hits an
  unclamped result in every lane or either clamp; every output defined after
  a reset is checked after every reset (H1, H2); signoff design, bench,
  coverage and mutants pass at both levels; the four-state reset run and the
  12-lane drain burst, bank stall, catch-up and random runs pass;
- the three surviving mutants: `make mutant-ports` shows in CI that each
  changes no port in any run of the benches, that the clock-gating
  assertion fails on the clock-gate survivor, and that two caught control
  mutants do change ports (H3, specification section 11.6);
- one flow script per stage for both levels, placement and global placement
  included, with each level's differences in its settings; the tile's port
  buffers before placement; SLVT only in setup repair; an ECO stage on the
  routed database of each level that repairs setup and slew on extracted
  wires and clears the router's markers at the strap stacks;
- the tile inputs at the top: the views' driving cell beside every input
  with a long wire ahead (placement) and a delay cell beside every input
  short of hold (ECO), so that flat timing and the views agree on the
  boundary (design review, C8, C9 and C11); a buffer beside every output
  port whose driver lies over 20 um away, and flat timing's count of port
  edges over 150 ps (C12, H7);
- the tile views' clock edge, the middle of the tile pins' edges, checked in
  `make signoff` (H4);
- both levels from a clean checkout to GDS and views with SIGNOFF PASS in
  their release runs (run full-08), and flat timing of both netlists passing
  setup, hold, slew and port edges in both modes, with every register
  clocked in shift mode too (run flat-02);
- the project's scripts of run full-08: both floorplan checks, scan shift
  through all 37 chains, four-state reset, flat timing, clock insertion and
  skew flat across the levels, the tile clock edge, the hand-off with its
  table of shortest clock-to-output times, the stand-alone SDCs, the drop of
  each tile instance, Vt mix and utilization pass, with no rerun;
- hand-off: `make handoff` builds the tile's and the top's GDS, LEF, Liberty
  at SS, TT and FF, netlists, SPEF, the top's stand-alone SDCs with run
  top-06's clock figures (equal to run full-08's), and the table of shortest
  clock-to-output times,
  which it compares with the netlist (H5); `make check-handoff-sdc` gives the
  sign-off's slacks within 0.117 ps and runs in `make signoff` (H6);
  integration notes, power and bump notes with the static drop table, and
  the tile abstract note (`doc/`).

Release 1.2, open:

- the record of release 1.2's figures was written from the trial build
  before the release verdicts rather than before the release run, so that
  run's own sign-off steps failed on it (H9, run full-08, section 3);
- the sign-off's DRC judges only the windows it draws (36 of 55 on the tile,
  173 of 864 on the top in run full-08);
- flat timing reads the tile's inputs up to 35 ps worse in setup than the
  views where the edge is sharp (`u_tile0/cfg_rows[0]`, runs full-05 and
  full-06) and about 16.5 ps worse in hold; the ECO's 22 ps hold margin and
  the flat check cover this, but the views themselves do not; in run full-08
  flat hold into the tiles kept 3.8 ps at FF (`unload4_valid` into
  `u_tile4/miss_reg`), against 10.8 ps in run full-07;
- a cell that the ECO puts on a routed net leaves the wire ahead of it
  unjudged until the final extraction (run top-05); flat timing's slew count
  judges it then;
- weaknesses: the tile bench repeats the top bench's reference computation
  (`duplicates` pairs them); the top's Liberty model serves setup only, the
  table of shortest clock-to-output times standing in for hold; one
  `bankB_ready` drop holds every tile for 3 cycles; the SS, TT and FF SPEFs
  are equal apart from their date, because the kit's rules hold one model;
  the three surviving mutants stay survivors in the sign-off's count (tile
  and top 29/30); at a release, where the top bench alone counts for the
  tile, `reset` removed from a gated register's clock enable survives as
  well (the tile bench kills it); the clock-gating assertion
  lives only in the mutant comparison's copy of the RTL, because in the RTL
  it changed the synthesized netlist.

The die is 472.554 x 175.500 um (82,933 um2) with tiles of 107.136 x 43.740 um
(run full-08).

## Releases

### Release 1.2

Release 1.2 is commit 2f32726. It carries the corrections that a reading of
release 1.1's hand-off returned (design review, items H1 to H9). Its figures
come from run full-08 (`runs/full-08-release.rst`): `make -j2 signoff` from
a clean clone of 5f8acb1 in an empty build folder that nothing else touched,
then `signoff run --release` on both levels from a checkout of d14b92b on
that build. Both levels' sign-offs inside `make signoff` failed their record
check alone, because the new benches' drain burst lowered the power (tile
6.275 mW against 6.499 mW recorded, top 71.77 mW against 73.81 mW); the
record was rewritten from the trial build of run top-06, whose databases are
byte-equal to run full-08's, before the release verdicts. Every project
script of the run passed.

- Benches: the drain burst and the random runs draw sensor data, so that
  most results are unclamped, with cover points for every lane of every
  tile and for both clamp ends; every output that the interface
  specification defines after a reset is checked after every reset,
  mid-stall resets and `out_addr` included; `make mutant-ports` compares
  the surviving mutants' port traces with the design's in CI.
- Hand-off: the tile's views take the middle of the clock edges at the tile
  pins, checked within 8 ps by `make check-tile-clock-edge`; a table of the
  shortest clock-to-output time of every output port at SS, TT and FF goes
  with the views and is compared with the netlist in `make handoff`; `make
  signoff` runs the stand-alone SDC check.
- Layout: a BUFx4f beside every output port whose driver lies over 20 um
  away (441 ports), and flat timing fails any output port over 150 ps at
  the SDC's load (worst 42.6 ps, 243 ps in release 1.1).
- Flow: one placement and one global-placement script for both levels, one
  selection procedure in the ECO, and the routing stage no longer prints
  FAIL for markers that it hands to the ECO stage.
- Sign-off: SIGNOFF PASS at `cds_tile` and at `galatea_cds` with
  `--release` (tile 28 passed, top 30 passed); setup +23.1 ps / +10.0 ps
  at SS and hold +5.5 ps / +4.6 ps at FF (tile / top); 71.77 mW in the
  drain burst at TT, the baseline of the power work that follows.

### Release 1.1

Release 1.1 is commit 6ebe4c0. Its figures come from run full-07
(`runs/full-07-closure.rst`): `make -j2 signoff` from a clean clone of
606bb49 in an empty build folder, then `signoff run --release` on both
levels from a checkout of 31ff35f on that build. The commits after 606bb49
change the tile bench (one more check in its reset run), the stand-alone
SDCs' clock figures, a comment of the ECO script, documents and run records;
none changes what a stage of the flow builds. A forced `make` started by
mistake in the build folder during the run rewrote the tile's early
databases with equal ones and deleted its routed database, which was
restored from run full-04's equal build; the run record says what was rerun.

- Changes since release 1.0: the top's placement puts the views' driving
  cell (BUFx2) beside every tile input whose driver lies over 20 um away,
  and a BUFx4f beside each output port whose edge is estimated over 200 ps;
  its ECO gives a delay cell to every tile input under 22 ps of hold, and a
  buffer to a tile input still over 100 ps after routing; flat timing
  counts every cell input over its slew limit; the tile bench checks the
  head after a long reset (design review, items C8, C9, C11 and C12).
- Sign-off: SIGNOFF PASS at `cds_tile` and at `galatea_cds` with
  `--release` (tile 28 passed, top 30 passed); setup +23.1 ps / +13.7 ps at SS and hold
  +5.5 ps / +5.3 ps at FF (tile / top); static drop 0.84% of the top's
  cells; 73.81 mW in the drain burst at TT.
- Flat timing of both levels' netlists passes in both modes at SS and FF:
  setup +15.0 ps at SS, hold +5.3 ps at FF, no cell input over its slew
  limit.
- Known defect of release 1.0, found after it: 59 input cells of the tiles
  received edges over their 320 ps limit (up to 993 ps) from the top's long
  wires, which no check of that release judged (design review, item C11).
  Release 1.1 fixes it.

Release 1.0 is commit 156c4e2, from run full-04
(`runs/full-04-release.rst`). It gave SIGNOFF PASS at both levels, but flat
timing missed by 16.0 ps of setup and 9.5 ps of hold into the tiles (design
review, items C8 and C9), and its tile inputs carried the slew misses of
item C11; it is not fit for tape-out.

## Hand-off views

`make handoff` builds the views in `build/handoff`, one folder a level. The
following table lists them.

| view | tile (`cds_tile/`) | top (`galatea_cds/`) | use |
|---|---|---|---|
| GDS | `cds_tile.gds` | `galatea_cds.gds`, with the tiles and kit cells | chip assembly, DRC and LVS |
| LEF | `cds_tile.lef` | `galatea_cds.lef`, M9 supply straps as pins | placement and routing of the block |
| Liberty | `cds_tile_SS.lib`, `_TT`, `_FF` | `galatea_cds_SS.lib`, `_TT`, `_FF` | chip-level setup timing; the top's model keeps only the longest clock-to-output paths |
| output hold | -- | `galatea_cds_output_hold.csv` | shortest clock-to-output of every output port at SS, TT and FF, for hold at the neighbours |
| netlist | `cds_tile.v` | `galatea_cds.v`, tiles as `cds_tile` instances | gate-level simulation, LVS, timing with SPEF |
| SPEF | `cds_tile_SS.spef`, `_TT`, `_FF` | `galatea_cds_SS.spef`, `_TT`, `_FF` | parasitics for timing the netlists |
| SDC | `cds_tile.func.sdc`, `.shift.sdc` (read the sign-off's `sdc.tcl`) | `galatea_cds.func.SS.sdc` to `.shift.FF.sdc`, stand-alone, one per mode and corner | block timing; the neighbours' clock insertion and spread are numbers |

The integration notes (`doc/integration.rst`) give the block's placement,
pin sides, clocks, resets, budgets, power, scan and the views' conditions;
`doc/power.rst` gives the grid, the bump map and the static drop table;
`doc/tile_abstract.rst` the tile's abstract and timing views.

## Building and testing

The project needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 with pytest, GNU make,
and the `signoff` command, which is the project's sign-off: only its SIGNOFF
PASS counts as signed off. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command is `make test` (run by `.ci/run`). It runs signoff's lock,
design, bench, coverage and mutant checks at both levels (the tile's mutants
with its own bench, `tests/cds_tile_tb.sv`), the port comparison of the
surviving mutants (`make mutant-ports`) with its failing case, the benches'
cover-point and reset cases, the model tests, the four-state reset run, the
12-lane drain burst and hold runs, the power window check and the proof
that the bank port keeps release 1.2's ports, each with its failing case,
the tile flow through placement with top synthesis, `signoff run --early`
on both levels, and the floorplan checks with their failing cases. It ends
on a line `N passed, N failed`. The proof reads release 1.2's bank port
from the repository's history, so it needs a clone with that history.

| target | what it builds |
|---|---|
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-final`, `make tile-views` | tile GDS and its views for the top |
| `make top-final` | top GDS, through clock tree, routing, ECO and fill |
| `make handoff` | hand-off views in `build/handoff` (table above) |
| `make -j2 signoff` | every level from scratch to GDS, `signoff` on both, and the project's scripts |
| `make check-floorplan`, `make check-top-floorplan` | floorplan and scan targets |
| `make check-clock-tree`, `make flat-timing`, `make check-ir-instances` | the cross-level scripts on the final data |
| `make ir-table`, `make check-handoff-sdc` | the static drop table; the stand-alone SDCs against the sign-off |
| `make power-table`, `make check-power-window` | the drain burst's power by group and unit; both levels' power window against the workload log |
| `make check-tile-clock-edge` | the clock edge at each tile pin against the tile's views |
| `make output-hold-table`, `make check-output-hold` | the table of shortest clock-to-output times; the table against the netlist |
| `make mutant-ports` | the surviving mutants' port traces against the design's |
| `make pictures-placed`, `make pictures-routed` | the layout pictures in `doc/images` |

Both levels are built by the same stage scripts (`flow/scripts`), with each
level's differences in its settings (`flow/config.mk` for the tile,
`flow/galatea_cds/top.mk` for the top).

`make -j2 signoff` took about 3 h 20 min for run full-07 on eight cores,
its scripts included, and 3 h 38 min for run base-13 beside two trial builds. Its log ends
on `N passed, N failed`; the tile's sign-off runs while the top is built when
make is given `-j2`. A sign-off whose figures moved since `runs/signoff.csv`
fails its `record` check; the figures are then written by a run of their own
(`signoff run ... --record`) and committed before the release run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, tile bench, project tests and their cases |
| `model/` | reference model, the executable specification |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration, power, tile abstract |
| `runs/` | table of runs and a record of each run that decided something |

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

The routed top of run full-04 (472.554 x 175.500 um): the eight tiles
hatched, four to the south and four to the north of the spine, the bank ports
at its east end, the banks' registers coloured, clock cells black, other
logic grey. The routed tile is in `doc/images/cds_tile_routed.png`.

## Release 1.0

Release 1.0 is commit 156c4e2 (tag `release-1.0`). Its figures come from run full-04
(`runs/full-04-release.rst`): `make -j2 signoff` from a clean checkout of
674e4e8 in an empty build folder, brought forward to b9b930b (ECO stage only)
before the top's ECO, then the top's sign-off record (commit 90d80ca) and
`signoff run --release` on both levels from a checkout of 19a1ef6 on that
build. The later commits up to the release change only documents and run
records. After the release, commit 8c55bf5 added the trial settings of the
tile's views (empty by default, which writes release 1.0's views) and the
ECO's per-pin slew targets (the same 7 drivers on run full-04's top), and
run full-05 recorded the trial; commit c482f38 added optional boundary
cells to the ECO (lists empty by default) and run full-06 recorded their
trial.

- Contents: the RTL, benches and model; constraints of both modes; the flow;
  the hand-off views that `make handoff` builds (table below); the
  specification, interface, integration, power, tile abstract and design
  review documents; run records.
- Sign-off: SIGNOFF PASS at `cds_tile` (28 passed) and at `galatea_cds`
  (30 passed) with `--release`; setup +23.1 ps / +15.7 ps at SS and hold
  +5.5 ps / +5.5 ps at FF (tile / top); static drop 1.11% of the top's
  cells and 0.52% at the worst tile instance, both levels summed; 73.76 mW
  in the drain burst at TT.
- Open: the project's flat timing of both levels' netlists misses by 16.0 ps
  of setup at SS and 9.5 ps of hold at FF on paths into the tiles, which the
  sign-off times through the tile's views and passes (design review, items
  C8 and C9). **The design passes its sign-off but is not closed: flat
  timing, the more exact analysis, shows two real misses at the tiles'
  inputs, so the release is not fit for tape-out until they are fixed.**
  Further open items are listed under Status.

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`
(table in `runs/index.rst`), each with its commit. Run full-04 is the
release run.

| target | specification | measured | run |
|---|---|---|---|
| throughput, drain burst | 96 codes per cycle | 96 | bench `+test=workload`, full-04 |
| output stage | two entries of 288 bits, both used | second entry written under every bank stall and catch-up, drained in order (tile bench, top bench) | tile-04 |
| latency, port to port | fixed, at most 8 cycles | 5 cycles (6 with LANES = 12) with no hold | bench, RTL assertions |
| tile cells | nearest 22,000 | 16,236 synthesized, 18,427 placed | full-04 |
| tile outline | 1:2.5 at 52%, at most 4,700 um2 | 107.136 x 43.740 um (4,686 um2), 52.0%, core aspect 2.49 | full-04 |
| tile setup at SS / hold at FF | 0 or better | +23.1 ps / +5.5 ps | full-04 |
| tile clock tree | insertion within 600 ps, skew within 100 ps, slew 60 ps | 199.9 ps, 24.7 ps, 19.8 ps | full-04 |
| tile static drop, own share | 1.0% | 0.16% | full-04 |
| top outline | at most 83,500 um2 | 472.554 x 175.500 um (82,933 um2) | full-04 |
| top channels | at most 10 um | 8.064 um between tiles, 9.936 / 9.882 um west / east | full-04 |
| top setup at SS / hold at FF | 0 or better | +15.7 ps / +5.5 ps | full-04 |
| top static drop, own share | 1.4% | 1.11% (VSS), 0.82% (VDD) | full-04 |
| static drop, tile instance, both levels | 2.4%; 3% at 1.25 times the power | worst 0.52% (`u_tile3`, VSS), 0.66% at 1.25 times; top cells 1.38% at 1.25 times | full-04 |
| clock tree, flat across tiles and top | insertion within 600 ps, skew within 100 ps | 509.2 ps, 83.9 ps at SS | full-04 |
| clock slew (sign-off, TT) | 60 ps | 37.9 ps | full-04 |
| port skew of `clk` (SS) | 47.05 ps | 41.6 ps | full-04 |
| data slew (SS) | 0.32 ns | 0.2876 ns | full-04 |
| flat timing across the levels | 0 or better | **setup -16.0 ps at SS, hold -9.5 ps at FF (func) and -2.6 ps (shift), all into the tiles** | full-04 |
| SLVT share | at most 32% | 1.9% of 184,163 cells | full-04 |
| power, drain burst (TT) | -- | 73.76 mW, 6.50 mW of it in each tile | full-04 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** at both levels with `--release` (tile 28 passed, top 30 passed) | full-04 |
| coverage | 90% lines and branches | tile 100% / 100%, top 99.6% / 99.1% | full-04 |
| mutants | 26 of 30, 14 of 20 in control | tile 28/30 and 20/20 (19/20 by the top bench alone), top 29/30 and 20/20 | full-04, tile-04 |

## Status

Both levels give **SIGNOFF PASS** in their release runs (run full-04), and
`signoff/pending` is empty. Flat timing of the two levels' netlists, a project
script of `make signoff`, still misses on paths into the tiles, so the
closure is not complete. Figures come from run full-04 (commits 674e4e8 to
19a1ef6, see Release 1.0); the status is that of the last commit.

Closed:

- specification, interface and design review (`doc/`), with the reviews'
  findings R1 to R12, S1 to S5, O1 to O7 (the two-entry output stage) and the
  misses C1 to C10 of the full runs, each with its fix or its status and its
  test or run;
- the two-entry output stage that the requirements name: the output stage
  stops on the hold of the current edge and the pipeline two edges later, so
  the second entry takes the word that stage S delivers while a hold keeps the
  head's slot, and the `hold` pin reaches only the output stage (run tile-04);
- reference model, the self-checking top bench (12 runs) and a tile bench
  whose model of the output stage checks every send and fails when the second
  entry is never written; signoff design, bench, coverage and mutants pass at
  both levels; the four-state reset run and the 12-lane drain burst, bank
  stall, catch-up and random runs pass;
- one flow script per stage for both levels, with each level's differences in
  its settings; the tile's port buffers before placement; SLVT only in setup
  repair; an ECO stage on the routed database of each level that repairs
  setup and slew on extracted wires and clears the router's markers at the
  strap stacks;
- both levels from a clean checkout to GDS and views with SIGNOFF PASS in
  their release runs (run full-04); the top's static drop (1.11% against
  1.4%), `hclk` clock slew (37.9 ps) and data slew (0.2876 ns), which run
  full-01 missed, now pass;
- the project's scripts of run full-04: scan shift through all 37 chains,
  four-state reset, clock insertion and skew flat across the levels, the drop
  of each tile instance, Vt mix, utilization and both floorplan checks pass;
- hand-off: `make handoff` builds the tile's and the top's GDS, LEF, Liberty
  at SS, TT and FF, netlists, SPEF and the top's stand-alone SDCs, whose
  clock figures are run full-04's; `make check-handoff-sdc` gives the
  sign-off's slacks within 0.067 ps; integration notes, power and bump notes
  with the static drop table, and the tile abstract note (`doc/`).

Open:

- flat timing (design review, C8 and C9): setup -16.0 ps at SS from
  `cfg_rows[0]_reg` into `u_tile0`, where the top's wire brings a 357 ps edge
  to the tile's pin and through its input hold buffer, and hold -9.5 ps at FF
  from `unload2_valid` into `u_tile2/miss_reg` (-2.6 ps in shift mode), where
  the view's hold value held the SDC's driving cell and the tile's capture
  register is clocked 62 ps after the block's mean register arrival. A
  trial of views with a stated input edge, a slew limit on each input and a
  hold guard (run full-05, settings left empty) took flat timing to -11.5 ps
  and -4.5 ps but made the top's own hold repair stop short. Boundary cells
  put in by the top's ECO (run full-06, lists empty by default), a buffer
  beside `u_tile0/cfg_rows[0]` and a delay cell beside each `unload_valid`,
  took flat setup to +3.9 ps and flat hold to -1.6 ps, now on a few
  `unload_data` inputs; the next round gives those inputs the same cell and
  runs `make signoff` from a clean checkout;
- the tile's views assume run full-01's clock edge at the tile pins
  (`TILE_CLOCK_SLEW`); flat timing covers the difference;
- the sign-off's DRC judges only the windows it draws (36 of 55 on the tile,
  173 of 864 on the top in run full-04);
- weaknesses: the placement and global-placement scripts of the two levels
  stay separate, and the tile bench repeats the top bench's reference
  computation (`duplicates` pairs both); the top's Liberty model serves setup
  only; one `bankB_ready` drop holds every tile for 3 cycles; the SS, TT and
  FF SPEFs are equal apart from their date, because the kit's rules hold one
  model; the top's own scan outputs `scan_out[32]` to `[36]` reach their
  west-edge pins with 0.45 to 1.11 ns edges at SS, which the sign-off does
  not judge at ports; mutants that survive within the limits and still
  want a test that kills them: at the top, the address counter's reset
  condition held at 1 in `u_tile7`; at the tile, `reset` removed from a
  gated register's clock enable, a clock gate's test enable held at 1 on
  the second output entry, and, by the top bench alone, `frame_start`
  inverted in the tile control's rotate logic (run full-04's release runs).

The die is 472.554 x 175.500 um (82,933 um2) with tiles of 107.136 x 43.740 um
(run full-04).

## Hand-off views

`make handoff` builds the views in `build/handoff`, one folder a level. The
following table lists them.

| view | tile (`cds_tile/`) | top (`galatea_cds/`) | use |
|---|---|---|---|
| GDS | `cds_tile.gds` | `galatea_cds.gds`, with the tiles and kit cells | chip assembly, DRC and LVS |
| LEF | `cds_tile.lef` | `galatea_cds.lef`, M9 supply straps as pins | placement and routing of the block |
| Liberty | `cds_tile_SS.lib`, `_TT`, `_FF` | `galatea_cds_SS.lib`, `_TT`, `_FF` | chip-level setup timing; the top's model keeps only the longest clock-to-output paths, so hold at its outputs is timed on the netlist |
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
with its own bench, `tests/cds_tile_tb.sv`), the model tests, the four-state
reset run, the 12-lane drain burst and hold runs, the tile flow through
placement with top synthesis, `signoff run --early` on both levels, and the
floorplan checks with their failing cases. It ends on a line
`N passed, N failed`.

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
| `make pictures-placed`, `make pictures-routed` | the layout pictures in `doc/images` |

Both levels are built by the same stage scripts (`flow/scripts`), with each
level's differences in its settings (`flow/config.mk` for the tile,
`flow/galatea_cds/top.mk` for the top).

`make -j2 signoff` took about 3 h 10 min for run full-04 on seven cores,
with trials running beside it. Its log ends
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

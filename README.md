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

The routed top of run full-01 (458.73 x 172.26 um, tile with one output
entry): the eight tiles hatched, four to the south and four to the north of
the spine, the bank ports at its east end, clock cells black, other logic
grey. The top with the two-entry tile (472.554 x 175.500 um) has not been
through its ECO and fill yet, so this picture is the last finished top; the placed top
of run full-03 is in `doc/images/galatea_cds_placed.png` and the routed tile
of run full-03 in `doc/images/cds_tile_routed.png`.

## Release

Release 1.0 has not been made. It waits for a top routed from the current
design and signed off, followed by `signoff run --release` on both levels;
the tile's release run already passes (run full-03).

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`
(table in `runs/index.rst`), each with its commit. Run full-03 is the
closure run of the current design: `make signoff` from a clean checkout, its
tile signed off and released; its top was being rebuilt when this file was
last written (see Status). Run full-01 is the last full pass of the top, on
the tile with one output entry.

| target | specification | measured | run |
|---|---|---|---|
| throughput, drain burst | 96 codes per cycle | 96 | bench `+test=workload`, full-03 |
| output stage | two entries of 288 bits, both used | second entry written under every bank stall and catch-up, drained in order (tile bench, top bench) | tile-04 |
| latency, port to port | fixed, at most 8 cycles | 5 cycles (6 with LANES = 12) with no hold | bench, RTL assertions |
| tile cells | nearest 22,000 | 16,236 synthesized, 18,427 placed | full-03 |
| tile outline | 1:2.5 at 52%, at most 4,700 um2 | 107.136 x 43.740 um (4,686 um2), 52.0%, core aspect 2.49 | full-03 |
| tile setup at SS / hold at FF | 0 or better | +23.1 ps / +5.5 ps | full-03 |
| tile clock tree | insertion within 600 ps, skew within 100 ps, slew 60 ps | 199.9 ps, 24.7 ps, 19.8 ps | full-03 |
| tile static drop, own share | 1.0% | 0.16% | full-03 |
| tile power, drain burst (TT) | -- | 6.50 mW | full-03 |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, also with `--release` (28 passed) | full-03 |
| SLVT share | at most 32% | 1.8% of the die's cells (397 in each tile, from setup repair) | full-03 |
| top outline | at most 83,500 um2 | 472.554 x 175.500 um (82,933 um2) | full-03 |
| top channels | at most 10 um | 8.064 um between tiles, 9.936 / 9.882 um west / east | full-03 |
| top setup at SS / hold at FF | 0 or better | +3.7 ps / +2.6 ps on the one-entry tile; -15.4 ps / +5.5 ps on the current design after detailed routing, before its ECO | full-01, full-03 |
| top static drop | 1.4% | 1.79% (VSS), 1.59% (VDD) at 10.8 um; 1.23% / 1.19% solved with the 5.4 um mesh on that database | full-01, ir-01 |
| clock slew (sign-off, TT) | 60 ps | 60.10 ps at one hclk register; the leaf bound moved it to a leaf 4.7 um away | full-01, clock-01 |
| flat timing across the levels | 0 or better | -2.8 ps setup at SS on the one-entry tile; the view then agreed with flat timing within 0.6 ps once fixed | full-01, flat-01 |
| top sign-off | SIGNOFF PASS | **not run on the current design**; SIGNOFF OPEN on the one-entry tile | full-01 |
| coverage | 90% lines and branches | tile 100% / 100%, top 99.6% / 99.1% | full-03, tile-04 |
| mutants | 26 of 30, 14 of 20 in control | tile 28/30 and 20/20 (19/20 by the top bench alone), top 29/30 and 20/20 | full-03, tile-04 |

## Status

The design is **not signed off**. The tile with its two-entry output stage
gives SIGNOFF PASS, also in a release run (run full-03). The top has not been
signed off on the current design: after the denser M7 straps of the first
attempt blocked the spine's routing, its closure run was rebuilt from the
floorplan and reached the end of detailed routing (6 signal-to-supply markers,
setup -15.4 ps at SS, hold +5.5 ps at FF) and its ECO stage when this file was
last written. Figures come from the runs that the table names; the status is
that of the last commit.

Closed:

- specification, interface and design review (`doc/`), with the reviews'
  findings R1 to R12, S1 to S5, O1 to O7 (the two-entry output stage) and the
  misses of the first full pass C1 to C7, each with its fix and its test or
  run;
- the two-entry output stage that the requirements name: the output stage
  stops on the hold of the current edge and the pipeline two edges later, so
  the second entry takes the word that stage S delivers while a hold keeps the
  head's slot, and the `hold` pin reaches only the output stage; the top is
  unchanged (run tile-04);
- reference model, the self-checking top bench (12 runs) and a tile bench
  whose model of the output stage checks every send and fails when the second
  entry is never written; signoff design, bench, coverage and mutants pass at
  both levels; the four-state reset run and the 12-lane drain burst, bank
  stall, catch-up and random runs pass;
- one flow script per stage for both levels, with each level's differences in
  its settings; the tile's port buffers before placement; SLVT only in setup
  repair; an ECO stage on the routed database of each level;
- the tile from a clean checkout to GDS and its views, with SIGNOFF PASS and a
  passing release run (run full-03);
- the diagnoses of the first full pass's misses: the top's drop (run ir-01),
  the tile view against flat timing (run flat-01, now within 0.6 ps on the
  failing path), the 92 um `hclk` leaf (run clock-01), and the configuration
  nets' slew (margins at placement and in the ECO);
- hand-off: `make handoff` builds the tile's and the top's GDS, LEF, Liberty
  at SS, TT and FF, netlists, SPEF and the top's stand-alone SDCs, and
  `make check-handoff-sdc` compares them with the sign-off (within 0.12 ps on
  run full-01's top); integration notes, power and bump notes, the tile
  abstract note and the drop table's generator (`doc/`).

Open:

- the top on the current design: routing, ECO, GDS and `signoff run`; then
  flat timing, the cross-level clock check, the drop of each tile instance and
  the static drop table from that run;
- the fixes of the top's misses (drop, `hclk` clock slew, data slew, flat
  setup) are in the flow but not yet judged by the sign-off; `signoff/pending`
  lists nothing, because no run of the current design has failed them;
- the top's M7 straps stay at 10.8 um and only the mesh was halved: on run
  full-01's database that solved to 1.23% (VSS) and 1.19% (VDD) against the
  1.4% share, less margin than the 0.59% of both at 5.4 um, which the routing
  could not afford;
- the stand-alone SDCs and interface section 7 carry run full-01's clock
  insertion and spread, and the tile's views assume run full-01's clock edge
  at the tile pins (`TILE_CLOCK_SLEW`); both follow the top once it is routed;
- release 1.0 and `signoff run --release` of the top;
- the sign-off's DRC judges only the windows it draws (36 of 55 on the tile,
  166 of 828 on the top of run full-01);
- weaknesses: the placement and global-placement scripts of the two levels
  stay separate, and the tile bench repeats the top bench's reference
  computation (`duplicates` pairs both); the tile's timing model keeps only
  maximum arrivals, so hold through the view is optimistic (flat timing
  covers it); the top's Liberty model serves setup only; one `bankB_ready`
  drop holds every tile for 3 cycles; the SS, TT and FF SPEFs are equal apart
  from their date, because the kit's rules hold one model.

The die is 472.554 x 175.500 um (82,933 um2) with tiles of 107.136 x 43.740 um
(run full-03).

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

`make -j2 signoff` took 2 h 22 min on 15 cores for run full-01. Its log ends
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

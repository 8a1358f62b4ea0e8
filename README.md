# Galatea-CDS

Galatea-CDS is the pixel-cluster ADC back-end of a stacked global-shutter
image sensor's logic die, in ASAP7 at 1.0625 GHz (941 ps). Eight hardened
tiles (`cds_tile`) each take 24 clusters' reset and signal Gray codes per
cycle from the latch array, decode them, form the correlated double sample
with the tile's black-level offset and send 288-bit result words on a fixed
output schedule. The top (`galatea_cds`) steers the eight tile streams to four
288-bit frame-buffer bank ports through a one-cycle crossbar, and holds the
bank arbiter, the frame sequencer and an AHB-Lite register block on a
250 MHz fabric clock.

![Routed top](doc/images/galatea_cds_routed.png)

The routed top (458.73 x 172.26 um, run full-01): the eight tiles hatched,
four to the south and four to the north of the spine, the bank ports at its
east end (skid entries and head of each bank in their own colour), clock
cells black, other logic grey. The routed tile is in
`doc/images/cds_tile_routed.png` and the placed levels beside it.

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`
(table in `runs/index.rst`), each with its commit. The first full pass of
both levels is run full-01: `make signoff` from a clean checkout of commit
20ebcbf.

| target | specification | measured | run |
|---|---|---|---|
| throughput, drain burst | 96 codes per cycle | 96 | bench `+test=workload` |
| tile cells (LANES decision) | nearest 22,000 | 15,224 at LANES = 24 (13,880 at 12) | tile-01 |
| tile setup at SS, placed | WNS no worse than -47 ps | +45.2 ps worst slack, TNS 0 | tile-02b |
| top setup at SS, placed | WNS no worse than -47 ps | +83.1 ps worst slack, TNS 0 (ideal clocks) | top-01 |
| tile setup at SS / hold at FF, routed | 0 or better | +4.4 ps / +6.5 ps | full-01 |
| tile clock tree | insertion within 600 ps, skew within 100 ps | 197.2 ps at SS, 23.3 ps | full-01 |
| tile static drop, own share | 1.0% | 0.18% (VSS), 0.16% (VDD) | full-01 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | full-01 |
| top setup at SS / hold at FF, routed | 0 or better | +3.7 ps / +2.6 ps (ECO: 6 cells resized, 4 moved) | full-01 |
| top routing | no overflow, no marker | overflow 0; 3 markers after detailed route, 0 after the ECO | full-01 |
| top DRC, LVS | no error beyond a stock block's | 0 DRC markers in the windows the deck ran; LVS 0 shorts, 0 opens | full-01 |
| top static drop | 1.4% | **1.79% (VSS), 1.59% (VDD): missed** | full-01 |
| drop of each tile instance | 2.4% at the drain-burst power | 1.03% worst (u_tile7, VSS) | full-01 |
| clock insertion and skew, flat over both levels | 600 ps, 100 ps | 487.1 ps, 79.9 ps at SS (func) | full-01 |
| clock slew (sign-off, TT) | 60 ps | **60.10 ps at one hclk register: missed** | full-01 |
| flat timing across the levels | 0 or better | **-2.8 ps setup at SS (func): missed**; hold 0.0 ps at FF | full-01 |
| top sign-off | SIGNOFF PASS | **SIGNOFF FAIL** at the clean run (ir, clocks, electrical missed; 26 checks passed); **SIGNOFF OPEN** on the same build with those three pending | full-01 |
| SLVT share | at most 32% | 0% (LVT only) | full-01 |
| tile outline | 1:2.5 at 52% | 103.68 x 42.12 um die, core aspect 2.46, 51.8% | tile-01 |
| top outline | -- | 458.73 x 172.26 um die (79,021 um2) | top-01 |
| top channels | at most 10 um | 8.064 um between tiles, 9.936 / 9.882 um west / east | top-01 |
| coverage | 90% lines and branches | 99.55% lines, 98.93% branches | full-01 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | full-01 |

## Status

The design is **not signed off**. The tile gives SIGNOFF PASS; the top, routed to GDS, misses three sign-off checks by small margins, each now a row in `signoff/pending`, and flat timing misses setup by 2.8 ps. Figures in this file come from
run full-01 at commit 20ebcbf unless a row names another run; this status is
that of the last commit.

Closed:

- specification, interface and design review (`doc/`), with the review's
  findings R1 to R12, the second review's cases S1 to S5 and two findings of
  the implementation (I1, I2), each with its test or run;
- reference model and its tests (`model/`, `tests/test_model.py`);
- full-size RTL (`LANES` = 24, decided at the trial synthesis, run tile-01)
  and the self-checking bench (12 runs); signoff design, bench, coverage and
  mutants pass at both levels; the four-state reset run and the 12-lane drain
  burst pass;
- scan chains by domain, stitched by placement (4 in each tile, 4 on `clk`
  and 1 on `hclk` at the top, 37 in all), with a shift simulation through
  every chain at both levels;
- the tile's own clock tree and the top's trunk from the southwest corner,
  balanced against the routed tile's insertion;
- both levels from placement to GDS (`make signoff` builds them from a clean
  checkout), the tile's abstract and its Liberty at SS, TT and FF, each
  written in a session of its own, the top's grid with its bump map and
  generator, and an ECO stage that mends the top's last setup misses and
  router markers on the routed database;
- `signoff run` in full on both levels and both modes, and the project's
  scripts for flat timing, clock insertion and skew, the drop of each tile
  instance, Vt mix and utilization, each shown failing once on a bad input;
- RTL frozen (specification, section 12), with one later change, the bank
  port's skid load, made for the top's timing.

Open (each miss of the top stands in `signoff/pending`):

- static drop of the top: 1.79% on VSS at a spine clock buffer and 1.59% on
  VDD at the east-edge port buffers, against the top's share of 1.4%; each
  tile instance's sum of both levels is at most 1.03% of the 2.4% limit;
- clock slew 60.10 ps at TT against 60 ps at one `hclk` register, whose leaf
  net spans 92 um: the `hclk` tree needs a smaller cluster diameter;
- data slew 0.3255 ns at SS against 0.32 ns at the inverter that drives
  `cfg_offset[59]` across the spine;
- flat timing: setup -2.8 ps at SS from tile 2's `out_valid` into bank 2's
  head, 6.5 ps worse than the top's sign-off on the tile's Liberty view, so
  the tile's output budget needs that margin;
- the sign-off's DRC ran on 166 of the die's 828 windows, as the command
  draws them;
- the output stage holds one 288-bit word with `LANES` = 24 where the
  requirements name a two-entry stage; the specification (section 3.1) and the
  review (I2) give the reason;
- weaknesses: the tile closes setup with a few ps after routing; the top's
  clock-tree, final, stream, route and fill scripts repeat parts of the
  tile's, and the ECO repeats the top's routing call (`duplicates` lists
  them); the tile's port buffers are added in its
  clock-tree stage instead of before placement.

The die is 458.73 x 172.26 um (79,021 um2) with tiles of 103.68 x 42.12 um.

## Building and testing

The project needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 with pytest, GNU make,
and the `signoff` command, which is the project's sign-off: only its SIGNOFF
PASS counts as signed off. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command is `make test` (run by `.ci/run`). It runs signoff's lock,
design, bench, coverage and mutant checks at both levels, the model tests, the
four-state reset run, the drain burst at LANES = 12, the tile flow through
placement with top synthesis, `signoff run --early` on both levels, and the
floorplan checks with their failing cases. It ends on a line
`N passed, N failed`.

| target | what it builds |
|---|---|
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-final`, `make tile-views` | tile GDS and its views for the top |
| `make top-final` | top GDS, through clock tree, routing, ECO and fill |
| `make handoff` | hand-off views in `build/handoff`: GDS, LEF, Liberty, netlists, SPEF, SDC |
| `make -j2 signoff` | every level from scratch to GDS, `signoff` on both, and the project's scripts |
| `make check-floorplan`, `make check-top-floorplan` | floorplan and scan targets |
| `make check-clock-tree`, `make flat-timing`, `make check-ir-instances` | the cross-level scripts on the final data |
| `make pictures-placed`, `make pictures-routed` | the layout pictures in `doc/images` |

`make -j2 signoff` took 2 h 22 min on 15 cores (run full-01). Its log
ends on `N passed, N failed`; the tile's sign-off runs while the top is built
when make is given `-j2`. The SDC of neither level limits clock-path slew, so
no own slew script runs; the sign-off's clock check reads clock slew at TT.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, project tests and their cases |
| `model/` | reference model, the executable specification |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |

.. ============================================================================
.. index.rst
.. Table of the runs of both levels
.. ============================================================================

=======
Runs
=======

Each row below is one run of the flow at one level, named by its record.
Times are in ps at the SS corner (setup) and the FF corner (hold) unless the
row says otherwise; a dash marks a figure that the stage does not give.

========  ============  =========  ============  ========  ==========  ========  ======  ===========
run       commit        stage      WNS / worst   TNS       hold (FF)   overflow  DRC     area (um2)
========  ============  =========  ============  ========  ==========  ========  ======  ===========
tile-01   33dbb24       synthesis  --            --        --          --        --      2,006
tile-02a  before 33dbb  placement  -106.3        -462.2    -10.2 (i)   --        --      2,154
tile-02b  6f16f76       placement  +45.2         0         -10.2 (i)   --        --      2,154
top-01    fc01a4d       placement  +83.1         0         +10.5 (i)   --        --      39,285 (t)
tile-03a  before 47cd0  routed     +26.7         0         +5.8        0         0       2,366
tile-03b  before 47cd0  routed     +36.1         0         +7.4        0         0       2,407
tile-03c  47cd000       routed     +4.4          0         +6.5        0         0       2,439
top-02    72b23ca       global rt  -0.7          -0.7      +10.0       0         1,155   40,079 (t)
top-03    8e3899a (r)   sign-off   -39.5         -728.1    +1.1        0         1       40,165 (t)
top-04    d42599c (e)   ECO        +9.4          0         +5.4        0         0       40,154 (t)
full-01   20ebcbf       sign-off   +4.4          0         +6.5        0         0       2,439
full-01   20ebcbf       sign-off   +3.7 (t)      0         +2.6        0         0       40,154 (t)
full-02   8886dc5       routed     +1.0          0         +7.8        0         0       2,430
full-02   8886dc5       routed     -11.0 (t)     -12.1     +6.7        0         16      40,170 (t)
tile-04   a4ae9d4       synthesis  --            --        --          --        --      2,157
full-03   bf9b46a (f)   release    +23.1         0         +5.5        0         0       2,639
full-03   198c279 (f)   routed     -15.4 (t)     -42.2     +5.5        0         6       42,763 (t)
full-03   198c279 (f)   sign-off   +14.6 (t)     0         +5.8        0         2       42,763 (t)
full-04   674e4e8 (f)   release    +23.1         0         +5.5        0         0       2,639
full-04   674e4e8 (f)   release    +15.7 (t)     0         +5.5        0         0       42,764 (t)
full-05   8c55bf5 (v)   final      +7.1 (t)      0         -9.6        0         0       42,851 (t)
full-06   c482f38 (b)   ECO        +5.6 (t)      0         +5.5        0         0       --
top-05    dacfe7f (g)   final      +7.5 (t)      0         +6.1        0         0       42,807 (t)
full-07   606bb49       release    +23.1         0         +5.5        0         0       2,639
full-07   606bb49       release    +13.7 (t)     0         +5.3        0         0       42,861 (t)
top-06    b1dcfe3 (c)   sign-off   +10.0 (t)     0         +4.6        0         0       42,894 (t)
full-08   5f8acb1       release    +23.1         0         +5.5        0         0       2,639
full-08   5f8acb1       release    +10.0 (t)     0         +4.6        0         0       42,894 (t)
base-13   2f32726       release    +23.1         0         +5.5        0         0       2,639
base-13   2f32726       release    +10.0 (t)     0         +4.6        0         0       42,894 (t)
pwr-01    9c4c481 (p)   sign-off   +29.1         0         +8.1        0         --      --
pwr-01    9c4c481 (p)   sign-off   met (t)       0         -0.25       0         --      42,706 (t)
pwr-02    f37b4e9 (p)   sign-off   -21.3 (t)     -21.3     -0.9        0         --      42,693 (t)
full-09   45618b4       sign-off   +29.1         0         +8.1        0         0       2,645
full-09   45618b4 (k)   sign-off   -21.3 (t)     -21.3     -0.9        0         0       --
========  ============  =========  ============  ========  ==========  ========  ======  ===========

(i) ideal clocks. (f) brought forward to later commits during the run, as
its record says; the first full-03 row is the tile's release run, which gave
SIGNOFF PASS. Run full-04 is the release run of both levels (release 1.0);
its flat timing of the two levels' netlists missed by 16.0 ps of setup and
9.5 ps of hold on paths into the tiles (its record, section 4). (v) a
trial of the tile's views with the settings that its record names, built
before 8c55bf5 was committed; its top's sign-off failed hold on those
views, and flat timing read -11.5 ps of setup and -4.5 ps of hold. (b) run
full-04's routed top with boundary cells at ``u_tile0/cfg_rows[0]`` and the
eight ``unload_valid`` pins in its ECO, fill and final stages; flat timing
passed setup (+3.9 ps) and missed hold by 1.6 ps at FF on ``unload_data``
inputs; the sign-off ran only slack, electrical and routing (pass). (g)
run full-04's routed top with the ECO's edge and hold rules at the tile
inputs; flat timing passed setup and hold but counted 55 cell inputs over
their slew limit, at the ECO's new buffers. Run full-07 is ``make signoff``
from a clean clone and the release run of both levels (release 1.1); flat
timing passes in both modes. (c) a copy of run full-07's build with the
tile kept and its views written again, the top rebuilt from its scan stage;
``make signoff`` in that folder gave SIGNOFF PASS at both levels, and the
new checks ran from 5f8acb1 on it (the trial of release 1.2's hand-off
corrections). Run full-08 is ``make signoff`` from a clean clone and the
release run of both levels (release 1.2); its own sign-off steps failed their
record check on the power that the new benches lowered, and the release
verdicts from d14b92b gave SIGNOFF PASS at both levels. Run base-13 is
``make signoff`` from a clean clone of release 1.2, the baseline of the
power work: every step passed, with SIGNOFF PASS at both levels, and its
databases are byte-equal to run full-08's. (p) power trials in their own
clones, from release 1.2's placed tile; their sign-off ran only the power,
ir and timing checks (records ``pwr-01`` and ``pwr-02``); pwr-02 reuses
pwr-01's tile. Runs ir-01, flat-01 and clock-01 are
diagnoses on run full-01's databases and have no row; run flat-02 rebuilt
release 1.2 to GDS and timed it flat with every register clocked, and has no
row either (its stage figures are run full-08's). Run full-09 (k) is ``make
signoff`` from a clean clone of ``main``'s design (45618b4), its tile signed
off again with ``--record`` and its top's sign-off run by hand from 5a2eef8
with the pending rows keyed on their items (its record says what ran). (t) the top, with the eight tiles; the first full-01 row
is the tile. (e) built from 847ec72, its ECO and later stages from d42599c;
final-stage figures. (r) with the top's own
detailed-route and fill stages, committed in 847ec72. The DRC figures of
top-02 and top-03 are the router's marker counts; the sign-off deck found
no marker in top-03. Run full-01 is ``make signoff`` from a clean checkout:
the tile gave SIGNOFF PASS again; the top gave SIGNOFF FAIL, and SIGNOFF
OPEN on the same build once its three misses were pending rows (its figures
are in ``runs/signoff.csv`` from that run's ``--record``). Run tile-03c gave SIGNOFF PASS
(``signoff run signoff/cds_tile.toml``); its figures are kept in
``runs/signoff.csv``, written by ``--record``.

# Castlegate-EQ

Castlegate-EQ is a pilot-aided widely linear equaliser for four digital
subcarriers of one coherent line port, in ASAP7 at 1.0 GHz. It takes one
bin pair per subcarrier per cycle from the FFT on the west edge, applies a
4x4 real coefficient matrix per subcarrier and bin pair, and hands the
results to carrier recovery on the east edge exactly 10 cycles later. The
coefficients are estimated inside the block from pilot symbols: each lane
correlates its pilots, and the estimator averages, smooths, inverts in
closed form and writes new matrices that all lanes switch to on the same
symbol. The design is about 118,000 cells and 26 SRAMs, built as a lane
partition placed four times, an estimator partition and a top.

![Routed top level on its 586.2 x 243.8 um die (make_signoff_10) with the lanes and the estimator drawn from their GDS, which the top's GDS holds: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/top_final.png)

## Documents

The documents are reStructuredText in `doc/`, and the run records in
`runs/` (one table of runs, `runs/runs.csv`, and a note for each run that
decided something).

| document | content |
|---|---|
| Castlegate-EQ specification | the plan: data flow, units and memories, clocks, floorplan, buses, power, scan |
| Castlegate-EQ interface | every port, format, register and timing rule, enough to verify from |
| Castlegate-EQ integration notes | what chip integration needs |
| Castlegate-EQ bus plan | every long bus with its stations, layers and pins, and the partition port budgets |
| Castlegate-EQ floorplan | outlines, macro and pin placement, power grid and clock trees |
| Estimator schedule | the multiplier bank's modulo schedule |
| Reference model | the bit-exact reference model |
| Top-level testbench | the test plan, coverage, mutants and results |
| Castlegate-EQ checks beyond sign-off | the project's own checks and the bad inputs they reject |
| Castlegate-EQ design review | review findings, fixes and the tests that cover them |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also uses OpenROAD and
OpenSTA, Yosys with its built-in slang reader, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts where it is installed (`$FLOW_HOME/platforms/asap7`).
No kit file is copied into the repository.

## Test

    make test

runs the checks that CI runs (`.ci/run` installs what they use and then
calls `make test`): the lock, design, testbench, coverage and mutant checks
of `signoff` at every level, the flow through global placement of the lane,
`signoff --early` at every level, the floorplan and scan targets script,
and the bad inputs that each of the project's own checks must reject. The
last line is a count of passed and failed checks.

## Build

    make signoff

builds every level from synthesis to GDS and the partitions' hand-off
views (LEF, Liberty at slow, typical and fast, netlist, SPEF), runs
`signoff run` on each level as soon as it is built (the top's run after
the partitions' runs, whose drc and lvs it reads), and then the project's
own checks (targets on the final databases, scan shift
through every chain, the scan enable's shift-mode timing, the four-state
run, the gate-level latency, flat timing). It runs outside
CI; from an empty build folder it took 4 h 30 min on commit 10abee4
(make_signoff_1), 3 h 0 min on commit 30371b7 (make_signoff_2) and 3 h 44
min on commit 72edc0e, release 1.0 (make_signoff_4); make_signoff_5 (the
stages of commit 60bf8aa) took 4 h 28 min with one restart. Single stages are `make synth-LEVEL`, `floorplan-LEVEL`,
`place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL` and
`views-LEVEL` (LEVEL is `lane`, `estimator` or `top`); `make
picture-LEVEL` draws the final GDS. Each stage runs again only when the
content of its inputs changes. The detailed route keeps the router's
result (`5_2_route.odb`) and a stage of its own (`flow/lib/route_eco.tcl`)
reroutes the nets of any violations it left, with the clock tree's
non-default rules taken off first (estimator-route-7), and fails while one
stays, unless the level allows a number of them unrepaired
(`ROUTE_VIOLATIONS_ALLOWED_LEVEL`: 6 for the estimator since commit
60bf8aa, 0 elsewhere; release 1.0's commit let the estimator take 2, and
its route ended with none). A level with an `eco.tcl` of its own repairs its routed
database in the final stage with threshold swaps on the paths that miss setup: the
estimator's in the flow's own timing (`flow/lib/eco_round.tcl`), the top's timed one corner
a session in functional mode, as sign-off times it (`flow/top/eco_corner.tcl`), and only
while each endpoint's hold stays at 3 ps or more.
Each level runs at a pinned thread count (`THREADS_lane` 4,
`THREADS_estimator` 10 and `THREADS_top` 8), which is part of every stage's
stamp; `make -j4 signoff` builds the lane and the estimator side by side.
`make handoff` writes the hand-off views of the top as one hard macro and
of both partitions into `build/handoff` (the integration notes, Hand-off
views), and `make bus-layout RUN=NAME` regenerates the bus plan's layer
and pin tables from the three final databases. `make flat-table RUN=NAME`
writes the bus plan's flat timing table from the last flat run, and `make
gate-latency` simulates the top on the three final netlists and measures
each subcarrier's latency.
`SIGNOFF_ARGS=--record` makes the sign-off runs write their figures.
`signoff` takes `--record` or `--release`, never both in one run: after
`make signoff SIGNOFF_ARGS=--record`, `make release-signoff` runs
`signoff run --release` at every level on the same build, each into
`build/signoff/eq_LEVEL_release`. `make latency-table RUN=NAME` writes the
integration notes' clock latency table from the hand-off's
`clock_latency.txt`. `make abstract-estimator ABSTRACT_SOURCE=4_cts` writes early views
from the estimator's tree stage, on which `make final-top ABSTRACTS_top=`
builds the top before the estimator is routed.
`python3 model/make_cases.py` regenerates the testbench cases and
`make bumps` the bump map.

## RTL freeze

The RTL is frozen at commit ff5ed03. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
CI runs signoff's coverage and mutant checks on every landing. Since the
freeze each of the averager's shifters has its own copy of the shift
register (commit 15a96ae, for estimator_full_2), and the estimator's reset is registered once per unit inside the
estimator and the top hands it over unregistered (commits 4f25d5a,
1ceee25 and 6485e32, for the reset tree of estimator_full_4). The
estimator's protocol checks arm only after a reset held two cycles (commit
325a1a5, assertion code only, for the top's gate-level runs of
top_full_6), and the lane's and the top's since commit cf6fbdb (for the
top's gate-level runs of top_full_8, which stopped on lane 3's stream
check at random-state seed 2). That change is assertion code only, but
Yosys gave the lane 88 more cells and the top a different netlist from it,
so both were built again (make_signoff_6). Four reset defects at the top's
ports were mended in commit 714a5f9, each with a testbench check that
failed on the RTL before it (runs `reset_frames` and `ring_release` and
the relay and held-data rules of every run): the ring node withdraws an
access whose frame ends before the status word, the ring crossing's
acknowledge reads low out of a ring reset, the east and west status
registers take the core reset, and the east data register loads only with
a valid taken out of reset.

## Targets and results

Every figure names its run: rows of `runs/runs.csv` with a note in `runs/`,
or sign-off runs, each with a note in `runs/`. The figures below come from
make_signoff_10 (`runs/make_signoff_10.rst`): the top laid out again on
make_signoff_8's partitions (`runs/make_signoff_8.rst`, a build of every
level from an empty build folder), the sign-off runs of every level
(lane_full_20, estimator_full_15, top_full_15) and the own checks
(own_checks_13). The partitions' databases and views are make_signoff_8's,
since none of their inputs changed. `runs/signoff.csv` holds the recorded
figures. No `--release` run was made on it; release 1.0 (below) is still
the release. The memories have only a typical timing view, so every figure
on a memory pin is an estimate. What is open stands in `signoff/pending`,
one row each with its figure and run. **The design is not signed off.**

| target | specification | result | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS (27 passed) | lane_full_20 |
| estimator sign-off | SIGNOFF PASS | OPEN: routing and lvs on 2 router violations at one memory corner (one short), slack (hold) | estimator_full_15 |
| top sign-off | SIGNOFF PASS | OPEN on constrained (the crossing rule on the scan enable, a `tool:` row) and levels (the estimator is open) | top_full_15 |
| outline | 2.4 to 2.6:1, at most 145,000 um2 | 586.2 x 243.8 um = 142,927 um2, 2.404:1 (goals check passes) | top_full_15 |
| main clock, lane | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +3.0 ps | lane_full_20 |
| hold, lane | FF, 10 ps uncertainty | +9.8 ps | lane_full_20 |
| main clock, estimator | as above | +1.8 ps at SS (accum_valid_i into the receiver's gate copy); +90.9 ps at TT | estimator_full_15 |
| hold, estimator | as above | -7.5 ps at FF on 8 endpoints, -6.1 ps at SS on one register-bus input | estimator_full_15 |
| main clock, top | as above | +7.0 ps at SS, +104.4 ps at TT, +154.0 ps at FF | top_full_15 |
| hold, top | as above | +10.7 ps at FF, +20.9 ps at TT, +28.5 ps at SS | top_full_15 |
| scan enable in shift mode | half the 10 ns period, met at SS and FF | lane setup +4,115.9 ps, hold +29.2 ps; estimator setup +3,993.4 ps, hold -1.1 ps on one pin; top setup +3,549.1 ps, hold +41.6 ps, every pin timed against its own clock (sign-off's crossing rule fails on the other pairing, a `tool:` row in `signoff/pending`) | lane_full_20, estimator_full_15, top_full_15, own_checks_13 |
| slew | 320 ps | no pin over at any level; the top's worst 256.8 ps at SS | lane_full_20, estimator_full_15, top_full_15 |
| port skew | port registers within 30 ps of the mean (the project's target; sign-off's bar is 50 ps) | lane 21.6 ps; estimator 29.5 ps; top 25.2 ps (functional mode; 87.7 ps in shift mode, whose bar is 500 ps) | lane_full_20, estimator_full_15, top_full_15 |
| clock slew | 60 ps at TT | lane 58.8 ps, estimator 35.1 ps, top 31.7 ps | lane_full_20, estimator_full_15, top_full_15 |
| latency, west to east | at most 11 cycles, equal on all subcarriers | 10 cycles, spread 0 (bench); 10 cycles on all four subcarriers on the final netlists (1,405 inputs each) | lane_full_20 bench, own_checks_13 |
| full refresh | at most 42,000 / `MULTIPLIERS` cycles | 18,570 cycles at 2 multipliers | estimator_full_15 bench |
| size | about 118,000 cells | after synthesis (sign-off's count) 4 x 19,304 + 34,956 + 3,755 = 115,927; after routing 4 x 27,433 + 42,785 + 8,847 = 161,364 placed cells with buffers, tree and scan | lane_full_20, estimator_full_15, top_full_15 |
| lane utilisation | 54% | 55.9% after routing (targets check band 52 to 56%, pass) | own_checks_13 |
| estimator utilisation | 52% | 53.2% (band 50 to 54%, pass) | own_checks_13 |
| channels between partitions | at most 12 um | pass | own_checks_13 |
| SLVT share | at most 32% of cells | lane 19.3%, estimator 13.0%, top 3.7% | own_checks_13 |
| routing layers | partitions M1 to M5, top M1 to M7 | every level on its layers; the lane and the top routed with no violation, the estimator with 2 (sign-off's drc passes at every level) | own_checks_13, lane_full_20, estimator_full_15, top_full_15 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0%) | lane 0.88%, estimator 0.43%, top 1.88% | lane_full_20, estimator_full_15, top_full_15 |
| power | none | lane 43.9 mW, estimator 45.4 mW, whole die 225.4 mW (TT, workload run) | lane_full_20, estimator_full_15, top_full_15 |
| flat timing | every bus segment positive at SS and FF | every bus segment and port path passes at SS and FF (closest: the configuration bus into the estimator, hold +16.7 ps at FF; the west inputs, setup +5.0 ps at SS), and the whole design's setup at SS (+1.5 ps, `scan_in_i[9]` into lane 3); hold at FF misses inside the estimator only (-7.5 ps, the paths of its own sign-off run) | own_checks_13 |
| four-state run | no unknown control output after reset | pass | own_checks_13 |
| coverage | 90% of lines and branches | pass at every level | lane_full_20, estimator_full_15, top_full_15 |
| mutants | 85% of all, 70% of control | pass at every level | lane_full_20, estimator_full_15, top_full_15 |
| scan shift | every chain | pass at every level | own_checks_13 |
| gate-level runs | every test on the final netlists | lane and estimator 16 of 16, top 20 of 20 (ten runs on two netlists) | lane_full_20, estimator_full_15, top_full_15 |
| CI | green within about 20 minutes | 32 passed, 0 failed, 18 minutes | `bash .ci/run checks` with an empty HOME on a clean worktree of fea79e5 (the later commit changes only this row) |

## Release 1.0

Release 1.0 is commit 72edc0e, built by make_signoff_4: `make -k -j3
signoff handoff SIGNOFF_ARGS=--record` on a clean checkout of that commit,
with `build` linked to an empty folder, from 16:09 to 19:53 UTC on
2026-12-24 (3 h 44 min). It built every level from synthesis to GDS, the
partitions' views, the hand-off views of the top and both partitions
(`make handoff`), the three recorded sign-off runs and the own checks. The
`--release` run of each level ran on the same build folder, each into
`build/signoff/eq_LEVEL_release`, started by hand as soon as that level's
recorded run had ended (the commands of `make release-signoff`, with 3, 4
and 8 cores). The lane signs off; the estimator and the top do not, and
what is open stands in `signoff/pending` and in the Status below. **The
design is not signed off.** Its figures are in `runs/make_signoff_4.rst`:
the lane passed (lane_full_15, lane_release_3), the estimator missed setup
by 254.7 ps (estimator_full_8) and the top missed hold by 8.1 ps with 53.8
ps of port skew (top_full_7). The commits after 72edc0e were built by
make_signoff_5 to make_signoff_10; the table above gives make_signoff_10's
figures.

## Status

The design is not signed off. Release 1.0 is made and not signed off.
make_signoff_10 is the top laid out again on make_signoff_8's partitions,
with every level signed off again; it is not a release.

* Lane. Signs off (lane_full_20) with the figures of make_signoff_6's
  lane, setup +3.0 ps at SS and clock pin slew 58.8 ps, both close to
  their limits.
* Estimator. Setup passes at every corner after the final stage's routed
  threshold swaps (+1.8 ps at SS, on accum_valid_i into a receiver gate
  copy). Hold misses by 7.5 ps at FF on 8 endpoints and by 6.1 ps at SS
  on a register-bus input, and in shift mode by 1.1 ps on one scan enable
  pin. The detailed route ended with 2 violations, one a short, at the
  corner where one memory channel opens into the band, so routing and lvs
  stay open (estimator_full_15). Routed hold buffers and wider repairs at
  that corner were tried on make_signoff_7's database and did not converge
  (`runs/routed-eco-1.rst`).
* Top. Setup and hold pass in both modes at every corner (+7.0 ps at SS,
  +10.7 ps at FF), no pin is over the slew limit, and drc, lvs, clocks
  (port skew 25.2 ps, within the project's 30 ps), crossings, IR and the
  gate-level runs pass (top_full_15). The top's flow repairs every path
  into or out of a partition with margins that cover what the partitions'
  timing views leave out against flat timing, buffers every signal wire
  over 100 um, balances the clock branches at the delay that a balance
  stage adds on each, and its routed ECO centres the port registers on the
  registers' mean as sign-off measures it (the bus plan, Constraint modes;
  the floorplan, Clock; `runs/make_signoff_10.rst`). The levels check
  stays open while the estimator is open.
* Scan enable. Shift mode times `scan_en_i` at every level with half the
  10 ns period. Sign-off's crossing rule cannot bound the scan enable's
  pairing with the other clock at the top, so that item is a `tool:` row
  in `signoff/pending`, tried again on signoff 1.6d with the same result
  (top_full_15), and the project's scan enable check stands in for it
  (`make scan-enable-top`, Castlegate-EQ checks beyond sign-off).
* Flat timing. Every bus segment and port path passes at SS and FF, and
  so does the whole design's setup at SS (+1.5 ps); hold at FF misses
  only inside the estimator (-7.5 ps, the paths of the estimator's own
  slack row) (own_checks_13).
* Hand-off. The bus plan's layer and pin tables and its flat timing table
  are generated from make_signoff_10's databases and own_checks_13, and
  the integration notes' clock latency table from its hand-off.
* Runs are not repeatable across machines, or fully on one: the
  estimator's detailed route on make_signoff_8 ended at 2 violations where
  make_signoff_5's, with the same placement figures, ended at 6, and a change of
  assertion code alone changed the lane's and the top's netlists
  (make_signoff_6).

Open, with what limits each, in `signoff/pending`: the estimator's slack,
routing and lvs, the top's crossing rule (`tool:`) and levels, flat
timing (inside the estimator), and the seven surviving mutants, whose reasons are in
the test plan.

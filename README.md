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

![Routed top level on its 586.2 x 243.8 um die (make_signoff_5, the stages of commit 60bf8aa) with the lanes and the estimator drawn from their GDS, which the top's GDS holds: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/top_final.png)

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
through every chain, the four-state run, the gate-level latency, flat
timing). It runs outside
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
(`ROUTE_VIOLATIONS_ALLOWED_LEVEL`: 0 at every level; release 1.0's commit
let the estimator take 2, and its route ended with none). A level with an `eco.tcl` of its own would repair its routed
database in the final stage (`flow/lib/eco.tcl`); no level has one yet.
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
top_full_6).

## Targets and results

Every figure names its run: rows of `runs/runs.csv` with a note in `runs/`,
or sign-off runs, each with a note in `runs/`. The figures below come from
make_signoff_5, the latest full build: `make signoff
SIGNOFF_ARGS=--record` from an empty build folder, whose every stage ran
on the content of commit 60bf8aa, though the build was restarted once and
moved over three commits while it ran (`runs/make_signoff_5.rst`), its
sign-off runs (lane_full_16, estimator_full_9, top_full_8) and its own
checks (own_checks_8). `runs/signoff.csv` holds its recorded figures. No
`--release` run was made on it; release 1.0 (below) is still the
release. The memories have only a typical timing view, so every figure
on a memory pin is an estimate. What is open stands in `signoff/pending`,
one row each with its figure and run. **The design is not signed off.**

| target | specification | result | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS (27 passed) | lane_full_16 |
| estimator sign-off | SIGNOFF PASS | FAIL: routing and lvs on 6 router violations at one memory's pins (one short); open on slack; electrical passes on every item and fails only on release 1.0's pending row | estimator_full_9 |
| top sign-off | SIGNOFF PASS | FAIL: gatesim at one random-state seed; open on slack (one endpoint), electrical and levels; clocks passes on every item and fails only on release 1.0's pending row | top_full_8 |
| outline | 2.4 to 2.6:1, at most 145,000 um2 | 586.2 x 243.8 um = 142,927 um2, 2.404:1 (goals check passes) | top_full_8 |
| main clock, lane | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +39.7 ps | lane_full_16 |
| hold, lane | FF, 10 ps uncertainty | +4.7 ps | lane_full_16 |
| main clock, estimator | as above | -37.6 ps at SS on 130 endpoints (the slot counter into the store entries); +86.9 ps at TT | estimator_full_9 |
| hold, estimator | as above | -7.0 ps at FF on 4 endpoints, -5.9 ps at SS on one register-bus input | estimator_full_9 |
| main clock, top | as above | -8.4 ps at SS on one gate enable from lane 3's accumulation valid | top_full_8 |
| hold, top | as above | +6.3 ps | top_full_8 |
| slew | 320 ps | lane and estimator no pin over; top 8 pins over at SS, worst 376.9 ps | lane_full_16, estimator_full_9, top_full_8 |
| port skew | port registers within 30 ps of the mean (sign-off's bar 50 ps) | lane 18.2 ps; estimator 35.4 ps; top 40.3 ps | lane_full_16, estimator_full_9, top_full_8 |
| clock slew | 60 ps at TT | lane 21.7 ps, estimator 34.3 ps, top 58.1 ps | lane_full_16, estimator_full_9, top_full_8 |
| latency, west to east | at most 11 cycles, equal on all subcarriers | 10 cycles, spread 0 (bench); 10 cycles on all four subcarriers on the final netlists (1,405 inputs each) | lane_full_16 bench, own_checks_8 |
| full refresh | at most 42,000 / `MULTIPLIERS` cycles | 18,570 cycles at 2 multipliers | estimator_full_9 bench |
| size | about 118,000 cells | 115,305 after synthesis (4 x 19,221 + 35,015 + 3,760, commit ff5ed03); after routing 4 x 26,304 + 42,673 + 8,385 = 156,274 placed cells with buffers, tree and scan | h_rtl synthesis; lane_full_16, estimator_full_9, top_full_8 |
| lane utilisation | 54% | 55.2% after routing (targets check band 52 to 56%, pass) | own_checks_8 |
| estimator utilisation | 52% | 53.2% at 4,056 sites (band 50 to 54%, pass) | own_checks_8 |
| channels between partitions | at most 12 um | pass | own_checks_8 |
| SLVT share | at most 32% of cells | lane 20.0%, estimator 13.7%, top 3.2% | own_checks_8 |
| routing layers | partitions M1 to M5, top M1 to M7 | every level on its layers; the lane and the top routed with no violation, the estimator with 6 (sign-off's drc passes at every level) | own_checks_8, lane_full_16, estimator_full_9, top_full_8 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0%) | lane 0.94% VDD, 0.88% VSS; estimator 0.43%; top 1.48% VDD, 1.88% VSS | lane_full_16, estimator_full_9, top_full_8 |
| power | none | lane 43.5 mW, estimator 45.4 mW, whole die 223.8 mW (TT, workload run) | lane_full_16, estimator_full_9, top_full_8 |
| flat timing | every bus segment positive at SS and FF | every bus segment and port path passes, with and without credit below `clk_i` (closest: lane 3's accumulation bus into the first top station, +4.1 ps setup at SS; the east inputs, +3.5 ps hold at FF); the check fails inside the estimator (-37.6 ps setup at SS, -7.0 ps hold at FF) | own_checks_8 |
| four-state run | no unknown control output after reset | pass | own_checks_8 |
| coverage | 90% of lines and branches | pass at every level | lane_full_16, estimator_full_9, top_full_8 |
| mutants | 85% of all, 70% of control | pass at every level | lane_full_16, estimator_full_9, top_full_8 |
| scan shift | every chain | pass at every level | own_checks_8 |
| gate-level runs | every test on the final netlists | lane and estimator 16 of 16; top 8 of 16, every test failing at random-state seed 2 on the lane's stream check | lane_full_16, estimator_full_9, top_full_8 |
| CI | green within about 20 minutes | 32 passed, 0 failed, 12.5 minutes | `bash .ci/run checks` with an empty HOME on a clean worktree of 35c4346 (the later commit changes only the README) |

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
make_signoff_5, whose figures the table above gives.

## Status

The design is not signed off. Release 1.0 is made and not signed off;
make_signoff_5, a later full build that is not a release, comes closer.

* Lane. Signs off (lane_full_16), as it has since lane-final-9.
* Estimator. The memory read path that missed setup by 254.7 ps in
  release 1.0 no longer limits: with the memories clocked 140 ps ahead of
  their channel's registers and timing-driven global placement, setup is
  -37.6 ps at SS on the slot counter's path into the store entries, and
  slew, utilisation (53.2%) and port skew pass (estimator_full_9). Hold
  misses by 7.0 ps at FF on 4 endpoints. The detailed route ended with 6
  violations at one memory's read-data pins, which the repair round did
  not mend, so routing and lvs fail (one short); release 1.0's placement
  routed clean.
* Top. Hold, port skew (40.3 ps) and clock slew now pass; setup misses by
  8.4 ps on one gate enable fed from lane 3's accumulation valid, 8 pins
  exceed the slew limit on lane 3's accumulation nets, and the gate-level
  runs fail at one random-state seed on the lane's stream check, whose
  arming after a single reset cycle is the likely cause (not traced;
  top_full_8). The levels check fails while the estimator fails.
* Flat timing. Every bus segment and every port path passes at SS and FF,
  with and without credit below `clk_i`; the check fails only inside the
  estimator (own_checks_8).
* Hand-off. The bus plan's layer and pin tables, its flat timing table and
  the integration notes' clock latency table are generated from release
  1.0's databases and runs (make_signoff_4) and were not regenerated from
  make_signoff_5.
* Runs are not repeatable across machines, or fully on one: the
  estimator's global route in make_signoff_4 had one cell more than in
  make_signoff_3 on the same machine and commit content.

Open, with what limits each, in `signoff/pending`: the estimator's slack,
routing and lvs, the top's slack, slew, gate-level runs and levels, flat
timing inside the estimator, and the seven surviving mutants, whose
reasons are in the test plan.

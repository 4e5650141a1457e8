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

![Routed top level of the first release build on its 586.2 x 243.8 um die (make_signoff_2, commit 30371b7) with the lanes and the estimator drawn from their GDS, which the top's GDS holds: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/top_final.png)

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
(make_signoff_1) and 3 h 0 min on commit 30371b7 (make_signoff_2). Single stages are `make synth-LEVEL`, `floorplan-LEVEL`,
`place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL` and
`views-LEVEL` (LEVEL is `lane`, `estimator` or `top`); `make
picture-LEVEL` draws the final GDS. Each stage runs again only when the
content of its inputs changes. The detailed route keeps the router's
result (`5_2_route.odb`) and a stage of its own (`flow/lib/route_eco.tcl`)
reroutes the nets of any violations it left, and fails while one stays,
unless the level allows a number of them unrepaired
(`ROUTE_VIOLATIONS_ALLOWED_LEVEL`: 1 for the estimator, whose last route
ended with none, 0 elsewhere). A level with an `eco.tcl` of its own would repair its routed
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
the first release build, `make signoff` from an empty build folder on a
clean checkout of commit 30371b7 (make_signoff_2), and its sign-off runs
(lane_full_12, lane_release_1, estimator_full_7, own_checks_6). The top's
sign-off of that build was lost with the machine, so the top's sign-off
figures are still those of top_full_6 (commit a616bad), beside the
release build's own final-stage figures. The memories have only a typical
timing view, so every figure on a memory pin is an estimate. What is open
stands in `signoff/pending`, one row each with its figure and run. **The
design is not signed off.**

| target | specification | result | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS, recorded and with `--release` (28 passed) | lane_full_12, lane_release_1; repeated in lane_full_13, lane_release_2 |
| estimator sign-off | SIGNOFF PASS | OPEN on slack and electrical | estimator_full_7 |
| top sign-off | SIGNOFF PASS | not signed off: open on slack, clocks (clock slew), electrical, macros (LEF obstructions) and levels | top_full_6 (the release build's top was not signed off) |
| outline | 2.4 to 2.6:1, at most 145,000 um2 | 586.2 x 243.8 um = 142,927 um2, 2.404:1 (goals check passes) | top_full_6 |
| main clock, lane | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +30.1 ps | lane_full_12 |
| hold, lane | FF, 10 ps uncertainty | +4.7 ps | lane_full_12 |
| main clock, estimator | as above | -292.7 ps at SS on 23 endpoints and -68.5 ps at TT (a memory's read data through the smoother into the store entries) | estimator_full_7 |
| hold, estimator | as above | +1.6 ps | estimator_full_7 |
| main clock, top | as above | -36.8 ps at SS (top_full_6); the release build's final stage read -0.3 ps | top_full_6, make_signoff_2 |
| hold, top | as above | +7.7 ps (top_full_6); the release build's final stage read +8.6 ps | top_full_6, make_signoff_2 |
| slew | 320 ps | lane 290.7 ps, no pin over; estimator 44 pins over at SS, worst 453.3 ps; top 6 pins over at SS, worst 364.3 ps | lane_full_12, estimator_full_7, top_full_6 |
| port skew | port registers within 30 ps of the mean (sign-off's bar 50 ps) | lane 16.5 ps; estimator 25.0 ps; top 40.4 ps | lane_full_12, estimator_full_7, top_full_6 |
| clock slew | 60 ps at TT | lane 22.0 ps, estimator 40.7 ps, top 60.6 ps on 4 of 1,399 pins | lane_full_12, estimator_full_7, top_full_6 |
| latency, west to east | at most 11 cycles, equal on all subcarriers | 10 cycles, spread 0 (bench); 10 cycles on all four subcarriers on the release build's netlists | lane_full_12 bench, own_checks_6 |
| full refresh | at most 42,000 / `MULTIPLIERS` cycles | 18,570 cycles at 2 multipliers | estimator_full_7 bench |
| size | about 118,000 cells | 115,305 after synthesis (4 x 19,221 + 35,015 + 3,760) | h_rtl synthesis, ff5ed03 |
| lane utilisation | 54% | 55.1% after routing (targets check band 52 to 56%, pass) | own_checks_6 |
| estimator utilisation | 52% | 54.2% at 4,056 sites (band 50 to 54%, fails by 0.2 points) | own_checks_6 |
| channels between partitions | at most 12 um | pass (lane channels 11.95 um) | own_checks_6 |
| SLVT share | at most 32% of cells | top 3.6%; lane and estimator pass | own_checks_6 |
| routing layers | partitions M1 to M5, top M1 to M7 | every level on its layers; sign-off's routing and drc checks pass | lane_full_12, estimator_full_7, top_full_6 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0%) | lane 0.83% VDD, 0.88% VSS; estimator 0.43% VDD, 0.45% VSS; top 1.87% | lane_full_12, estimator_full_7, top_full_6 |
| power | none | lane 43.5 mW, estimator 45.3 mW, whole die 223.7 mW (TT, workload run) | lane_full_12, estimator_full_7, top_full_6 |
| flat timing | every bus segment positive at SS and FF | FAIL: inside the estimator -281.8 ps setup at SS; west and east input ports -10.5 and -9.4 ps hold at FF; lane 3 to the first top station +14.0 ps | own_checks_6 |
| four-state run | no unknown control output after reset | pass | own_checks_6 |
| coverage | 90% of lines and branches | pass at every level | lane_full_12, estimator_full_7, top_full_6 |
| mutants | 85% of all, 70% of control | pass at every level | lane_full_12, estimator_full_7, top_full_6 |
| scan shift | every chain | pass at every level | own_checks_6 |
| gate-level runs | every test on the final netlists | lane and estimator pass; top 16 of 16 | lane_full_12, estimator_full_7, top_gatesim_1 |
| CI | green within about 20 minutes | 32 passed, 0 failed, 11.6 minutes | `bash .ci/run checks` with an empty HOME on a clean worktree of 5dcab30 (the later commits change only documents) |

## Release 1.0

Release 1.0 is not made. Its first build (make_signoff_2, commit 30371b7,
3 h 0 min from an empty build folder) built every level to GDS, the
partitions' and the top's hand-off views (`make handoff`) and the own
checks, and the lane signed off with `--release` (lane_release_1); the
top's sign-off run was lost with the machine before it ended. The second
build (make_signoff_3) stopped in the estimator's repair of its last two
router violations; see the Status below. A release needs one `make
signoff SIGNOFF_ARGS=--record` from an empty build folder on the release
commit and then `make release-signoff`.

## Status

The design is not signed off, and release 1.0 has not been made.

* Release build, first try (make_signoff_2, commit 30371b7, 3 h 0 min
  from an empty build folder). Every level was built to GDS and views, the
  own checks and the hand-off ran, and the lane signed off with and
  without `--release`. `signoff` refused `--release` together with
  `--record`, so the sign-off runs were started by hand; the estimator's
  is open on slack and electrical (estimator_full_7), and the top's was
  running when the machine was replaced and its build folder lost. The
  estimator's synthesis of this commit differs from estimator-final-5's
  (the assertion-only commit 325a1a5 changed the mapped netlist), and its
  setup miss grew from -57.8 to -292.7 ps on a new path class: a memory's
  read data through the smoother's carry chain into the store entries.
  The release build's top read -0.3 ps setup and +8.6 ps hold at its
  final stage; lane 3's accumulation valid, the top's miss in top_full_6,
  no longer limits it.
* Release build, second try (make_signoff_3). On the replacement machine
  the lane repeated exactly (lane_full_13, lane_release_2 and lane_full_14
  pass, with lane-final-9's figures), but the estimator did not: at global
  route it read -195.7 ps against make_signoff_2's -253.5 ps, on the same
  path class (estimator-grt-15), and its detailed route left 2 violations
  at memory pins, one of them a short (estimator-route-5). The repair
  stage stopped on DRT-1231; since commit 0834b70 it takes the named pins'
  nets off and goes on, but its round is a full re-route of the estimator
  that ended 64 iterations with 1,663 violations, so the build stopped
  before the estimator's final stage, and the top was not built.
* The trial flow changes made after 30371b7 (a fixed buffer at lane 3's
  accumulation valid, 30 um leaves, slew repair at 25% at every level, the
  estimator's slot counter on an earlier branch) were judged only at
  global route (top-grt-10, top-grt-11, estimator-grt-13) and are taken
  out again, so that `make` builds the release's flow.
* Hand-off. The bus plan's layer and pin tables, its flat timing table and
  the integration notes' clock latency table are generated from
  make_signoff_2's databases and runs. `make handoff` built every view of
  the top and both partitions there.

Open, with what limits each, in `signoff/pending`: the estimator's slack,
slew and utilisation, the top's slack, clock slew, slew, LEF comparison and
levels, flat timing, and the seven surviving mutants, whose reasons are in
the test plan.

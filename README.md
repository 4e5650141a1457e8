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

![Routed top level of this pass on its 586.2 x 243.8 um die (top-final-9) with the lanes and the estimator drawn from their GDS, which the top's GDS holds: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/top_final.png)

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
CI; from an empty build folder it took 4 h 30 min (make_signoff_1). Single stages are `make synth-LEVEL`, `floorplan-LEVEL`,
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
`SIGNOFF_ARGS=--record` makes the sign-off runs write their figures. `make abstract-estimator ABSTRACT_SOURCE=4_cts` writes early views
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
or sign-off runs, each with a note in `runs/`. The figures of this pass come
from commit a616bad and its sign-off runs (lane_full_11, estimator_full_6,
top_full_6), with the top's gate-level runs repeated after commit 325a1a5
(top_gatesim_1). The memories have only a typical timing view, so every
figure on a memory pin is an estimate. What is open stands in
`signoff/pending`, one row each with its figure and run. **The design is
not signed off.**

| target | specification | result | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS at 2,416 sites | lane_full_11 |
| estimator sign-off | SIGNOFF PASS | OPEN on slack and electrical | estimator_full_6 |
| top sign-off | SIGNOFF PASS | not signed off: open on slack, clocks (clock slew), electrical, macros (LEF obstructions, see Status) and levels | top_full_6 |
| outline | 2.4 to 2.6:1, at most 145,000 um2 | 586.2 x 243.8 um = 142,927 um2, 2.404:1 (goals check passes) | top_full_6 |
| main clock, lane | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +30.1 ps | lane_full_11 |
| hold, lane | FF, 10 ps uncertainty | +4.7 ps | lane_full_11 |
| main clock, estimator | as above | -57.8 ps at SS, 216 endpoints (slot counter into the store entries) | estimator_full_6 |
| hold, estimator | as above | -5.2 ps at FF, one memory write-data input | estimator_full_6 |
| main clock, top | as above | -36.8 ps at SS, 4 endpoints (lane 3's accumulation valid into a station's gate copies) | top_full_6 |
| hold, top | as above | +7.7 ps | top_full_6 |
| slew | 320 ps | lane 290.7 ps, no pin over; estimator 20 pins over at SS, worst 424.3 ps; top 6 pins over at SS, worst 364.3 ps | lane_full_11, estimator_full_6, top_full_6 |
| port skew | port registers within 30 ps of the mean (sign-off's bar 50 ps) | lane 16.5 ps; estimator 36.7 ps; top 40.4 ps | lane_full_11, estimator_full_6, top_full_6 |
| clock slew | 60 ps at TT | lane 22.0 ps, estimator 40.7 ps, top 60.6 ps on 4 of 1,399 pins | lane_full_11, estimator_full_6, top_full_6 |
| latency, west to east | at most 11 cycles, equal on all subcarriers | 10 cycles, spread 0 (bench); 10 cycles on all four subcarriers on the final netlists | lane_full_11 bench, own_checks_5 |
| full refresh | at most 42,000 / `MULTIPLIERS` cycles | 18,570 cycles at 2 multipliers | estimator_full_6 bench |
| size | about 118,000 cells | 115,305 after synthesis (4 x 19,221 + 35,015 + 3,760) | h_rtl synthesis, ff5ed03 |
| lane utilisation | 54% | 55.1% after routing (targets check band 52 to 56%, pass) | own_checks_5 |
| estimator utilisation | 52% | 54.2% at 4,056 sites (band 50 to 54%, fails by 0.2 points) | own_checks_5 |
| channels between partitions | at most 12 um | pass (lane channels 11.95 um) | own_checks_5 |
| SLVT share | at most 32% of cells | lane 20.1%, estimator 12.7%, top 3.3% | own_checks_5 |
| routing layers | partitions M1 to M5, top M1 to M7 | every level on its layers with 0 router violations | lane_full_11, estimator_full_6, top_full_6 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0%) | lane 0.83% VDD, 0.88% VSS; estimator 0.43%, 0.42%; top 1.87% | lane_full_11, estimator_full_6, top_full_6 |
| power | none | lane 43.5 mW, estimator 45.5 mW, whole die 223.7 mW (TT, workload run) | lane_full_11, estimator_full_6, top_full_6 |
| flat timing | every bus segment positive at SS and FF | FAIL: lane 3 to the first top station -23.9 ps setup, inside the estimator -57.8 ps setup and -5.2 ps hold; every other segment and the port paths pass | own_checks_5 |
| four-state run | no unknown control output after reset | pass | own_checks_5 |
| coverage | 90% of lines and branches | pass at every level | lane_full_11, estimator_full_6, top_full_6 |
| mutants | 85% of all, 70% of control | pass at every level | lane_full_11, estimator_full_6, top_full_6 |
| scan shift | every chain | pass at every level | own_checks_5 |
| gate-level runs | every test on the final netlists | lane and estimator pass; top failed 8 of 16 on an estimator check that armed on a random first state, and passes 16 of 16 with the check fixed | lane_full_11, estimator_full_6, top_full_6, top_gatesim_1 |
| CI | green within about 20 minutes | 30 passed, 0 failed, 15 minutes | `bash .ci/run checks` with an empty HOME on a clean worktree of 4ac00a6 (the later commits change only records, pending rows and this README) |

## Status

This pass routed all three levels on the specification's outline,
586.2 x 243.8 um at 2.404:1, and signed off the lane. The estimator and the
top are not signed off. What changed, and what it gained:

* Estimator receiver. The accumulation ports' beat registers and their
  clock gate copies stood up to 200 um from the ports. Held in a placement
  region above the south pins, the estimator's global route read setup
  -28.4 ps against -124.6 ps (estimator-grt-12, estimator-tree-1).
* Estimator on the region-by-region tree, routed to GDS
  (estimator-final-5) and signed off with two open items (estimator_full_6).
  Port skew now passes (36.7 ps, was 57.0). Setup lost 29 ps in routing,
  to -57.8 ps, because the slot counter's channel region is clocked 70 ps
  after the store entries' regions on the extracted parasitics. The
  utilisation is 54.2%, 0.2 points above its band.
* Top on the new die (top-final-9, top_full_6). Hold is met with the top's
  repair at 20 ps (top-grt-8), port skew passes, and the scan inputs that
  missed at global route meet after extraction. Open are one setup path
  class (-36.8 ps), the clock slew on 4 pins (60.6 ps at TT), 6 pins over
  320 ps, and the comparison of the estimator's LEF: this top was placed
  and routed on the estimator's views from global route, because the
  estimator's final views came after the top's route, and only its final
  stage used the final views. A top built by `make` uses the final views
  throughout. A trial that buffered the top's long clock wires again
  broke the west ports' hold (top-final-7) and was taken out.
* Estimator protocol checks. The top's gate-level runs stopped on an
  estimator check that armed on a random first state of a unit's
  registered reset; the checks now arm after a reset held two cycles
  (commit 325a1a5), and the runs pass (top_gatesim_1).
* Hand-off. The bus plan's layer and pin tables are generated from all
  three final databases, and its flat table from the flat run
  (own_checks_5, `make flat-table`). The integration notes give the clock
  latency at the port registers of each side at SS, TT and FF, and the
  gate-level latency. The top's views were written from top-final-9 by the
  hand-off script, but `make handoff` and release 1.0 from an empty build
  folder were not run.

Open, with what limits each, in `signoff/pending`: the estimator's slack,
slew and utilisation, the top's slack, clock slew, slew, LEF comparison and
levels, flat timing, and the seven surviving mutants, whose reasons are in
the test plan. Release 1.0 has not been made.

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

![Routed top level of the previous pass on its 560.2 um die (top-final-5) with the lanes and the estimator drawn from their GDS, which the top's GDS holds: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/top_final.png)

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
through every chain, the four-state run, flat timing). It runs outside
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
and pin tables from the three final databases.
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
1ceee25 and 6485e32, for the reset tree of estimator_full_4).

## Targets and results

Every figure names its run: rows of `runs/runs.csv` with a note in `runs/`,
or sign-off runs, each with a note in `runs/`. This pass moved the die to
the specification's outline and rebuilt the lane on it; the estimator's
build of this pass was still in detailed routing at this landing, and the top
was built on the new die only as trials to global route. Figures from
runs of the previous pass (estimator_full_4, top_full_5, own_checks_4)
are for the 560.2 um die and the estimator before its reset was
registered per unit, and say so. The memories have only a typical timing
view, so every figure on a memory pin is an estimate. What is open stands
in `signoff/pending`, one row each with its figure and run. **The design
is not signed off.**

| target | specification | result | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS at 2,416 sites | lane_full_11 |
| estimator sign-off | SIGNOFF PASS | OPEN on slack, clocks (port skew) and electrical, previous pass; this pass's build (4,056 sites, reset registered per unit) reached global route and was still in detailed routing at this landing | estimator_full_4, estimator-grt-11 |
| top sign-off | SIGNOFF PASS | not run on the new die; previous pass FAIL on stale pending rows, open on slack, clocks and levels | top_full_5 |
| outline | 2.4 to 2.6:1, at most 145,000 um2 | 586.2 x 243.8 um = 142,928 um2, 2.404:1 (floorplan; not yet measured by sign-off's goals check) | top-grt-3 |
| main clock, lane | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +30.1 ps | lane_full_11 |
| hold, lane | FF, 10 ps uncertainty | +4.7 ps | lane_full_11 |
| main clock, estimator | as above | -63.7 ps at SS (previous pass); -68.0 ps at global route after repair, TNS -1,727 ps against -19,661 ps before (this pass) | estimator_full_4, estimator-grt-11 |
| hold, estimator | as above | -9.6 ps at FF (previous pass); -17.3 ps at global route after three rounds (this pass) | estimator_full_4, estimator-grt-11 |
| main clock, top | as above | -63.0 ps at global route on the new die, scan inputs only; -15.8 ps signed off on the 560 um die | top-grt-3, top_full_5 |
| hold, top | as above | +2.9 ps at global route on the new die; +3.8 ps signed off on the 560 um die | top-grt-3, top_full_5 |
| slew | 320 ps | lane 290.7 ps, no pin over; estimator 14 pins over, worst 401.4 ps; top 305.3 ps | lane_full_11, estimator_full_4, top_full_5 |
| port skew | port registers within 30 ps of the mean (sign-off's bar 50 ps) | lane 16.5 ps; estimator 57.0 ps; top 59.6 ps | lane_full_11, estimator_full_4, top_full_5 |
| clock slew | 60 ps at TT | lane 22.0 ps, estimator 34.1 ps, top 33.9 ps | lane_full_11, estimator_full_4, top_full_5 |
| latency, west to east | at most 11 cycles, equal on all subcarriers | 10 cycles, spread 0 | lane_full_11 bench |
| full refresh | at most 42,000 / `MULTIPLIERS` cycles | 18,570 cycles at 2 multipliers | lane_full_11 bench |
| size | about 118,000 cells | 115,305 after synthesis (4 x 19,221 + 35,015 + 3,760) | h_rtl synthesis, ff5ed03 |
| lane utilisation | 54% | 55.1% after routing (targets check band 52 to 56%, pass) | lane-final-9 |
| estimator utilisation | 52% | 55.9% at 4,056 sites (band 50 to 54%, fails); 4,272 and 4,360 sites did not route | own_checks_4, estimator-wide-1, estimator-grt-10 |
| channels between partitions | at most 12 um | 11.95 um lane channels (floorplan), not yet measured by the targets check on a final top | top-grt-3 |
| SLVT share | at most 32% of cells | lane 20.1%, estimator 11.5%, top 3.7% | lane-final-9, estimator-final-4, top-final-5 |
| routing layers | partitions M1 to M5, top M1 to M7 | every routed level on its layers with 0 router violations | lane_full_11, estimator_full_4, top_full_5 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0%) | lane 0.83% VDD, 0.88% VSS; estimator 0.54%, 0.50%; top 1.65% VDD, 1.78% VSS | lane_full_11, estimator_full_4, top_full_5 |
| power | none | lane 43.5 mW, estimator 45.1 mW, whole die 222.6 mW (TT, workload run) | lane_full_11, estimator_full_4, top_full_5 |
| flat timing | every bus segment positive at SS and FF | not run on this pass; previous pass FAIL (inside the estimator setup -63.6 ps, lane 3 to the east station hold -3.9 ps) | own_checks_4 |
| four-state run | no unknown control output after reset | pass (previous pass) | own_checks_4 |
| coverage | 90% of lines and branches | top 99.6 / 98.8%, lane 100 / 100%, estimator 99.3 / 98.1% | CI of 1dd35f6, lane_full_11 |
| mutants | 85% of all, 70% of control | top 28/30, 18/20; lane 30/30, 20/20; estimator 30/30, 17/20 | CI of 1dd35f6, lane_full_11 |
| scan shift | every chain | pass at every level (previous pass) | own_checks_4 |
| CI | green within about 20 minutes | 28 passed, 0 failed, 15 minutes | `bash .ci/run checks` with an empty HOME on a clean worktree of db263e2 (later commits change only this README) |

## Status

This pass put the die on the specification's outline, 586.2 x 243.8 um at
2.404:1, and is not signed off. What changed, and what it gained:

* Outline. Lanes of 2,416 sites (54% on their earlier cell area) and lane
  channels of 11.95 um give the 2.4:1 die (the floorplan document, Outline
  of the strip). The lane was rebuilt on it three times: hold missed by
  4.8 ps (lane_full_9), then by 0.8 ps with 12 ps of slew (lane_full_10),
  and signs off with hold repaired to 25 ps and slew to a 25% margin
  at global route (lane_full_11).
* Estimator reset. The synchronised reset now reaches the estimator
  unregistered and is registered there once per unit, so every unit still
  leaves reset in the same cycle as the lanes. The reset paths left the
  estimator's worst list at the tree stage (estimator-cts-9), and the
  testbench, coverage and mutants pass on the new RTL (CI of 1dd35f6).
* Estimator core. Cores of 4,272 and 4,360 sites for 52% did not route:
  the register tree's skew at global route grew with the core, and the
  hold repair stalled (estimator-wide-1, estimator-grt-10). The estimator
  stays at 4,056 sites. Its build of this pass on the single register
  tree (estimator-cts-10, estimator-grt-11) reached global route at setup
  -68.0 ps and hold -17.3 ps and was still in detailed routing at this
  landing.
* Estimator clock tree. A register tree built region by region, one
  subtree per memory channel, the east area and each band section, joined
  by a trunk along the band, keeps no clock net on both sides of a memory.
  On the same placement its arrivals grew 57 to 70 ps from the tree stage
  to global route against 71 to 124 ps, and hold met at global route
  after two rounds (estimator-tree-1). It is merged for the next build.
  Its setup at global route (-124.6 ps) fails on the accumulation ports
  into the receiver's clock gates, which are clocked about 140 ps before
  the registers' mean.
* Top. Implement mode now moves each port budget by the reference
  register's distance from the mean at SS for setup and FF for hold, in
  place of the blanket 20 ps early input hold. The stations start global
  placement at their own columns; from the core's centre they stayed in
  the north-west region (top-cts-4). A trial on the new die reached
  global route with no overflow, every branch within 16.2 ps of the
  stations' mean, and setup missing only on scan inputs (top-grt-3).
* Case 6 of the design review is settled: port budgets count from the
  mean arrival at the port registers, `fft_align_o` is timed like every
  other port, and the flat timing run times each side's port paths with
  and without common-path credit below `clk_i` (not yet run).
* The implement mode's multicycle from the test pins is backed by a
  testbench assertion, seen to fail on a bad stimulus (testpin_fault_1).
* Hand-off: `make handoff` and `make bus-layout` are written and were run
  on the lane only; the bus plan's generated tables and the release wait
  for a top on the new die.

Open, with what limits each, in `signoff/pending`: the estimator's timing
and utilisation (its register tree), the top on the new die (the
estimator's views), flat timing, and the seven surviving mutants, whose
reasons are in the test plan.

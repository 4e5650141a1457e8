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

![Routed top level (top-final-3) with the lanes and the estimator drawn from their GDS, which the top's GDS holds; the estimator shown is estimator-final-1's layout: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/top_final.png)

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
CI and has not yet been timed from a clean checkout in one piece (see
Status). Single stages are `make synth-LEVEL`, `floorplan-LEVEL`,
`place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL` and
`views-LEVEL` (LEVEL is `lane`, `estimator` or `top`); `make
picture-LEVEL` draws the final GDS. Each stage runs again only when the
content of its inputs changes. The detailed route keeps the router's
result (`5_2_route.odb`) and a stage of its own (`flow/lib/route_eco.tcl`)
reroutes the nets of any violations it left, and fails while one stays,
unless the level allows a number of them unrepaired
(`ROUTE_VIOLATIONS_ALLOWED_LEVEL`: 1 for the estimator in this pass, 0
elsewhere). A level with an `eco.tcl` of its own would repair its routed
database in the final stage (`flow/lib/eco.tcl`); no level has one yet.
Each level runs at a pinned thread count (`THREADS_lane` 4,
`THREADS_estimator` and `THREADS_top` 8), which is part of every stage's
stamp; `make -j4 signoff` builds the lane and the estimator side by side.
`SIGNOFF_ARGS=--record` makes the sign-off runs write their figures. `make abstract-estimator ABSTRACT_SOURCE=4_cts` writes early views
from the estimator's tree stage, on which `make final-top ABSTRACTS_top=`
builds the top before the estimator is routed.
`python3 model/make_cases.py` regenerates the testbench cases and
`make bumps` the bump map.

## RTL freeze

The RTL is frozen at commit ff5ed03. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
CI runs signoff's coverage and mutant checks on every landing.

## Targets and results

Every figure names its run: rows of `runs/runs.csv` with a note in `runs/`,
or signoff runs, each with a note in `runs/` (`lane_full_5` is `signoff
run signoff/eq_lane.toml --record -j 3` on commit 9910ee6's flow;
`estimator_full_2` and `top_full_3` are `signoff run ... --record -j 6`
on estimator-final-2 and top-final-3; their figures are in
`runs/signoff.csv`). The memories have only a typical timing view, so
every figure on a memory pin is an estimate. What is open stands in
`signoff/pending`, one row each with its figure and run.

| target | specification | result | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | FAIL on clocks only: one clock pin at 67.9 ps TT against 60 ps (lane_full_5 passed on the previous build) | lane_full_6 |
| top sign-off | SIGNOFF PASS | FAIL: ir, slack (hold), clocks, electrical, levels; drc, lvs, macros and 20 more pass | top_full_4 |
| estimator sign-off | SIGNOFF PASS | FAIL: slack, clocks, electrical; routing clean (fails only on its stale pending row), drc, lvs, ir and 19 more pass | estimator_full_3 |
| main clock, lane | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +11.4 ps | lane_full_5 |
| hold, lane | FF, 10 ps uncertainty | +1.2 ps | lane_full_5 |
| main clock, top | as above | setup +21.1 ps | top_full_4 |
| hold, top | as above | -13.8 ps at FF (8 endpoints, `cr_status_i` to `east_status`) | top_full_4 |
| main clock, estimator | as above | setup -80.4 ps at SS (235 endpoints); hold -16.7 ps at FF (16 endpoints) | estimator_full_3 |
| slew | 320 ps | top: 457.9 ps at `u_lane_3/scan_in_i[0]`, 2 pins over at SS; estimator: 214 pins over, worst 845.4 ps | top_full_3, estimator_full_2 |
| clock skew, port skew | port registers within 30 ps of the mean (sign-off's bar 50 ps) | lane 38.3 ps, 17.3 ps; top 108.4 ps, 41.4 ps; estimator 123.8 ps, 63.4 ps (fails); TT clock slew against 60 ps: lane 40.8 ps, top 126.0 ps on 53 pins, estimator 134.0 ps on 6 pins | lane_full_5, top_full_3, estimator_full_2 |
| levels balanced at the top | one mean arrival | partitions and port sides within -4.2 to +17.2 ps at SS, on the estimator's tree-stage views | top-final-3, `4_cts_partitions.txt` |
| latency, west to east | at most 11 cycles, equal on all subcarriers | 10 cycles, spread 0 | lane_full_5 and top_full_3 benches |
| full refresh | at most 42,000 / `MULTIPLIERS` cycles | 18,570 cycles at 2 multipliers | lane_full_5 bench |
| size | about 118,000 cells | 115,305 after synthesis (4 x 19,221 + 35,015 + 3,760) | h_rtl synthesis, ff5ed03 |
| lane utilisation | 54% | 55.2% after routing (targets check band 52 to 56%) | lane_full_5 |
| estimator utilisation | 52% | 54.4% after routing (6,577 hold buffers; targets band 50 to 54% fails) | estimator_full_2, `make targets-final-estimator` on estimator-final-2 |
| channels between partitions | at most 12 um | pass | `make targets-final-top` on top-final-3 |
| SLVT share | at most 32% of cells | lane 22.3%, top 3.7%, estimator 12.9% | targets checks on lane-final-3, top-final-3, estimator-final-2 |
| routing layers | partitions M1 to M5, top M1 to M7 | every level routed on its layers; lane and top 0 router violations, estimator 1 (M4 spacing to a memory's obstruction) | lane_full_5, top-final-3, estimator-route-3 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0%) | lane 0.78%, estimator 0.85%; top 11.8% (VSS) and 11.6% (VDD), at the lanes' centres (cause in grid-1) | lane_full_6, estimator_full_3, top_full_4 |
| power | none | lane 43.3 mW, estimator 45.0 mW, whole die 221.7 mW (TT, workload run) | lane_full_5, estimator_full_2, top_full_3 |
| flat timing | every path between levels | FAIL: lane 3 to east station hold -9.6 ps (FF); whole design hold -31.9 ps (FF); `fft_align_o` at the pin -486.5 ps; inside the estimator setup -80.4 ps | own_checks_3 |
| four-state run | no unknown control output after reset | pass | own_checks_2 |
| coverage | 90% of lines and branches | top 99.6 / 98.8%, lane 100 / 100%, estimator 99.3 / 98.1% | top_full_3, lane_full_5, estimator_full_2 |
| mutants | 85% of all, 70% of control | top 28/30, 19/20; lane 30/30, 20/20; estimator 30/30, 17/20 | top_full_3, lane_full_5, estimator_full_2 |
| scan shift | every chain | lane 3 chains (2,657 flops), estimator 8 (7,168), top 23 (19,196 with the partitions) pass | lane: own_checks_1; estimator, top: own_checks_2 |
| CI | green within about 20 minutes | 28 passed, 0 failed, 11 minutes | `bash .ci/run` with an empty HOME on a clean clone of 7c8293e |

## Status

`make signoff` was timed from an empty build folder on commit 10abee4
(make_signoff_1): 4 h 30 min on this machine, with each level's sign-off
run starting as soon as its level was built. No level signs off in it:
the lane fails on one clock pin (lane_full_6), the estimator on slack,
clocks and electrical (estimator_full_3), the top on IR, hold, clocks,
electrical and levels (top_full_4); every miss is in `signoff/pending`.
The records below the next paragraph describe the previous pass.

Read and not yet landed: the top's IR miss comes from the partitions'
full-length strap pins, at whose middles the top's analysis takes each
partition's current; an own drop experiment (grid-1) reads 1.3% with pins
cut to boxes under M8 straps every 10 um. That change, a split of clock
leaves wider than 40 um, fixed repeaters for lane 3's scan inputs and one
copy of the averager's shift register per shifter are built and tested
outside main; with them the lane passes clocks but reads 1.08% IR on VDD
against 1.0% (no VDD pin box near its north edge), so they are not on
main yet.

### Previous pass

The lane is signed off (lane_full_5). Every level is routed to GDS and
has a recorded full sign-off run in both modes: lane_full_5 (PASS),
estimator_full_2 and top_full_3 (both FAIL, every failure listed in
`signoff/pending`). The own checks ran on the final netlists of the
previous pass (own_checks_1) and again on this pass's
(own_checks_2). Open items:

* The estimator was rebuilt on the channel clock plan with a placement
  density of 0.45 (estimator-grt-7): the router began with 16,531
  violations instead of 20,701 and took 1 h 51 min instead of 4 h 2 min
  (estimator-route-3), and sign-off's setup went from -246.9 to
  -133.2 ps and hold from -357.5 to -92.2 ps (estimator_full_2). Nothing
  is repaired after its tree yet; an experiment on the same tree shows
  that repair at global route now converges (hold -81.0 to -11.3 ps in
  one round, estimator-grt-7), so the committed flow repairs there again
  from this pass on; that build has not run yet.
* The estimator's route ended with one violation, a spacing between a
  write-data wire and a memory's obstruction on M4, and the repair
  stage's reroute stopped on DRT-1231 (pins of other nets without an
  access point). The final stage takes that one violation as it is
  (`ROUTE_VIOLATIONS_ALLOWED_estimator`), and sign-off's routing check
  lists it.
* The scan chains of this pass's builds are cut from one serpentine, so
  a chain can start and end far from its ports: the estimator's
  `scan_out_o[7]` misses output setup by 132.3 ps, and the top's scan
  inputs to the estimator missed setup by 72 ps at global route. From
  commit 766ea7a each chain starts and ends at its flops nearest its
  ports (at global placement the ends lie within 76 um of their ports in
  the lane, from 154 um, and 97 um in the estimator, from 233 um). No
  level has been built past global placement with it, so every level's
  next build, the lane's included, takes it up and needs its sign-off
  again.
* The top (top-final-3) was built on the estimator's tree-stage views
  of the new build, and its GDS holds estimator-final-1's layout, so its
  levels check cannot pass yet. Its IR drop is 11.8% against 2.0%, worst
  in the lanes' middle band, with the feed points fixed; the M5-to-M8
  stacks have four rows of cuts since this pass (they broke M6.W.2 at
  full height), and where the drop arises is not traced yet. Its drc
  shows 28 M4 spacing markers inside lane 0's outline: the kit's deck on
  a window of the lane's own GDS finds them too, between the lane grid's
  M4-to-M5 vias over a register file and the wires at that memory's
  pins, 39 nm apart. The lane's own sign-off ran its deck on a sample of
  windows without that spot, so its PASS does not cover it; the lane's
  grid needs those vias kept off the pin edge.
* The top's clock slew at TT is 126 ps on 53 pins against 60 ps: the
  station tree's leaves that run from the reset registers to the east
  stations. The port gates (ICGx4 now) are within the limit.
* `u_lane_3/scan_in_i[0]` has 457.9 ps of slew at the top. The routed
  ECO written for such misses (`flow/lib/eco.tcl`) rerouted every net
  on its first run and is used by no level yet.
* The top's last timing misses are small: setup -26.8 ps on two
  endpoints and hold -6.8 ps at FF on nine `cr_status_i` inputs
  (top_full_3).
* `make signoff` has not been timed from a clean checkout in one piece:
  in this pass the estimator's stages took 17 minutes from synthesis to
  global route, 1 h 51 min of detailed route and 5 minutes to its views
  (8 threads), the top 1 h 26 min from floorplan to GDS (1 h 5 min of it
  the detailed route, 4 threads), the lane 20 minutes (earlier pass); the
  sign-off runs took 30 to 40 minutes each.
* The alignment register has no early clock branch yet; flat timing
  reports `fft_align_o` 469.3 ps late at the pin (own_checks_2).
* Flat timing finds two small hold misses between levels at FF: lane 3
  to the east station (-8.3 ps) and lane 3 to the top's accumulation
  station (-2.9 ps) (own_checks_2).
* Six mutants survive the bench (runs tb_estimator and tb_top). Three are
  equivalent at two multipliers, one changes logic that no input reaches,
  and two move only cycles that the interface does not give, so no check
  taken from the interface catches them (the test plan, Coverage and
  mutants).
* The lane ends at 55.2% utilisation against 54%, the estimator at 54.4%
  against 52% (outside the targets check's band).
* The die is 560.2 x 243.8 um, 2.3:1 rather than about 2.5:1, because the
  estimator needs a routing band below its memories.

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

![Top level after placement](runs/top_place.png)

## Documents

The documents are reStructuredText in `doc/`, and the run records in
`runs/` (one table of runs and a note for each run that decided something).

| document | content |
|---|---|
| Castlegate-EQ specification | the plan: data flow, units and memories, clocks, floorplan, buses, power, scan |
| Castlegate-EQ interface | every port, format, register and timing rule, enough to verify from |
| Castlegate-EQ integration notes | what chip integration needs |
| Castlegate-EQ bus plan | every long bus with its stations, layers and pins, and the partition port budgets |
| Castlegate-EQ floorplan | outlines derived from synthesis, macro and pin placement |
| Estimator schedule | the multiplier bank's modulo schedule |
| Reference model | the bit-exact reference model |
| Top-level testbench | the test plan and its results |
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
calls `make test`): the lock, design and testbench checks of `signoff` at
every level, the flow through global placement of the lane, `signoff
--early` at every level, the floorplan and scan targets script, and the
bad inputs that each of the project's own checks must reject. The last
line is a count of passed and failed checks.

Other targets: `make place` takes every level through placement,
`make place-LEVEL`, `make cts-LEVEL`, `make route-LEVEL` and
`make final-LEVEL` one level at a time (LEVEL is `lane`, `estimator` or
`top`), and `python3 model/make_cases.py` regenerates the testbench cases.

## Targets and results

Every figure names the run that produced it and the commit it was run on.
Runs named like `lane-11` are rows of `runs/runs.csv`; `bench workload` is
the workload run of `signoff run signoff/eq_top.toml --only
lock,design,bench`; the CI figures are from `bash .ci/run` on a clean
clone. Placed timing is the flow's own report (slow corner, ideal clocks,
scan flops, clock gates, 5% derates, 30 ps setup uncertainty); the
memories have only a typical timing view, so figures that involve a
memory pin are estimates. Nothing below is a sign-off figure.

| target | specification | result | run, commit |
|---|---|---|---|
| main clock, lane | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | WNS +8.0 ps after placement | lane-11, 0d98763 |
| main clock, estimator | as above | WNS -0.0 ps after placement | estimator-8, 0d98763 |
| main clock, top | as above | WNS +12.6 ps after placement | top-7, b9a32b6 (build/int) |
| hold at FF, 10 ps uncertainty | no negative slack | lane +0.7 ps in sign-off; estimator and top not routed | lane_full_2, f6f9056 |
| latency, west to east | at most 11 cycles, equal on all subcarriers | 10 cycles, spread 0 | bench workload, 4bac737 |
| full refresh | at most 42,000 / `MULTIPLIERS` cycles | 18,570 cycles at 2 multipliers (37,140) | bench workload, 4bac737 |
| size | about 118,000 cells | 115,605 cells after synthesis (4 x 19,298 + 34,644 + 3,769) | the multiplier count record in `runs/`, 7bd2c7e |
| lane utilisation | 54% | 53.2% after placement; 55.8% after the clock tree and global route | lane-11; lane-grt-3 |
| estimator utilisation | 52% | 50.4% after placement | estimator-8 |
| channels between partitions | at most 12 um | 7.92 um between lanes, 7.99 um below the estimator | the floorplan note, section Top; top-4 |
| SLVT share | at most 32% of cells | lane 19.8%, estimator 15.1%, top 2.6% | lane-11, estimator-8, top-7 |
| routing layers | partitions M1 to M5, top M1 to M7 | lane routed on M1 to M5 with 0 violations; estimator and top not routed | lane-final-1 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0%) | lane 0.58%; estimator and top not run | lane_full_2, f6f9056 |
| coverage | 90% of lines and branches | top 99.4 / 98.3%, lane 100 / 100%, estimator 99.0 / 97.2% | the test plan, section Results and misses; 56f6b9e |
| mutants | 26 of 30 and 14 of 20 | top 28 and 19, lane 30 and 20, estimator 29 and 18 | CI, 4bac737 |
| CI | green within about 20 minutes | 24 passed, 0 failed, 10 minutes | `bash .ci/run`, 4bac737 |

## Status

This is the trial netlist: the specification, the reference model, the
full RTL of all three levels, the testbench, the constraints and the flow
through placement. Nothing is signed off. Open items:

* The partitions' timing views carry no slew limit, so the top sets the
  kit's 320 ps itself; 18 pins on the west station's nets into lane 0
  still reach 358 ps after legalisation (top-7).
* The lane will end above its 54% utilisation once the clock tree and hold
  repair are in (55.8% after global route, lane-grt-3). Widening the lane
  moves every lane origin at the top and is not done yet.
* The lane is routed, streamed to GDS and has its views (lane-final-1).
  Its second full `signoff run` (lane_full_2, on f6f9056, figures in
  `runs/signoff.csv`) is open on one item: every timing, layout, deck and
  function check passes (setup +24.6 ps, hold +0.7 ps, clock slew 27.9 ps,
  0 DRC and router violations, LVS clean, IR drop 0.58% against 1.0%,
  gatesim 16 of 16), and the rtl check lists registers that synthesis
  merged or renamed (a constant carry bit, duplicate sign bits, bit 0 of
  negated C entries) and reports the result valid as different; whether
  the check or the design is at fault is not settled (`signoff/pending`).
  The lane's utilisation after routing is 55.8%.
* The estimator's clock tree met timing but hold repair after global
  route did not converge (-199 ps, estimator-grt-1): its register
  latencies spread over 292 ps, and it needs its own clock plan.
* The top's clock tree, routing, IR, flat timing across the levels and the
  full `signoff run` of the estimator and the top are the next pass.
* The die is 560.2 x 243.8 um, 2.3:1 rather than about 2.5:1, because the
  estimator needs a routing band below its memories (the floorplan note, section Outlines).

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

![Routed top level with the four lanes drawn from their GDS; the estimator (north-east) is not routed yet: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/top_final.png)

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
`signoff run` on the lane, the estimator and the top, in that order, and
then the project's own checks (targets on the final databases, scan shift
through every chain, the four-state run, flat timing). It runs outside
CI. Single stages are `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`,
`cts-LEVEL`, `route-LEVEL`, `final-LEVEL` and `views-LEVEL` (LEVEL is
`lane`, `estimator` or `top`); `make picture-LEVEL` draws the final GDS.
Each stage runs again only when the content of its inputs changes.
`python3 model/make_cases.py` regenerates the testbench cases and
`make bumps` the bump map.

## RTL freeze

The RTL is frozen at commit ff5ed03. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
CI runs signoff's coverage and mutant checks on every landing.

## Targets and results

Every figure names its run: rows of `runs/runs.csv` with a note in `runs/`,
or signoff runs (`lane_full_4` is `signoff run signoff/eq_lane.toml
--record -j 4` on commit c031419's flow, figures in `runs/signoff.csv`).
Figures of the estimator and the top are the flow's own reports, not
sign-off figures. The memories have only a typical timing view, so every
figure on a memory pin is an estimate.

| target | specification | result | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | lane_full_4 |
| main clock, lane | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +11.4 ps | lane_full_4 |
| hold, lane | FF, 10 ps uncertainty | +1.2 ps | lane_full_4 |
| main clock, top | as above | setup -44.4 ps (fft_bins_i into the west station), hold -8.5 ps | flow report of top-final-1 |
| main clock, estimator | as above | setup -403.9 ps, hold -474.3 ps at global route, not repaired there | estimator-grt-5 |
| clock skew, port skew, lane | port registers within 30 ps of the mean | 38.3 ps, 17.3 ps | lane_full_4 |
| levels balanced at the top | one mean arrival | partitions and port sides within -30 to +17 ps at SS | top-final-1, `4_cts_partitions.txt` |
| latency, west to east | at most 11 cycles, equal on all subcarriers | 10 cycles, spread 0 | lane_full_4 bench; h_rtl_top |
| full refresh | at most 42,000 / `MULTIPLIERS` cycles | 18,570 cycles at 2 multipliers | h_rtl_top |
| size | about 118,000 cells | 115,305 after synthesis (4 x 19,221 + 35,015 + 3,760) | h_rtl synthesis, ff5ed03 |
| lane utilisation | 54% | 55.2% after routing (targets check band 52 to 56%) | lane_full_4 |
| estimator utilisation | 52% | 55.0% after the tree (11,286 hold buffers) | estimator-cts-4 |
| channels between partitions | at most 12 um | pass (7.92 and 7.99 um) | `make targets-final-top` on top-final-1 |
| SLVT share | at most 32% of cells | lane 22.3%, top 2.9%, estimator 11.7% after the tree | targets check; estimator-cts-4 |
| routing layers | partitions M1 to M5, top M1 to M7 | lane and top routed, 0 router violations; estimator in detailed routing | lane_full_4, top-final-1 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0%) | lane 0.74%; estimator and top not run | lane_full_4 |
| power | none | lane 43.3 mW | lane_full_4 |
| coverage | 90% of lines and branches | top 99.6 / 98.8%, lane 100 / 100%, estimator 99.3 / 98.1% | h_rtl runs, the test plan |
| mutants | 85% of all, 70% of control | top 28/30, 19/20; lane 30/30, 20/20; estimator 28/30, 17/20 | h_rtl runs |
| scan shift | every chain | lane 3 chains, 2,657 flops pass; estimator and top not run on final netlists | `make scan-shift-lane` |
| CI | green within about 20 minutes | 25 passed, 0 failed, 13 minutes | `bash .ci/run` on e950530 |

## Status

The lane is signed off. The top is routed to GDS on the lane's final views
and on the estimator's views from its clock tree stage. The estimator is
not finished in this pass. Open items:

* The estimator's clock tree spreads its registers so far that hold repair
  after the tree needed 11,286 buffers and hold repair on routed
  parasitics did not converge (1,639 endpoints, worst -498 ps on the
  averager's scan inputs, estimator-grt-4). Its global route now goes
  without repair (estimator-grt-5, hold -474.3 ps). The detailed route of
  that result ran all 64 iterations in 4 h 21 min and left 4 violations at
  memory pins, and the stage stopped without keeping the database
  (estimator-route-1). There is no estimator GDS, view or sign-off run yet.
  The clock gates' enables lose about 250 ps of setup to the early gate
  clocks.
* The top's clock plan now estimates clock wires at the extracted 20 ohm
  and 0.09 fF per um, since top-final-1's branches came out up to 96 ps
  early after routing. This has not run yet.
* The top's full `signoff run`, IR with the bump map, flat timing, the scan
  shift through the top's chains and the four-state run need the
  estimator's final netlist, SPEF and GDS, and have not run.
* The top misses setup on `fft_bins_i` into the west station in
  functional mode (-44.4 ps, top-final-1): the west registers are clocked
  34 ps before the stations' mean after routing, and their inputs carry
  hold buffers. `scan_out_o` from lane 3 misses by 1.4 ps.
* The alignment register has no early clock branch yet; the flat timing
  run will report its latency against 320 ps at the pin.
* Eight surviving mutants need better tests (the test plan, Coverage and
  mutants).
* The lane ends at 55.2% utilisation against 54%.
* The die is 560.2 x 243.8 um, 2.3:1 rather than about 2.5:1, because the
  estimator needs a routing band below its memories.
* The lane's signed-off database was built before the final stage's swap
  loop took its endpoints ahead of the swaps (the top crashed on the old
  loop); with one hold path the two loops do the same.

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
CI and has not yet been timed from a clean checkout in one piece (see
Status). Single stages are `make synth-LEVEL`, `floorplan-LEVEL`,
`place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL` and
`views-LEVEL` (LEVEL is `lane`, `estimator` or `top`); `make
picture-LEVEL` draws the final GDS. Each stage runs again only when the
content of its inputs changes. The detailed route keeps the router's
result (`5_2_route.odb`) and a stage of its own (`flow/lib/route_eco.tcl`)
reroutes the nets of any violations it left, and fails while one stays.
Each level runs at a pinned thread count (`THREADS_lane` and
`THREADS_top` 4, `THREADS_estimator` 8), which is part of every stage's
stamp. `make abstract-estimator ABSTRACT_SOURCE=4_cts` writes early views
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
or signoff runs (`lane_full_5` is `signoff run signoff/eq_lane.toml
--record -j 3` on commit 9910ee6's flow, figures in `runs/signoff.csv`;
`top_full_1` is `signoff run signoff/eq_top.toml -j 8` on top-final-2).
Figures of the estimator are the flow's own reports, not sign-off
figures. The memories have only a typical timing view, so every figure on
a memory pin is an estimate.

| target | specification | result | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | lane_full_5 (equal to lane_full_4) |
| top sign-off | SIGNOFF PASS | FAIL: top_full_1 (19 pass; no estimator GDS yet); top_full_2 with the routed estimator: lvs, ir (feed points off the M9 straps), macros, slack, electrical, clocks fail, 20 pass, drc unfinished when the pass ended | top_full_1, top_full_2 |
| estimator sign-off | SIGNOFF PASS | FAIL: structure (fixed since), slack, clocks, electrical, record; drc, lvs, IR and 20 more pass | estimator_full_1 |
| main clock, lane | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +11.4 ps | lane_full_5 |
| hold, lane | FF, 10 ps uncertainty | +1.2 ps | lane_full_5 |
| main clock, top | as above | setup -16.6 ps (2 endpoints, `u_accum_station_0.skid_valid_q` to `accum_middle`) | top_full_1 |
| hold, top | as above | -10.2 ps at FF (5 endpoints, `cr_status_i` to `east_status`); -157.8 ps at SS into the routed estimator | top_full_1, top_full_2 |
| main clock, estimator | as above | setup -246.9 ps, hold -357.5 ps in the flow's final report (extracted); flat: the same inside the estimator | estimator-final-1, own_checks_1 |
| slew, top | 320 ps | 424.7 ps at `u_lane_3/scan_in_i[1]`, 9 pins over at SS | top_full_1 |
| clock skew, port skew | port registers within 30 ps of the mean | lane 38.3 ps, 17.3 ps; top 100.8 ps, 36.0 ps (clocks check passes at SS and FF; TT clock slew 120.1 ps against 60 ps fails) | lane_full_5, top_full_1 |
| levels balanced at the top | one mean arrival | partitions and port sides within -32.4 to +26.0 ps at SS, on the estimator's tree-stage views | top-final-2, `4_cts_partitions.txt` |
| latency, west to east | at most 11 cycles, equal on all subcarriers | 10 cycles, spread 0 | lane_full_5 and top_full_1 benches |
| full refresh | at most 42,000 / `MULTIPLIERS` cycles | 18,570 cycles at 2 multipliers | lane_full_5 bench |
| size | about 118,000 cells | 115,305 after synthesis (4 x 19,221 + 35,015 + 3,760) | h_rtl synthesis, ff5ed03 |
| lane utilisation | 54% | 55.2% after routing (targets check band 52 to 56%) | lane_full_5 |
| estimator utilisation | 52% | 54.5% after routing (9,331 hold buffers; targets band 50 to 54% fails) | estimator-final-1, `make targets-final-estimator` |
| channels between partitions | at most 12 um | pass | `make targets-final-top` on top-final-2 |
| SLVT share | at most 32% of cells | lane 22.3%, top 3.6%, estimator 12.5% | targets checks on the final databases |
| routing layers | partitions M1 to M5, top M1 to M7 | every level routed, 0 router violations | lane_full_5, top-final-2, estimator-route-2 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0%) | lane 0.74%, estimator 0.87%; top: error, the bump map's feed points lie on no M9 strap | lane_full_5, estimator_full_1, top_full_2 |
| power | none | lane 43.3 mW, estimator 44.8 mW | lane_full_5, estimator_full_1 |
| flat timing | every path between levels | FAIL: accumulation bus into the estimator hold -197.7 ps (SS) and -250.6 ps (FF); reset to the estimator hold -1.6 ps (FF); `fft_align_o` at the pin -441.4 ps; the rest of the inter-level paths meet | own_checks_1 |
| four-state run | no unknown control output after reset | pass | own_checks_1 |
| coverage | 90% of lines and branches | top 99.6 / 98.8%, lane 100 / 100%, estimator 99.3 / 98.1% | h_rtl runs, the test plan |
| mutants | 85% of all, 70% of control | top 28/30, 19/20; lane 30/30, 20/20; estimator 30/30, 17/20 | h_rtl runs, mut3 runs |
| scan shift | every chain | lane 3 chains (2,657 flops), estimator 8 (7,168), top 23 (19,196 with the partitions) pass | own_checks_1 |
| CI | green within about 20 minutes | 28 passed, 0 failed, 13 minutes | `bash .ci/run checks` with an empty HOME on a clean clone of af4bfe7 |

## Status

The lane is signed off, again from an empty build folder (lane_full_5).
Every level is routed to GDS: the estimator (estimator-final-1) and the
top (top-final-2), the top on the estimator's views from its tree stage.
Each level has had a full sign-off run (lane_full_5, estimator_full_1,
top_full_1 and top_full_2), and the own checks ran on the final netlists
(own_checks_1). Open items:

* The estimator's global route takes every net between two memory
  channels around the memories: they block M1 to M4 over 84 um of the
  core's height, and M4 is the only horizontal layer above M2 in a
  partition. A gate copy's 57 um net ran on 227 um of route, and the
  worst hold path's capture clock arrived at 1,099 ps (estimator-grt-6:
  setup -344.6 ps, hold -550.2 ps at global route). Grouping each clock
  gate's registers by channel before halving them, with sink clusters of
  at most 12 um, gave -185.4 ps and -77.3 ps at the same stage in an
  experiment (recorded in estimator-grt-6). That grouping is the
  estimator's clock plan in the committed flow from this pass on (its tree
  stage alone was run on it and gave the experiment's figures again); the
  estimator's routed figures here come from the plan before it. Keeping registers out of the
  channels, except those at a memory's pins, is the next floorplan step.
* The estimator's detailed route (estimator-route-2, 8 threads) took
  4 h 22 min and ended clean at its 21st iteration, most of it on the last
  few violations at the memories' pins. The route now stops after 20
  iterations on the estimator and leaves the rest to the repair stage.
* The top was balanced on the estimator's tree-stage views. Flat timing
  on the routed levels shows the accumulation bus into the estimator
  missing hold by 197.7 ps at SS and 250.6 ps at FF, and the alignment
  output 441.4 ps late at the pin (own_checks_1). The top is to be built
  again on the estimator's final views once the estimator closes.
* The top's second sign-off run (top_full_2) fails lvs because its GDS
  holds the partitions as empty cells that do not match their GDS, and
  its IR check cannot start because the committed bump map's feed points
  lie on no M9 strap; neither is traced further yet. Its drc had not
  finished when this pass ended.
* The top misses setup by 16.6 ps on two endpoints, hold by 10.2 ps at FF
  on `cr_status_i` inputs, the 320 ps slew limit on 9 pins (worst the
  lane 3 scan input, 424.7 ps), and the 60 ps clock slew limit at TT on
  213 clock pins (top_full_1). A scripted ECO on the routed top is the
  next step. The clock slew limit is judged at TT (the lane has
  40.8 ps); some of the top's leaf clock nets run behind repair buffers
  (`wire1158` drives 8 clock pins and 25 fF) and reach 120.1 ps, so the
  top's tree needs a slew target of its own.
* `make signoff` has not been timed from a clean checkout in one piece:
  in this pass the lane took 20 minutes to its views, the top 1 h 23 min
  to GDS, and the estimator 4 h 30 min to GDS, its route alone 4 h 22 min.
* The alignment register has no early clock branch yet; flat timing
  reports `fft_align_o` 441.4 ps late against 320 ps at the pin.
* Seven surviving mutants need better tests (the test plan, Coverage and
  mutants).
* The lane ends at 55.2% utilisation against 54%, the estimator at 54.5%
  against 52% (outside the targets check's band).
* The die is 560.2 x 243.8 um, 2.3:1 rather than about 2.5:1, because the
  estimator needs a routing band below its memories.

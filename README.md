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

![Routed top level (top-final-5) with the lanes and the estimator drawn from their GDS, which the top's GDS holds: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/top_final.png)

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
CI runs signoff's coverage and mutant checks on every landing.

## Targets and results

Every figure names its run: rows of `runs/runs.csv` with a note in `runs/`,
or sign-off runs, each with a note in `runs/`. The runs of this pass were
made by `make -k -j3 signoff SIGNOFF_ARGS=--record` on the supply-pin
flow (lane_full_8 is its lane run repeated once the lane's stale pending
row was removed; estimator_full_4 and top_full_5 are its estimator and
top runs); their figures are in `runs/signoff.csv`. The memories have only
a typical timing view, so every figure on a memory pin is an estimate.
What is open stands in `signoff/pending`, one row each with its figure and
run.

| target | specification | result | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS | lane_full_8 |
| estimator sign-off | SIGNOFF PASS | OPEN (fails, every miss on the pending list): slack, clocks (port skew), electrical; routing, drc, lvs, ir and 20 more pass | estimator_full_4 |
| top sign-off | SIGNOFF PASS | FAIL only on the stale pending rows of ir and electrical, which now pass and are removed; open: slack (setup), clocks (port skew), levels (the estimator's run is open); drc, lvs and 19 more pass | top_full_5 |
| main clock, lane | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +12.0 ps | lane_full_8 |
| hold, lane | FF, 10 ps uncertainty | +3.8 ps | lane_full_8 |
| main clock, estimator | as above | setup -63.7 ps at SS (408 endpoints, slot counter to store entries) | estimator_full_4 |
| hold, estimator | as above | -9.6 ps at FF (5 endpoints, scan inputs) | estimator_full_4 |
| main clock, top | as above | setup -15.8 ps at SS (27 endpoints, `fft_bins_i` into the west station) | top_full_5 |
| hold, top | as above | +3.8 ps | top_full_5 |
| slew | 320 ps | lane 299.6 ps, no pin over; estimator 14 pins over at SS, worst 401.4 ps; top no pin over, worst 305.3 ps | lane_full_8, estimator_full_4, top_full_5 |
| port skew | port registers within 30 ps of the mean (sign-off's bar 50 ps) | lane 19.6 ps; estimator 57.0 ps at SS (26 registers over 50 ps); top 59.6 ps at SS (160 of 316 registers over 50 ps, `cr_data_o`) | lane_full_8, estimator_full_4, top_full_5 |
| clock slew | 60 ps at TT | lane 23.1 ps, estimator 34.1 ps, top 33.9 ps | lane_full_8, estimator_full_4, top_full_5 |
| latency, west to east | at most 11 cycles, equal on all subcarriers | 10 cycles, spread 0 | lane_full_8 bench |
| full refresh | at most 42,000 / `MULTIPLIERS` cycles | 18,570 cycles at 2 multipliers | lane_full_8 bench |
| size | about 118,000 cells | 115,305 after synthesis (4 x 19,221 + 35,015 + 3,760) | h_rtl synthesis, ff5ed03 |
| lane utilisation | 54% | 55.3% after routing (targets check band 52 to 56%) | lane-final-6, own_checks_4 |
| estimator utilisation | 52% | 55.9% after routing (band 50 to 54%, fails); a core 11.7 um wider reached 51.5% at the tree stage, not routed | own_checks_4, estimator-wide-1 |
| channels between partitions | at most 12 um | pass | own_checks_4 |
| SLVT share | at most 32% of cells | lane 22.2%, estimator 11.5%, top 3.7% | lane-final-6, estimator-final-4, top-final-5 |
| routing layers | partitions M1 to M5, top M1 to M7 | every level routed on its layers with 0 router violations | lane_full_8, estimator_full_4, top_full_5 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0%) | lane 0.81% VDD, 0.88% VSS; estimator 0.54%, 0.50%; top 1.65% VDD, 1.78% VSS | lane_full_8, estimator_full_4, top_full_5 |
| power | none | lane 43.3 mW, estimator 45.1 mW, whole die 222.6 mW (TT, workload run) | lane_full_8, estimator_full_4, top_full_5 |
| flat timing | every path between levels | FAIL: inside the estimator setup -63.6 ps (SS) and hold -1.3 ps (FF); lane 3 to the east station hold -3.9 ps (FF); `fft_align_o` at the pin -500.5 ps; every other bus segment passes | own_checks_4 |
| four-state run | no unknown control output after reset | pass | own_checks_4 |
| coverage | 90% of lines and branches | top 99.6 / 98.8%, lane 100 / 100%, estimator 99.3 / 98.1% | top_full_5, lane_full_8, estimator_full_4 |
| mutants | 85% of all, 70% of control | top 28/30, 18/20; lane 30/30, 20/20; estimator 30/30, 17/20 | top_full_5, lane_full_8, estimator_full_4 |
| scan shift | every chain | lane 3 chains, estimator 8 (7,243 flops), top 23 pass | own_checks_4 |
| CI | green within about 20 minutes | 28 passed, 0 failed, 16 minutes | `bash .ci/run` with an empty HOME on a clean clone of 9817896 |

## Status

This pass rebuilt every level from synthesis with `make -k -j3 signoff
SIGNOFF_ARGS=--record` on the supply-pin flow. The lane signs off
(lane_full_8). The estimator's run is open on slack, clocks and
electrical (estimator_full_4), and the top's fails only on the stale pending rows of IR and electrical, both of which now pass, and is open on slack, clocks and levels (top_full_5).
Every miss stands in `signoff/pending`.

What changed in this pass, and what it gained:

* Supply pins. A partition's supply pins are boxes of its M5 straps under
  the top's M8 straps of the same net, which now come every 10 um (grid-1
  traced the top's 11.8% drop to full-length strap pins). The top's drop
  fell to 1.65% on VDD and 1.78% on VSS against its 2.0% share, the lane's
  to 0.81% and 0.88%, the estimator's to 0.54% and 0.50% (lane_full_8,
  estimator_full_4, top_full_5).
* Clock leaves. Register clock nets wider than 40 um are split by
  location in every level. Clock slew at TT is now 23.1 ps in the lane,
  34.1 ps in the estimator and within 60 ps in the top (67.9, 133.7 and
  94.4 ps before).
* Lane 3's scan inputs run through fixed repeaters in the channel under
  the estimator; the top's slew check passes (467.6 ps before).
* The estimator's averager has one shift register per shifter, which
  removed its worst path (-80.4 ps); its route ends with no violation.
* Implement mode lets the top's core-clock inputs arrive 20 ps early for
  hold, because the flow's all-corner reference register stood 19.3 ps
  later at FF than sign-off's. The top's hold now passes (-13.8 ps in
  top_full_4), and flat timing's worst hold went from -31.9 to -3.9 ps
  (own_checks_4). The buffers it added on the FFT inputs cost their setup:
  -15.8 ps on 27 endpoints.

Open items, with what was read about them and not yet changed:

* Estimator setup, -63.7 ps on 408 endpoints. The slot counter sits on
  the ungated register tree, whose upper nets grew from about 35 to 77 ps
  a stage once routed around the memories, while the slot gates' branches
  grew 24 ps: the counter and the store entries it feeds were 33 ps apart
  at the tree stage and 127 ps apart at global route (estimator-grt-9).
  The reset input into the inverse store's valid bits spends 667 of its
  700 ps in the reset's buffer tree. Both call for a change to the tree or
  a registered reset copy in the RTL.
* Estimator utilisation 55.9% against 52%. A core 11.7 um wider reached
  51.5% at the tree stage (estimator-wide-1, branch `estimator-wide`) but
  was stopped at global route; the top's north pins already follow the
  estimator's west edge.
* Port skew: the estimator's `snapshot` registers (57.0 ps at SS) and the
  top's east-side `cr_data_o` registers (59.6 ps) are late against 50 ps.
* The top's FFT inputs, -15.8 ps of setup (above). A margin on the inputs
  of the hold repair alone, without buffers on paths that have no setup
  room, is the next step.
* Slew over 320 ps on 14 pins in the estimator (401.4 ps worst).
* The alignment register has no early clock branch yet; flat timing
  reports `fft_align_o` 500.5 ps late at the pin (own_checks_4).
* Six surviving mutants stay listed with their reasons (the test plan,
  Coverage and mutants): three are equivalent at two multipliers, one is
  reached by no input, and two move only cycles that the interface leaves
  free. The top's draw in top_full_5 also left control mutant 93 (the
  smoother's `!in_flight_q[0]` stuck at 1), proved equivalent in
  top_full_3; its reason is not written down yet.
* `make signoff` from an empty build folder took 4 h 30 min on commit
  10abee4 (make_signoff_1). This pass's build ran from the stages that
  its changes touched, so it was not timed again.

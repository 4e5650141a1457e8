lane_full_2: the lane's second full sign-off run, recorded
==========================================================

``signoff run signoff/eq_lane.toml --record --out build/signoff/lane_full_2
-j 8`` judged the same database and GDS as lane_full_1 (lane-final-1),
after the assertions of the RTL were made to wait for the first reset
(commit b9a32b6). It wrote the lane's figures to ``runs/signoff.csv``.

::

    PASS  gatesim      16 of 16 items passed, 594 s
    OPEN  rtl          3 of 6 items passed, 588 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row eq_lane:record: remove the row
    SIGNOFF FAIL eq_lane (not signed off): 26 passed; failed: record; open: rtl

Gate-level simulation now passes on the synthesised and the final
netlist, where lane_full_1 failed all 16 items. The only failure left is
the pending row for ``record``, which this run made stale, so the row is
removed. With it gone the lane's verdict is OPEN on ``rtl`` alone.

.. list-table::
   :header-rows: 1

   * - figure
     - lane_full_1
     - lane_full_2
   * - gatesim
     - 0 of 16
     - 16 of 16
   * - setup slack, func, SS
     - 24.6 ps
     - 24.6 ps
   * - hold slack, FF (scan input to SI)
     - 0.7 ps
     - 0.7 ps
   * - clock latency, skew, slew
     - 259.5, 37.9 ps, 27.9 ps
     - 259.5, 37.9 ps, 27.9 ps
   * - IR drop (limit 1.0%)
     - 0.58%
     - 0.58% (4.1 mV)
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - power on the workload
     - 43.4 mW
     - 43.4 mW (31.8 mW of it in the memories)
   * - coverage, mutants
     - not run
     - 100% lines and branches; mutants pass

The rtl check still lists registers that synthesis merged or renamed and
reports ``result_east_o[160]`` as different. Whether the check's pairing or
the design is at fault is not settled; the row stays in the pending list.
Hold at FF is 0.7 ps on a scan input, thinner than the flow's own two-corner
figure of 7.2 ps, and is the first thing to widen in the next pass.

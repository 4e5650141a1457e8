lane_full_1: first sign-off run of the lane
===========================================

``signoff run signoff/eq_lane.toml --out build/signoff/lane_full_1 -j 4``
judged the database, GDS and netlist of lane-final-1 in 16 minutes. The
verdict is FAIL:

::

    FAIL  gatesim      0 of 16 items passed, 876 s
    FAIL  rtl          3 of 6 items passed, 891 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL eq_lane (not signed off): 25 passed; failed: gatesim, rtl, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check of timing, layout and the decks passed. The figures that
the back end answers for:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - 24.6 ps, ``own_data[128]`` to ``accum_east_o[31]``
   * - hold slack (func and shift, FF)
     - 0.7 ps, ``scan_in_i[0]`` to ``result_east_o[41]`` (SI)
   * - port registers from the mean clock arrival
     - 20.4 ps at most (SS), limit 50 ps, 927 registers
   * - clock slew at the clock pins (TT)
     - 27.9 ps, limit 60 ps
   * - clock latency, skew (SS)
     - 259.5 ps, 37.9 ps
   * - router violations, DRC markers judged
     - 0, 0 (9,903 markers in rules that stock blocks break)
   * - IR drop
     - 0.58% (4.1 mV), limit 1.0%
   * - power
     - 43.4 mW
   * - utilisation
     - 55.8%

The hold slack is thin. The flow's own report of lane-final-1 read 7.2 ps
with both corners in one session, and the sign-off run, with one corner
a session, reads 0.7 ps on a scan input. The hold margin of 10 ps in the
flow does not carry through to sign-off on the scan ports.

The three failures are not in the layout:

* gatesim fails every test, on the synthesised netlist and on the final
  one alike, at 1 ns into each run, on an assertion of the estimator's
  RTL in the top-level testbench:
  ``eq_est_inverse.sv:159: Assertion failed in eq_tb.dut.u_estimator.u_inverse: inverse store read and write requested together``.
  The same testbench passes with all RTL (``bench``, 11 of 11).
* rtl finds the synthesised netlist unlike the RTL: ``result_east_o[160]``
  differs, 143 registers' next states differ or have no partner, and 12
  inputs of the pilot buffer's C memory differ. The synthesised netlist
  and the final one are equivalent (``equiv`` passed), so the cause lies
  between the RTL and synthesis. The netlist that sign-off read was
  synthesised again by the front end after lane-10, from the same RTL.
* record has no row for eq_lane in ``runs/signoff.csv``. A run with
  ``--record`` writes it, and the file is then committed.

Not checked here: the lane in flat timing at the top, and the views
against the layout (sign-off does not judge them). The memories have
typical-only views, so every figure on a path through them is an
estimate.

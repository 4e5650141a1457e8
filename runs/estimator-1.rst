estimator-1: synthesis passes, size and long paths
==================================================

The first synthesis of the estimator did not finish. Yosys stayed in the
``check`` pass that ``synth`` runs right after ``proc``, on
``eq_est_core``, for more than 15 minutes before we stopped it:

::

    [00023.293249] Checking module eq_est_writer$eq_estimator.u_writer...
    [00023.295453] Checking module eq_est_core$eq_estimator.u_core...

The synthesis script now spells out the coarse and fine passes of
``synth`` without the two early checks, and keeps the final ``check`` on
the mapped netlist. The estimator then synthesised in 2.6 minutes.

The estimator has 49,020 cells and 7,659 flops after synthesis, against
the plan's 21,000 cells and the specification's limit of 42,000. Its
outline was derived from this run (the floorplan note, section Outlines), so it is 1.5
times the planned area.

Placed timing misses by far more than 5% of the period. The worst groups
of failing endpoints from the run's path report:

::

    endpoints worst_ps path
            1   -297.1 rst_ni -> accum_ready_o
           23   -218.6 scan_en_i -> sample_r[*]$_DFF_P_
          235   -216.0 u_core.slot_q[*]$_SDFF_PN0_ -> u_core.g_store[*].g_entry.entry_q[*]$_DFF_P_
           15   -213.1 u_writer.beat_q[*]$_SDFFE_PN0P_ -> core_lambda[*]$_SDFFE_PN0P_
           56   -209.6 u_core.slot_q[*]$_SDFF_PN0_ -> u_core.u_smooth.r_sum_q[*][*]$_SDFF_PP0_
           51   -204.7 core_busy$_SDFF_PN0_ -> u_core.select_a_q[*][*]$_DFF_P_
          277   -178.0 sample_addr[*]$_DFF_P_ -> u_average.step_q[*]$_DFF_P_
           10   -145.4 u_regs.request_addr_q[*]$_DFF_P_ -> cfg_rdata_o[*]$_SDFF_PN0_

``accum_ready_o`` is ``rst_ni`` through one AND gate, not a register, so it
cannot meet the 700 ps output budget. The paths from ``slot_q``,
``core_busy``, ``beat_q`` and ``sample_addr`` are long in the RTL and went
to its owner. The ``scan_en_i`` paths exist only in the flow's implement
mode, where the scan enable is left free at the functional period.

.. list-table::
   :header-rows: 1

   * - figure
     - estimator-1
   * - WNS
     - -297.1 ps
   * - TNS
     - -169,539.6 ps
   * - cells after placement
     - 48,311
   * - utilisation
     - 52.1%

The congestion global route of this run was stopped after 25 minutes, so
the run has no overflow figure. Repair of the design rules took about 15
minutes, most of it on ``scan_en_i``, which has 7,729 loads.

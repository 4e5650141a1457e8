top-1: the top on placed partition abstracts
============================================

The top was placed on abstracts written from lane-6 and estimator-1: a LEF
that blocks M1 to M5 over each partition, and one Liberty view for each
corner, written in a session of its own. The partitions have no clock tree
yet, so their views carry ideal clock latency.

The floorplan, power grid and placement passed every check of the flow.
The global route overflowed nowhere. Timing misses by far, on two kinds of
path only:

::

    endpoints worst_ps path
            1   -623.0 scan_en_i -> u_estimator/scan_en_i
            1   -614.6 scan_en_i -> u_lane_3/scan_en_i
            1   -465.8 core_rst_n$_DFF_P_ -> u_lane_0/rst_ni
            1   -368.4 core_rst_n$_DFF_P_ -> u_estimator/rst_ni
            1   -307.9 core_rst_n$_DFF_P_ -> u_lane_1/rst_ni
          144   -389.5 scan_en_i -> u_accum_station_0.skid_q[*]$_DFFE_PP_

One register, ``core_rst_n``, drives the reset of all five partitions.
Their SDC gives 300 ps of the cycle to the reset outside them, so the top
would have to cross up to 540 um in about 270 ps. The plan gives every partition the same number of reset
register stages, which needs one more register near each partition in the
top's RTL. The ``scan_en_i`` paths come from the flow's implement mode, in
which the scan enable is timed at the functional period. Every other path
of the top meets timing.

Not checked: the partitions' own paths at the top (they are inside the
abstracts), flat timing, and hold after a clock tree.

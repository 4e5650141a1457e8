estimator_full_4: the estimator with one shift copy per shifter
===============================================================

Built from synthesis on 8 threads by ``make -k -j3 signoff`` on the
supply-pin branch (estimator-grt-9, estimator-final-4): supply pins cut to
boxes under the top's M8 straps, register clock nets wider than 40 um
split, and one copy of the averager's shift register per shifter
(``difference_shift_q``, 78 copies). ``signoff run
signoff/eq_estimator.toml --out build/signoff/eq_estimator -j 4
--record`` ended:

::

    SIGNOFF OPEN eq_estimator (not signed off): 24 passed; open: slack, clocks, electrical
    setup/func/SS  -0.063656 ns, u_core.slot_q[1]$_SDFF_PN0_/QN to u_core.g_store[13].g_entry.entry[2]$_DFF_P_/D; 408 of 15511 endpoints miss
    hold/func/FF   -0.009594 ns, scan_in_i[1] to cfg_rdata_o[12]$_SDFF_PN0_/SI; 5 of 15511 endpoints miss
    port_skew/func/SS/core_clk  0.056978 ns (at most 0.05), snapshot[26]$_SDFF_PN0_/CLK at 0.4546, mean 0.3976; 26 of 1229 port registers over
    slew/func/SS   14 pins over; worst _30410_/B2 0.4014 ns (at most 0.32)

The shift copies removed the averager's path (-80.4 ps in
estimator_full_3). The detailed route ended with no violation, so the
final stage no longer takes one unrepaired. Clock slew passes (34.1 ps
at TT, 133.7 ps before).

==========================  =================  =================
figure                      estimator_full_3   estimator_full_4
==========================  =================  =================
setup at SS                 -80.4 ps (235)     -63.7 ps (408)
hold at FF                  -16.7 ps (16)      -9.6 ps (5)
port skew at SS             68.7 ps            57.0 ps (26 over)
clock slew at TT            133.7 ps           34.1 ps
slew over 320 ps at SS      13 pins, 463.9 ps  14 pins, 401.4 ps
IR drop VDD / VSS           0.85%              0.54% / 0.50%
router violations           1                  0
utilisation                 55.3%              55.9%
power (TT, workload)        45.0 mW            45.1 mW
==========================  =================  =================

Cause of the setup miss, read from the flow's reports: the worst paths
start at the slot counter, which sits on the ungated register tree, and
end at store entries behind the slot gates. At the tree stage, on
placement parasitics, ``slot_q[1]`` was clocked 412.7 ps and
``g_store[13].entry[2]`` 379.4 ps after the clock edge (33 ps apart); at
global route 530.5 and 403.2 ps (127 ps apart). The register tree's upper
nets (62 to 68 fF, fanout 10 and 17) grew from about 35 to 77 ps a stage
once routed around the memories, while the gated branches grew 24 ps.
The second group, ``rst_ni`` into the inverse store's valid bits
(-58.8 ps in the flow), spends 667 ps of its 700 ps in the reset's
buffer tree. Both need a change to the tree or the RTL, not yet made.

Coverage 99.3% of lines and 98.1% of branches; mutants 30 of 30 and 17
of 20 (survivors 96, 101 and 102, whose reasons stand in the test plan).

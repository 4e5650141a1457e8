top_gatesim_1: the top's gate-level runs with the estimator's checks fixed
==========================================================================

In top_full_6 every final gate-level run of the top stopped at 2 ns on the
inverse store's protocol check, from the first random state (seed 1):

::

    [2000] %Error: eq_est_inverse.sv:174: Assertion failed in eq_tb.dut.u_u_estimator.u_inverse:
           inverse store read and write requested together

Each estimator unit registers its own reset, so from a random first state
one unit's reset can be low for the first cycle while the unit that drives
it, here the core with its read and write requests, is not reset. The
check armed on that cycle. Real resets last at least three cycles, and
after the first edge every unit's reset follows the same source. The
estimator's checks now arm only on a reset held two cycles (commit
325a1a5, assertion code only).

``signoff run signoff/eq_top.toml --only gatesim -j 3`` on the same
netlists of top-final-9, lane-final-9 and estimator-final-5, with the
fixed checks, 13 minutes:

::

    PASS  gatesim      16 of 16 items passed, 782 s

This run is not a sign-off. The top's full sign-off run was not repeated
with the fix.

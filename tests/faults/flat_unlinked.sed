# Deliberate test bug: the top names a module for the estimator that no netlist defines.
s/^\( *\)eq_estimator u_estimator /\1eq_estimator_missing u_estimator /

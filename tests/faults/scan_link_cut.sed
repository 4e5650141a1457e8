# Deliberate test bug: the first scan flop of the netlist takes its scan input from a tie-low.
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/

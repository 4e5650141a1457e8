# Deliberate test bug: the output buffer of cr_valid_o is cut from its port, which is left undriven.
s/\.Y(cr_valid_o)/.Y()/

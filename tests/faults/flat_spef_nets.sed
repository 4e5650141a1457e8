# Deliberate test bug: the lane's SPEF keeps its header and first net but loses every other net.
0,/^\*END/b
/^\*D_NET/,/^\*END/d

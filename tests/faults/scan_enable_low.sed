# Deliberate test bug: the first scan flop of the netlist has its scan enable tied low, so it loads
# its functional input during shift. The hold space marks that the one change has been made.
/^ *SDF/,/;/{
  /\.SE(/{
    x
    /done/{
      x
      b
    }
    s/.*/done/
    x
    s/\.SE([^)]*)/.SE(1'b0)/
  }
}

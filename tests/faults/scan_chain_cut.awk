# Deliberate test fault: ties the scan input of the 100th scan flop of a netlist low
/^ SDF[HL]x/ { flops++ }
flops == 100 && !done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'b0)"); done = 1 }
{ print }

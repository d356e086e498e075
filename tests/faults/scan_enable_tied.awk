# Deliberate test fault: holds the scan enable of the 100th scan flop of a netlist low
/^ SDF[HL]x/ { flops++ }
flops == 100 && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'b0)"); done = 1 }
{ print }

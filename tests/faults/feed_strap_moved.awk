# Deliberate test fault: moves the second VDD strap of the top's M9 mesh 2 um east, off the 40 um pitch
/^ *- VDD / { in_vdd = 1 }
/^ *- VSS / { in_vdd = 0 }
in_vdd && /M9 1600 \+ SHAPE STRIPE \( 53416 / { gsub(/53416/, "55416") }
{ print }

# Deliberate test fault: shortens every time of the first output pin of a timing model by 5 ps
/^ *pin\("/ { pin = $0; inside = 0 }
/direction : output;/ && !seen { inside = 1; seen = 1 }
/direction : input;/ { inside = 0 }
inside && /"[-0-9.,]+"/ {
  line = $0
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) - 5)
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = out line
}
{ print }

# Deliberate test fault: every endpoint of a slack report loses 5 ps
/\((MET|VIOLATED)\)$/ {
  slack = $(NF - 1) - 5.0
  $(NF - 1) = sprintf("%.2f", slack)
  $NF = slack < 0 ? "(VIOLATED)" : "(MET)"
}
{ print }

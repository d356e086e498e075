# Deliberate test fault: moves slice 1 of the top DEF 4 um east, so the channel west of it is over 12 um wide
$2 == "u_slice_1" && $3 == "irc_slice" && $6 == "(" { $7 = $7 + 4000 }
{ print }

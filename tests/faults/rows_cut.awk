# Deliberate test fault: drops every row above 50 um of a DEF, which halves the slice's core area
$1 == "ROW" && $5 > 50000 { next }
{ print }

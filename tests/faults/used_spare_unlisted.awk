# Deliberate test fault: drops every line of the first used spare from an ECO's spare mapping
BEGIN { FS = "\t" }
$1 == "spare" && victim == "" { victim = $2 }
$1 == "spare" && $2 == victim { next }
{ print }

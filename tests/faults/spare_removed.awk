# Deliberate test fault: removes the first spare NAND2 of a DEF with its net connections
BEGIN {
  while (victim == "" && (getline line < ARGV[1]) > 0) {
    if (index(line, "- spare_c") && split(line, word, " ") > 2 && word[1] == "-" && word[2] ~ /^spare_c[0-9]+_nand[0-9]+$/)
      victim = word[2]
  }
  close(ARGV[1])
}
$1 == "COMPONENTS" && $3 == ";" { components = 1; if (victim != "") $2 = $2 - 1 }
$1 == "END" && $2 == "COMPONENTS" { components = 0 }
$1 == "GROUPS" && $3 == ";" { groups = 1 }
$1 == "END" && $2 == "GROUPS" { groups = 0 }
components && $1 == "-" && $2 == victim { next }
victim != "" && index($0, "( " victim " ") { gsub("\\( " victim " [^ )]+ \\) ?", "") }
groups && victim != "" { for (i = 1; i <= NF; i++) if ($i == victim) $i = "" }
{ print }

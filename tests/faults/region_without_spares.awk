# Deliberate test fault: removes every spare cluster that stands in the core_reset region of the top DEF
# A cluster is removed whole, with its net connections and group memberships, when the middle
# of its cells' origins lies in the region.
function cluster_of(name) {
  sub(/^spare_/, "", name)
  sub(/_.*/, "", name)
  return name
}

function strip(line,    out, piece, part) {
  out = ""
  while (match(line, /\( spare_c[0-9]+_[a-z0-9_]+ [^ )]+ \) ?/)) {
    piece = substr(line, RSTART, RLENGTH)
    split(piece, part, " ")
    out = out substr(line, 1, RSTART - 1) ((cluster_of(part[2]) in doomed) ? "" : piece)
    line = substr(line, RSTART + RLENGTH)
  }
  return out line
}

BEGIN {
  region = "core_reset"
  while ((getline line < ARGV[1]) > 0) {
    if (index(line, "END COMPONENTS") == 1) break
    if (!index(line, "- ")) continue
    count = split(line, word, " ")
    if (word[1] != "-") continue
    if (word[2] == region && word[3] == "(") {
      x1 = word[4]; y1 = word[5]; x2 = word[8]; y2 = word[9]; found = 1
    } else if (word[2] ~ /^spare_c[0-9]+_/ && word[3] ~ /_ASAP7_/) {
      cluster = cluster_of(word[2])
      for (i = 3; i < count && word[i] != "("; i++) ;
      x = word[i + 1] + 0; y = word[i + 2] + 0
      if (!(cluster in cells) || x < left[cluster]) left[cluster] = x
      if (!(cluster in cells) || x > right[cluster]) right[cluster] = x
      if (!(cluster in cells) || y < bottom[cluster]) bottom[cluster] = y
      if (!(cluster in cells) || y > top[cluster]) top[cluster] = y
      cells[cluster]++
    }
  }
  close(ARGV[1])
  if (!found) {
    print "region_without_spares: no region " region " before the components" > "/dev/stderr"
    exit 1
  }
  for (cluster in cells) {
    x = (left[cluster] + right[cluster]) / 2; y = (bottom[cluster] + top[cluster]) / 2
    if (x >= x1 && x <= x2 && y >= y1 && y <= y2) { doomed[cluster] = 1; removed += cells[cluster] }
  }
}
$1 == "COMPONENTS" && $3 == ";" { components = 1; $2 = $2 - removed }
$1 == "END" && $2 == "COMPONENTS" { components = 0 }
$1 == "GROUPS" && $3 == ";" { groups = 1 }
$1 == "END" && $2 == "GROUPS" { groups = 0 }
components && $1 == "-" && $2 ~ /^spare_c[0-9]+_/ && (cluster_of($2) in doomed) { next }
!components && index($0, "( spare_c") { $0 = strip($0) }
groups { for (i = 1; i <= NF; i++) if ($i ~ /^spare_c[0-9]+_/ && (cluster_of($i) in doomed)) $i = "" }
{ print }

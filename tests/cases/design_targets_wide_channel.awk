# Move the east column of partitions 6 um further east, which widens the
# vertical channel past its limit
$1 == "UNITS" && $2 == "DISTANCE" { units = $4 }
$1 == "-" && ($2 == "u_part1" || $2 == "u_part3") && $3 == "cdec_part" {
  for (field = 4; field < NF; field++) {
    if ($field == "(") {
      $(field + 1) += 6 * units
      break
    }
  }
}
{ print }

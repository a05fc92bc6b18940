# Start the idle window with the write enable of an SRAM in partition 1 high
$1 == "$scope" { depth++; scope[depth] = $3 }
$1 == "$upscope" { depth-- }
$1 == "$var" && $5 == "wen_in" && code == "" {
  for (level = 1; level <= depth; level++) {
    if (scope[level] == "u_part1") code = $4
  }
}
$1 == "$dumpvars" { dumping = 1 }
dumping && $1 == "$end" { dumping = 0 }
dumping && code != "" && $0 == "0" code { $0 = "1" code; changed++ }
{ print }
END { if (!changed) { print "no wen_in of u_part1 in the dump" > "/dev/stderr"; exit 1 } }

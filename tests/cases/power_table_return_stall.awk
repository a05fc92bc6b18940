# Hold tile_ret_ready low through the full-load window
$1 == "$scope" { depth++ }
$1 == "$upscope" { depth-- }
$1 == "$var" && $5 == "tile_ret_ready" && depth == 2 { code = $4 }
code != "" && $0 == "1" code { $0 = "0" code; changed++ }
{ print }
END { if (!changed) { print "no tile_ret_ready in the dump" > "/dev/stderr"; exit 1 } }

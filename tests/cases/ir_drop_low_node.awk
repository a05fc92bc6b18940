# Put the first cell of the partition's voltage file 20 mV lower
BEGIN { FS = OFS = "," }
NR == 2 { $6 = sprintf("%.6f", $6 - 0.020); changed = 1 }
{ print }
END { if (!changed) { print "no node in the voltage file" > "/dev/stderr"; exit 1 } }

# Leave tdo undriven by cutting the output of its driver
s/\.Y(tdo)/.Y()/

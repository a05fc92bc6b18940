# Drop the first clock buffer of the first path, as a report cut in the middle would
0,/clkbuf_/{/clkbuf_/d}

# Read every capacitance of the partition twenty times too large, as a wrong unit would
s/^\*C_UNIT 1 PF/*C_UNIT 20 PF/

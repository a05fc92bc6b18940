# Move input B of the first group's second NAND gate from its tie net to the reset net
s/ ( spare_g00_nand2_1 B )//
s/^    - rst_n ( /&spare_g00_nand2_1 B ) ( /

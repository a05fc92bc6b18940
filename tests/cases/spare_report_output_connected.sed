# Connect the output of the first group's first inverter to the test_mode net
s/^    - test_mode ( /&spare_g00_inv_0 Y ) ( /

# Move the top's first spare inverter by one site
s/^\(    - spare_g00_inv_0 INVx1_ASAP7_75t_R + FIXED ( \)18252 /\118306 /

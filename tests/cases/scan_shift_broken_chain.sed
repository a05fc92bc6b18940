# Tie the scan input of one partition flop low, which cuts its chain
/ \\disp_credit_q\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/

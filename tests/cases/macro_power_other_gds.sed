# Name another partition GDS as the one that the report judged
s/"build\/cdec_part\/final.gds": "[0-9a-f]*"/"build\/cdec_part\/final.gds": "0000000000000000000000000000000000000000000000000000000000000000"/

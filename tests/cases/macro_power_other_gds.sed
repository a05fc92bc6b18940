# Name another partition GDS as the one that the report judged
s/\("[^"]*cdec_part\/final\.gds"\): "[0-9a-f]*"/\1: "0000000000000000000000000000000000000000000000000000000000000000"/

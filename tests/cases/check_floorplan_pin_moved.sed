# Move the return valid pin from the north edge to the west edge
/^ *- ret_valid + NET ret_valid/,/;/ s/PLACED ( -*[0-9]* -*[0-9]* ) [A-Z]*/PLACED ( 42 38610 ) E/

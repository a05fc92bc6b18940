# Drop the OAI21 of the part_clock group from the patch list's used spares
/^use spare_g15_oai21 /d

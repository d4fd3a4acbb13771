# Turn the first two-input NAND of a netlist into a NOR with the same pins
0,/^\( *\)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /

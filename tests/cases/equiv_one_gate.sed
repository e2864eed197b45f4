# First two-input NAND of the netlist turned into a NOR
0,/^\s*sg13g2_nand2_1 /s/^\(\s*\)sg13g2_nand2_1 /\1sg13g2_nor2_1 /

# spare00_nand2_0 B and spare00_nor2_0 A leave their tie net for rst_n, and the used list names only the first
s/ ( spare00_nand2_0 B )//
s/ ( spare00_nor2_0 A )//
s/^\(    - rst_n ( PIN rst_n )\)/\1 ( spare00_nand2_0 B ) ( spare00_nor2_0 A )/

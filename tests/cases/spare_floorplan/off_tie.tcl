# the low tie of the next cluster to the east
[[$block findInst spare_02_02_nand0] findITerm A] connect [$block findNet spare_03_02_low]

set flop [$block findInst spare_06_02_flop1]
close_chain_over $flop
[$flop findITerm SI] connect [$block findNet spare_06_02_low]

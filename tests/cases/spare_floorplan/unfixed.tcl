[$block findInst [lindex [clusters *] 0]_nand0] setPlacementStatus PLACED

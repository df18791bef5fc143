[$block findInst spare_00_00_nand0] setPlacementStatus PLACED

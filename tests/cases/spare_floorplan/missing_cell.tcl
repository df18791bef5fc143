odb::dbInst_destroy [$block findInst spare_04_02_xor0]

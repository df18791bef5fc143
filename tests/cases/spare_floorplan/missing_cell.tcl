odb::dbInst_destroy [$block findInst [lindex [clusters *] 0]_xor0]

set cluster [lindex [clusters *] 0]
set flop [$block findInst ${cluster}_flop1]
close_chain_over $flop
[$flop findITerm SI] connect [$block findNet ${cluster}_low]

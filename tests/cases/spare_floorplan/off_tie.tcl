# the low tie of another cluster
lassign [clusters *] first second
[[$block findInst ${first}_nand0] findITerm A] connect [$block findNet ${second}_low]

# the gate of the first clk_smp cluster onto the clock of the first clk_qtr cluster
set smp [lindex [clusters spare_00_*] 0]
set qtr [lindex [clusters spare_02_*] 0]
[[$block findInst ${smp}_icg0] findITerm CLK] connect [[[$block findInst ${qtr}_icg0] findITerm CLK] getNet]

# commands behind mk/checks.mk

# laypnr reads the flow's own databases, which OpenROAD cannot
run_layout_script = laypnr -threads 4 -exit $(1)

# $(1) bench top, $(2) sources and plusargs; Poppy simulates in four states from X
run_netlist_bench = poppy sim --top $(1) -nospecify --threads 4 $(2)

# $(1) unit bench top, $(2) file list; the unit benches run on the RTL in four states
run_unit_bench = poppy sim --top $(1) --threads 4 --seed 1 -f $(2)

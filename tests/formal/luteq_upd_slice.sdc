# clock of the bank slice for its synthesis in the mutant equivalence jobs: the level's period, with
# no port budgets, since the netlist serves only the proof
create_clock -name clk -period 709 [get_ports clk]

this is not a netlist

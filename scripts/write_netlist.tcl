source flow/sakaraha_ecc/setup.tcl

set stage_db $::env(GATE_DB)
set netlist_out $::env(GATE_NETLIST)
file mkdir [file dirname $netlist_out]
read_db $stage_db

# Fillers, decaps and taps have no function and no simulation model.
write_verilog -remove_cells [concat $filler_masters $tap_master] $netlist_out

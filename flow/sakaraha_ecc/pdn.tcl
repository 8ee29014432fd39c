source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

load_stage floorplan slow
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
source flow/sakaraha_ecc/grid.tcl
define_supply_grid $block $core_strap_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn

# Global placement of ulbf at the slow corner

source $::env(PROJECT_ROOT)/flow/common/settings.tcl

read_corners SS
foreach lib $::env(TOP_MACRO_LIBS) { read_liberty -corner ss $lib }
read_db $::env(TOP_OUT)/pdn.odb
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set_estimates
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $::env(TOP_OUT)/reports
file mkdir $reports
write_report $reports/place.check_setup.rpt { check_setup -verbose }

# The switched region holds no cells once the grid is built, and global
# placement diverges on an empty region, so it is removed here.
set block [ord::get_db_block]
set switched [$block findGroup PD_SW]
if {$switched ne "NULL"} { odb::dbGroup_destroy $switched }
set switched [$block findRegion PD_SW]
if {$switched ne "NULL"} { odb::dbRegion_destroy $switched }

# Port buffers, then global placement with the macros fixed

buffer_ports
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

write_db $::env(TOP_OUT)/global_place.odb

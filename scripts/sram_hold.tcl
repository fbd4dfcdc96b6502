# The flow's view of the SRAM hold checks on the final database, with the SRAMs' check
# early derate of the flow's stage scripts and without it (sign-off's constraints);
# run H1 in the run table. Usage, from the root: openroad -no_init -exit scripts/sram_hold.tcl
source flow/open.tcl
define_corners fast
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db build/flow/final.odb
set ::clock_tree_built 1
load_constraints func
set_propagated_clock [all_clocks]
read_spef -corner fast build/flow/final.spef
set macro_cells [get_lib_cells [lmap name $macro_masters {string cat */ $name}]]
set_timing_derate -cell_delay -early 0.72 $macro_cells
set_timing_derate -cell_check -early 0.72 $macro_cells
puts "=== with -cell_check -early 0.72 (flow)"
report_checks -path_delay min -to [get_pins u_coefficient.u_bank_0.u_ram/wd_in[17]] -format full -digits 4
set_timing_derate -cell_check -early 1.0 $macro_cells
puts "=== with -cell_check -early 1.0"
report_checks -path_delay min -to [get_pins u_coefficient.u_bank_0.u_ram/wd_in[17]] -format full -digits 4
puts "=== worst min paths to SRAM pins, check early 1.0"
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name=~fake*" *]] -group_path_count 5 -format end
report_worst_slack -min

source [file join [file dirname [info script]] session.tcl]
open_stage $::env(FINAL_FROM)

# fill, then every new supply pin on its net
# Decap cells are left out, because placed after routing they can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the router's patches
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/final.spef

# the constraints measure the mean clock arrival with the extracted parasitics, and the
# SPEF is read once more so that their loads are timed
foreach corner {SS FF} { read_spef -corner $corner $::env(OUT)/final.spef }
set ::clock_tree_built 1
read_constraints
foreach corner {SS FF} { read_spef -corner $corner $::env(OUT)/final.spef }
report_stage $::env(OUT)/final.rpt

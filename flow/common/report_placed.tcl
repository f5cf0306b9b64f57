# Placed timing by corner, against the mode's own constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
read_sdc $::env(TCB_SDC)
estimate_parasitics -placement

puts "== slack over both corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

puts "== worst setup paths, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
puts "== worst register to register path, slow corner"
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -fields {slew cap fanout} -digits 1
puts "== worst hold paths, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 1

puts "== design"
report_design_area
report_cell_usage -verbose

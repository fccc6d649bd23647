# Hand-off layout views

set design pasodoble_sca
set results $::env(HANDOFF_RESULTS)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
file mkdir $views $work

# Read the final database
puts "layout: reading $results/6_final.odb"
read_db $results/6_final.odb
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

# Write the abstract
puts "layout: writing $design.lef"
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Write both netlists
# Fillers, decaps and taps carry no logic, so only the physical netlist keeps them. Tie cells
# and spare cells stay in both, since the spare gates' inputs hang on the tie cells.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
      lappend physical_masters [$master getName]
    }
  }
}
puts "layout: writing $design.v without [llength $physical_masters] physical cell types"
write_verilog -remove_cells $physical_masters $views/$design.v
puts "layout: writing ${design}_physical.v"
write_verilog -include_pwr_gnd $views/${design}_physical.v

# Extract parasitics
# The kit has one set of extraction rules, so every corner gets the same resistance and
# capacitance. The corners differ only in their Liberty.
puts "layout: extracting with $::env(RCX_RULES)"
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typical fast} {
  puts "layout: writing ${design}_$corner.spef"
  write_spef $views/${design}_$corner.spef
}

# Record each corner's libraries for the later sessions and the check
set typical_libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set corners [open $work/corners.tcl w]
puts $corners "set corner_libraries(slow) {$::env(SLOW_LIB_FILES)}"
puts $corners "set corner_libraries(typical) {$typical_libraries}"
puts $corners "set corner_libraries(fast) {$::env(FAST_LIB_FILES)}"
close $corners
puts "layout: done"

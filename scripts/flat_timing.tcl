# Flat timing across the hierarchy

# Read both corners' libraries
define_corners slow fast
foreach corner {slow fast} {
  foreach library $env(FLAT_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}

# Link the top with the partition netlist in every copy
read_verilog $env(FLAT_PART_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design $env(FLAT_TOP)
puts "flat: linked [llength [get_cells -hierarchical *]] cells"

# Read the parasitics of each copy and of the top
foreach corner {slow fast} {
  set upper [string toupper $corner]
  foreach instance $env(FLAT_PARTITIONS) {
    read_spef -corner $corner -path $instance $env(FLAT_PART_SPEF_$upper)
  }
  read_spef -corner $corner $env(FLAT_TOP_SPEF_$upper)
  puts "flat: parasitics read for the $corner corner"
}

# Read the mode's constraints against the built clock trees
# The port budgets refer to the mean clock arrival of the flat registers,
# which the constraints measure only once the tree is declared built.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $env(FLAT_MODE)
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report slack by corner, over every endpoint and between registers alone
# Port paths are measured against the mean clock arrival of all flat registers,
# which is not the reference of the top's own port budgets, so the register
# paths are reported apart.
set reports $env(FLAT_REPORTS)
set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
foreach corner {slow fast} {
  puts [format "flat: %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
    $env(FLAT_MODE) $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -group_path_count 5 > $reports/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 > $reports/hold_$corner.rpt
  report_checks -path_delay max -corner $corner -from $clock_pins -to $data_pins \
    -group_path_count 5 > $reports/setup_registers_$corner.rpt
  report_checks -path_delay min -corner $corner -from $clock_pins -to $data_pins \
    -group_path_count 5 > $reports/hold_registers_$corner.rpt
}

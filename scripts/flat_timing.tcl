# Flat timing across the hierarchy, one corner a session
# With both corners in one session, the timer took the later output edge of an
# XNOR on the top's worst hold path at the fast corner, and read that path
# 1.6 ps better than a session with the fast corner alone (run S8), as
# sign-off times it.
set corner $env(FLAT_CORNER)
foreach library $env(FLAT_LIBS_[string toupper $corner]) {
  read_liberty $library
}

# Link the top with the partition netlist in every copy
read_verilog $env(FLAT_PART_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design $env(FLAT_TOP)
puts "flat: linked [llength [get_cells -hierarchical *]] cells"
puts "flat: partitions $env(FLAT_PARTITIONS)"

# Read the parasitics of each copy and of the top
set upper [string toupper $corner]
foreach instance $env(FLAT_PARTITIONS) {
  read_spef -path $instance $env(FLAT_PART_SPEF_$upper)
}
read_spef $env(FLAT_TOP_SPEF_$upper)
puts "flat: parasitics read for the $corner corner"

# Read the mode's constraints against the built clock trees
# The port budgets refer to the mean clock arrival of the flat registers,
# which the constraints measure only once the tree is declared built.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $env(FLAT_MODE)
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Record the time unit of the reports
set reports $env(FLAT_REPORTS)
report_units > $reports/units.rpt

# Split the register pins between the top and the partition copies
set top_clock_pins {}
set top_data_pins {}
set part_clock_pins {}
set part_data_pins {}
foreach kind {clock data} {
  foreach pin [all_registers -${kind}_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $env(FLAT_PARTITIONS)} {
      lappend part_${kind}_pins $pin
    } else {
      lappend top_${kind}_pins $pin
    }
  }
}
puts "flat: [llength $part_data_pins] register inputs in the copies, [llength $top_data_pins] in the top"

# Report slack by corner, over every endpoint and between registers alone
# Port paths are measured against the mean clock arrival of all flat registers,
# which is not the reference of the top's own port budgets, so the register
# paths are reported apart. Twenty paths a group leave at least five distinct
# ones after the four copies of a partition path.
set format {-format full_clock_expanded -fields {slew cap fanout} -digits 2 -group_path_count 20}
set clock_pins [concat $top_clock_pins $part_clock_pins]
set data_pins [concat $top_data_pins $part_data_pins]
puts [format "flat: %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $env(FLAT_MODE) $corner [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 > $reports/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold_$corner.rpt
foreach {delay check} {max setup min hold} {
  report_checks -path_delay $delay -from $clock_pins -to $data_pins {*}$format \
    > $reports/${check}_registers_$corner.rpt

  # Paths across a partition's boundary, into the copies and out of them
  report_checks -path_delay $delay -from $top_clock_pins -to $part_data_pins {*}$format \
    > $reports/${check}_boundary_$corner.rpt
  report_checks -path_delay $delay -from $part_clock_pins -to $top_data_pins {*}$format \
    >> $reports/${check}_boundary_$corner.rpt
}

# Power of each level in the activity dumps

# Read the design with each partition copy linked to its own netlist
foreach library $env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $env(POWER_PART_NETLIST)
read_verilog $env(POWER_TOP_NETLIST)
link_design $env(POWER_TOP)

# Read the functional clocks
set ::env(SIGNOFF_MODE) func
read_sdc $env(POWER_SDC)

# Read the parasitics of every level
foreach instance $env(POWER_PARTITIONS) {
  puts "power: parasitics of $instance"
  read_spef -path $instance $env(POWER_PART_SPEF)
}
puts "power: parasitics of the top"
read_spef $env(POWER_TOP_SPEF)

# Read dumps of nets through the router's hook where it has one
if {$env(POWER_HOOKS) ne ""} {
  source $env(POWER_HOOKS)
}

# Group the cells by level, without fill, taps and SRAMs
set filter "is_hierarchical == false && ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ fake*"
set levels [list top [get_cells -filter $filter *]]
foreach instance $env(POWER_PARTITIONS) {
  lappend levels $instance [get_cells -filter $filter $instance/*]
}

# Report each workload over its window, by group and by level
foreach {name dump} $env(POWER_DUMPS) {
  puts "power: activity of $name from $dump"
  if {[info commands pnr::read_net_activity] ne ""} {
    pnr::read_net_activity $env(POWER_SCOPE) $dump
  } else {
    read_vcd -scope $env(POWER_SCOPE) $dump
  }
  puts "POWER_REPORT_BEGIN $name"
  report_activity_annotation
  report_power -digits 6
  puts "POWER_REPORT_END $name"
  foreach {level cells} $levels {
    puts "power: $name, [llength $cells] cells of $level"
    report_power -instances $cells -digits 6 -format json > $env(POWER_OUT)/${name}_$level.json
  }
}

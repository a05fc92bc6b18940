# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out $out/reports

set_thread_count [setting THREADS 4]

# Read the standard cells first, since the first library sets the units
foreach lib [setting STD_LIBS] {
  read_liberty $lib
}
foreach lib [setting MACRO_LIBS] {
  read_liberty $lib
}

# Keep scan twins and barred sizes out
set_dont_use [setting SYNTH_DONT_USE]

# Keep every register that the text writes
# Constant and equal registers otherwise go or merge, which the RTL check
# of signoff can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates on register enables
# Up to 64 bits share a gate; the tree behind it comes from clock tree
# synthesis. Left to itself synthesis gave one gate to every six bits, and
# the gates alone took 8% of the top's cells.
set_clock_gating -cells [setting SYNTH_CLOCK_GATE] -max_bits [setting SYNTH_GATE_BITS 64]

# Raise the size of the largest memory built from flops, where a level asks
if {[info exists ::env(SYNTH_MEMORY_LIMIT)]} {
  set_memory_limit $::env(SYNTH_MEMORY_LIMIT)
}

read_rtl -top $top -include [setting SYNTH_INCLUDE rtl/common] {*}[setting SYNTH_RTL]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -stages $out/stages

report_results > $out/reports/synth_results.rpt
report_cell_usage -flat > $out/reports/synth_cells.rpt
report_checks -path_count 4 > $out/reports/synth_paths.rpt
report_estimate > $out/reports/synth_estimate.rpt
write_netlist -flat $out/synth.v

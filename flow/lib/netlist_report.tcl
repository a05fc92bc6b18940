# Figures of a synthesized netlist

source [file join [file dirname [info script]] flow.tcl]
set flow::stage synth
flow::read_kit slow
read_verilog [flow::env FLOW_BUILD]/synth.v
link_design [flow::env FLOW_TOP]
flow::report_figures synth

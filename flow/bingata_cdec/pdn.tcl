# bingata_cdec power grid

flow::step "build the power grid"

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails, M5 and M6 straps in the bands and the west column, M7 straps over
# everything, and a full M8 and M9 mesh. M8 and M9 repeat every 5 um with one strap of
# each net, so that every 16 um bump footprint lands on three straps of its own net.
# With one strap a bump the drop read 2.3% against the top's 2.0%, because M9 is thin.
# The straps stay at 1.5 um, since M8 takes at most 2 um and wide straps need 1 um
# between them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25 -extend_to_boundary

# Vias between the layers
# M6 to M7 and M8 to M9 take wider cut pitches, since the default via arrays break
# the kit's cut spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps, joined from the top's M7 straps that cross them.
define_pdn_grid -macro -cells {cdec_part} -name partition -voltage_domains CORE -halo {1.08 1.08}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supply pins are M4 rails across the macro, reached by M5 straps of their own.
define_pdn_grid -macro -cells {fakeram_.*} -name sram -voltage_domains CORE -halo {1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check the grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        flow::fail "$net grid is not connected: $message"
    }
}
puts "check: VDD and VSS grids connected"

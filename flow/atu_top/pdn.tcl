# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 cover the whole die and M9 holds the supply pins. In the strip
# and the north margin the rails reach them through M5 straps, whose stacks
# land on M6 and M7 pads under the M8 straps. The M5 straps are half as
# dense as the slice's, since M4 under them carries the strip's buses.
# Every via array above M5 gets a cut pitch, as the generated arrays break
# the cut spacing of V6 and V8. The M8 straps are 0.544 um wide, because a
# stack's M6 pad takes the width of the strap above it and M6 may be at most
# 0.64 um wide (M6.W.2): with 1.6 um straps the first routed top had 409
# such markers in the deck's sample.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.544 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their supply pins are M6 straps across the whole block. M7 straps over
# each slice join them to the M8 straps above. The halo keeps the core's
# M5 straps clear of the slice edges, where the wires to the slice pins
# arrive on M5.
define_pdn_grid -name slice -macro -cells atu_slice -voltage_domains CORE \
  -halo [list 0 $::env(MACRO_ROWS_HALO_Y) 0 $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid slice -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078

# Staging macros
# Their supply pins are M4 bars, which the core's M5 straps cross.
define_pdn_grid -name staging -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid staging -layers {M4 M5}

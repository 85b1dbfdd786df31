# Cluster power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine grid and the M8 and M9 mesh
# The spine has rails on M1 and M2 and straps on M5 only, so that M4 and M6
# stay free for the horizontal buses. Its straps reach the mesh through via
# stacks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
# Each M5-M8 stack is cut to 8 rows of vias at a 78 nm pitch. With the
# default pitch (66 nm) its V6 cuts stand 34 nm apart against the deck's
# 45 nm (V6.S.1-2-3), and a stack across the whole 1.6 um M8 strap leaves an
# M6 pad 1.55 um tall against the deck's 640 nm (M6.W.2). Both rules failed
# in sign-off's drc on the first routed top (signoff-2); the test case
# tests/cases/pdn_stack reproduces both and passes with these settings.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 power pins with M7 straps
# The slice grid ends on M6, so M7 straps over each slice carry its supply up
# to the M8 mesh.
define_pdn_grid -name slice_grid -macro -cells ahc_slice -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid slice_grid -layer M7 -width $::env(SLICE_STRAP_WIDTH) -spacing $::env(SLICE_STRAP_SPACING) \
  -pitch $::env(SLICE_STRAP_PITCH) -offset $::env(SLICE_STRAP_OFFSET)
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice_grid -layers {M7 M8}

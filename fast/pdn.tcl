# Power grid of the 1.25 GHz grade: release 2.0's grid with more strap metal
# where the cell area feeds the west bank column and the tables

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage floorplan

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5, M6 and M7, and release 2.0's mesh on M8
# and M9, which carries no signal and is where the chip's bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3

# M6 under the bank block
# The worst VSS drop is at the tables, in the south-west corner, which is
# the farthest from the ground bumps. The four pairs below the bank block
# are widened to 0.544 um, the widest M6 that the kit's width table allows,
# with each ground strap's lower edge where it was. One more pair sits
# 3 um above the fourth, just under the block, so that the tables' top
# pins and the bottom banks reach M6 over a short M5 run.
set m6_pitch $::env(PDN_M6_PITCH)
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch $m6_pitch -offset 0.641 \
  -number_of_straps 4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {0.513 + 3 * $m6_pitch + 3.0}] -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {0.513 + 4 * $m6_pitch}]

# M7
# M7 is already at its widest, so the west strip and the channel east of
# the first bank column get a second pair in the middle of each pitch
# (slots 0 and 3). Those two strips carry the west column's current up to
# the mesh, and the worst drop of both rails is in that column.
set m7_pitch $::env(PDN_M7_PITCH)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset 1.0
foreach slot {0 3} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch \
    -offset [expr {1.0 + ($slot + 0.5) * $m7_pitch}] -number_of_straps 1
}

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $::env(PDN_TOP_PITCH) \
  -offset $::env(COMPACT_PDN_TOP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $::env(PDN_TOP_PITCH) \
  -offset $::env(COMPACT_PDN_TOP_OFFSET)

# Vias between the layers
# Above M6 the default cut arrays break the cut spacing of the kit's deck,
# so those connections get explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Bank grid
# The SRAMs have their supply pins on M4. M5 straps over each macro take
# the pins up to the core grid's M6. They start 2 um inside the macro,
# where they cover the M4 pins fully, and the grid has no halo, so the
# core straps reach the rails next to the macro.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -orient {R0 MY} -halo {0 0 0 0} \
  -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 2.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Table grid
# Twice the straps of a bank over the same span, so the east end stays
# clear for the router's way to the bottom banks' corner pins.
define_pdn_grid -name tables -macro -cells fakeram7_128x64 -orient {R0 MY} -halo {0 0 0 0} \
  -voltage_domains CORE
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$::env(PDN_M5_PITCH) / 2}] \
  -offset 2.0 -number_of_straps 5
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

pdngen

save_stage pdn

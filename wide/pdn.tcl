# Power grid of release 3.0: release 2.4's grid over the eight 256x128 banks

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage floorplan

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bank halos while the grid is built
# pdngen keeps the core straps out of a macro's halo, and each bottom bank's
# halo ends exactly on the VSS rail of the row below it, as under 2.4's
# bottom row. Under banks 5 and 7 that rail would get no via over the whole
# bank width, so the bottom halo is one row smaller while pdngen runs and is
# put back for placement. The upper banks' bottom halos lie inside the
# lower banks' top halos, where there are no rows, so shrinking them there
# changes nothing.
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set bank_halos {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set halo [$inst getHalo]
  set box [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  lappend bank_halos $inst $box
  odb::dbBox_destroy $halo
  odb::dbBox_create $inst [lindex $box 0] [expr {[lindex $box 1] - $row_height}] [lindex $box 2] [lindex $box 3]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3

# M6, widened under the bank block as in release 2.1
set m6_pitch $::env(PDN_M6_PITCH)
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch $m6_pitch -offset 0.641 \
  -number_of_straps 4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {0.513 + 3 * $m6_pitch + 3.0}] -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {0.513 + 4 * $m6_pitch}]

# M7, with the second pairs of release 2.1 over the west strip and channel A
set m7_pitch $::env(PDN_M7_PITCH)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset 1.0
foreach slot {0 3} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch \
    -offset [expr {1.0 + ($slot + 0.5) * $m7_pitch}] -number_of_straps 1
}

# Mesh
# Each bump feeds one point of an M9 strap, and the current leaves that
# strap only where M8 crosses it. M8 therefore gets three pairs in each
# 21.6 um pitch, at its widest legal strap (2.0 um, 1.0 um apart). The M9
# straps, and with them the abstract's supply pins, stay as in release 2.2.
set top_pitch $::env(PDN_TOP_PITCH)
set top_offset $::env(COMPACT_PDN_TOP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch [expr {$top_pitch / 3}] -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $top_pitch -offset $top_offset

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
# M5 straps over each bank take its M4 supply pins up to the core's M6.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -orient {R0 MY} -halo {0 0 0 0} \
  -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 2.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Table grid
define_pdn_grid -name tables -macro -cells fakeram7_128x64 -orient {R0 MY} -halo {0 0 0 0} \
  -voltage_domains CORE
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$::env(PDN_M5_PITCH) / 2}] \
  -offset 2.0 -number_of_straps 5
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

pdngen

foreach {inst box} $bank_halos {
  odb::dbBox_destroy [$inst getHalo]
  odb::dbBox_create $inst {*}$box
}

save_stage pdn

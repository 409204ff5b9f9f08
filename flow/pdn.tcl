source flow/common.tcl
open_stage floorplan

# taps
# Rows are cut one halo away from the macros. Every row piece beside a macro
# is wide enough for a tap because the macros are flush with the core edge or
# at least 14 um from it.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {layer values} {
  dict with values {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}

# core grid
# M6 and M8 both run horizontally, so M7 straps join them. The via arrays
# between M6 and M7 and between M8 and M9 are spread to a wider cut pitch
# than the default, which would break the cut spacing of those layers.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
strap M5 $m5_strap
strap M6 $m6_strap
strap M7 $m7_strap
strap M8 $m8_strap
strap M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro pins
# The macros hold their supply on M4 stripes, which the M5 straps cross.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply $net: $message"
  }
}

save_stage pdn

source flow/util.tcl
load_design [file join $::env(PNR_DIR) 2_taps.odb]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the block's supply pins. Their centres stand at 3.2 um (VDD) and 9.6 um (VSS)
# past each multiple of 12.8 um from the outline origin, where the chip's straps land.
set m7_spacing [expr {$::env(PDN_M7_VSS_CENTRE) - $::env(PDN_M7_VDD_CENTRE) - $::env(PDN_M7_WIDTH)}]

# Stripe offsets count from the core's lower left corner, which stands one row above the outline
# origin: the M6 straps keep their places on the outline's grid.
set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]
set core_y [microns [[$block getCoreArea] yMin]]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_FOLLOW_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_FOLLOW_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset [expr {$::env(PDN_M5_OFFSET) - $core_x}]
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset [expr {$::env(PDN_M6_OFFSET) - $core_y}]
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $m7_spacing \
  -pitch $::env(PDN_M7_PITCH) -offset [expr {$::env(PDN_M7_VDD_CENTRE) - $core_x}] -starts_with POWER \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between the M6 and M7 straps puts its cuts closer than the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $::env(PDN_V6_CUT_PITCH) $::env(PDN_V6_CUT_PITCH)]

# MACRO GRID
# The SRAMs' supply pins are M4 bars across the macro, reached by the M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M7 STRAP PLACES
set block [ord::get_db_block]
set pitch [dbu $::env(PDN_M7_PITCH)]
set straps 0
foreach net_name {VDD VSS} centre [list $::env(PDN_M7_VDD_CENTRE) $::env(PDN_M7_VSS_CENTRE)] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($middle - [dbu $centre]) % $pitch != 0} {
        flow_error "$net_name M7 strap centred at [microns $middle] um is off the 12.8 um grid"
      }
      incr straps
    }
  }
}
puts "Power grid: $straps M7 straps on the chip's pitch"

check_supplies
save_stage 3_pdn

# ============================================================================
# pdn.tcl: power grid of rails, straps and macro connections
# ============================================================================

read_db $::env(BUILD_DIR)/floorplan.odb
source flow/load.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $pdn_m5_pitch_um -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch_um -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$pdn_m7_pitch_um > 0} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $pdn_m7_pitch_um -offset 1.000
  # pdngen's default M6-M7 via arrays break the V6 spacing rule of the deck
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
}

# The top's bumps land on an M8 and M9 mesh; a grid that ends on M7 dropped
# 4% between bump sites
if {[info exists pdn_m9_pitch_um] && $pdn_m9_pitch_um > 0} {
  # Straps of 1 um and wider need 1 um of spacing along their length
  add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $pdn_m8_pitch_um -offset 2.000
  add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch $pdn_m9_pitch_um -offset 2.000
  add_pdn_connect -grid core -layers {M7 M8}
  # pdngen's default M8-M9 via arrays break the wire rules of the GDS
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The register files carry M4 rails only. The core M5 straps left one usable
# strap a rail over the demapper's context file (the west one overlaps the
# rails by 24 nm and gets no via), and its 10 mA through 18 vias and 1.3 um
# of M4 read 1.63% at port 5, so each file gets straps of its own.
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo $macro_halo_um
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partitions expose M6 straps, which the top's M7 straps land on
if {[llength $partitions]} {
  define_pdn_grid -name partition -macro -cells $partitions -voltage_domains CORE -halo {0 0}
  # pdngen's default M6-M7 via arrays break the V6 spacing rule of the deck
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb

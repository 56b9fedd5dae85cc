read_db $::env(PNR_DIR)/3_scan.odb
source flow/common.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The met5 straps continue the chip's straps and are the block's supply pins: pairs of 3.0 um
# straps, VSS centred at 14 um above the die's lower edge and VDD 6 um above it, repeated
# every 60 um out to the west and east die edges. A pair fits in the 19 um of rows under the
# dual-port SRAMs, and the straps are the only way into the SRAMs' inner vccd1 ring.
set core_y0 [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0}]
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.0 -pitch 60.0 -spacing 3.0 \
  -offset [expr {14.0 - $core_y0}] -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The halo stops the met4 stripes short of the SRAM edges, leaving the met4 pins their escape.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} \
  -halo {5.52 5.44 5.52 5.44} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# STRAP REPORT
foreach net {VDD VSS} {
  set positions {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
        lappend positions [format %.2f [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      }
    }
  }
  puts "met5 $net strap centres (um): [lsort -real -unique $positions]"
}

write_db $::env(PNR_DIR)/4_pdn.odb

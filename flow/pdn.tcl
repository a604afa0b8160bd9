set stage_input build/puffin_tof/2_floorplan.odb
source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57

# The rotated SRAMs carry their met4 ring stripes east-west, parallel to met5, so a met5
# strap must lie on top of a stripe to join it. Each macro row gets one strap on its lowest
# vssd1 stripe and one on its highest vccd1 stripe. The inner stripes stand only 1.66 um off
# the outer ones, too close for a strap of the other net.
set core_y0 [[$block getCoreArea] yMin]
set ring_straps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {vccd1 vssd1}} {
      continue
    }
    set centres {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "met4" && [$rect dx] > [$rect dy]} {
        lappend centres [expr {([$rect yMin] + [$rect yMax]) / 2}]
      }
    }
    set centres [lsort -integer $centres]
    if {$pin eq "vssd1"} {
      lappend ring_straps [list VGND [lindex $centres 0]]
    } else {
      lappend ring_straps [list VPWR [lindex $centres end]]
    }
  }
}
foreach strap [lsort -unique $ring_straps] {
  lassign $strap net centre
  add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -nets $net -number_of_straps 1 \
    -pitch 1000 -offset [expr {($centre - $core_y0) / double($dbu)}]
}

# The regular met5 straps come after the ring straps, so the one that would crowd a ring
# strap is the one that is left out.
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# MACRO GRID
# The halo stops the core's met4 straps short of the SRAMs' met4 obstruction
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -orient {R90 R270 MXR90 MYR90} -halo {10 10 10 10} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# CHECKS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not on a supply net"
}
check_power_grid -net VPWR -error_file $report_dir/pdn_VPWR.rpt
check_power_grid -net VGND -error_file $report_dir/pdn_VGND.rpt

write_db $build_dir/3_pdn.odb

source [file dirname [info script]]/setup.tcl

set halo $::env(MACRO_HALO)
tapcell -tapcell_master $::env(TAP_CELL_NAME) -distance 14 -halo_width_x $halo -halo_width_y $halo

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, met4 stripes over the cells, met5 straps over the whole block ending in pins at the west and east edges
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(POWER_STRIPE_WIDTH) -pitch $::env(POWER_STRIPE_PITCH) \
  -offset [expr {$::env(POWER_STRIPE_PITCH) / 2}]

# a turned macro's met4 supply pins run along the straps, so the straps of each net are laid on one of them
set block [ord::get_db_block]
set pitch $::env(POWER_STRAP_PITCH)
set core_bottom [$block dbuToMicrons [[$block getCoreArea] yMin]]
set bars [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "met4" && [$box dx] > [$box dy]} {
        dict lappend bars [$net getName] [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
set offsets [dict create VDD 13.6 VSS 27.2]
set best 0
foreach power [dict get $bars VDD] {
  foreach ground [dict get $bars VSS] {
    set apart [expr {fmod(abs($power - $ground), $pitch)}]
    set apart [expr {min($apart, $pitch - $apart)}]
    if {$apart > $best} {
      set best $apart
      dict set offsets VDD [expr {fmod($power - $core_bottom, $pitch)}]
      dict set offsets VSS [expr {fmod($ground - $core_bottom, $pitch)}]
    }
  }
}
foreach net {VDD VSS} {
  add_pdn_stripe -grid core -layer met5 -width $::env(POWER_STRAP_WIDTH) -pitch $pitch -offset [dict get $offsets $net] -nets $net \
    -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

# macros upright: the straps cross their met4 supply pins
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -cells $macro_masters -orient {R0 R180 MX MY} \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid macro_upright -layers {met4 met5}

# macros turned
define_pdn_grid -name macro_turned -voltage_domains CORE -macro -cells $macro_masters -orient {R90 R270 MXR90 MYR90} \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid macro_turned -layers {met4 met5}

pdngen

save_stage

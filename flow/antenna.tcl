proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# a pin's place; a macro's origin can lie hundreds of um from its pin
proc pin_place {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [[$iterm getInst] getLocation]
}

# Some of the gates with an open output that the antenna repair adds in place of diodes land in the empty
# openings, up to 1 mm from their net, and the wire out to them broke the slew limit. Each gate added
# since the names in before goes beside the nearest other pin of its net when it stands farther than
# ANTENNA_LOAD_REACH from all of them. With before empty, every such gate on one of the nets named in
# only is taken, the detailed router's too, and spare cells are left alone. The names of the gates moved
# are returned.
proc return_antenna_gates {before {only {}}} {
  set block [ord::get_db_block]
  set returned {}
  set reach [$block micronsToDbu $::env(ANTENNA_LOAD_REACH)]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] ne "CORE"
        || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      continue
    }
    set input ""
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      } elseif {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {!$open || $input eq "" || [$input getNet] eq "NULL"
        || ([llength $only] && [[$input getNet] getName] ni $only)} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [pin_place $iterm] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $pin_x $pin_y]
      }
    }
    if {$nearest ne "" && [lindex $nearest 0] > $reach} {
      $inst setLocation {*}[lrange $nearest 1 2]
      lappend returned [$inst getName]
    }
  }
  return $returned
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Some of the gates with an open output that the antenna repair adds in place of diodes land in the empty
# openings, up to 1 mm from their net, and the wire out to them broke the slew limit. Each gate added
# since the names in before goes beside the nearest other pin of its net when it stands farther than
# ANTENNA_LOAD_REACH from all of them.
proc return_antenna_gates {before} {
  set block [ord::get_db_block]
  set returned 0
  set reach [$block micronsToDbu $::env(ANTENNA_LOAD_REACH)]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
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
    if {!$open || $input eq "" || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $pin_x $pin_y]
      }
    }
    if {$nearest ne "" && [lindex $nearest 0] > $reach} {
      $inst setLocation {*}[lrange $nearest 1 2]
      incr returned
    }
  }
  return $returned
}

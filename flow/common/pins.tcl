# Port placement along the die edge

# List the signal ports that match each pattern, in pattern order and by bit within a bus
proc ports_in_order {block patterns} {
  set ordered {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        set bit 0
        regexp {\[([0-9]+)\\?\]$} $name -> bit
        lappend matched [list $name $bit]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    foreach item [lsort -integer -index 1 $matched] {
      lappend ordered [lindex $item 0]
    }
  }
  return $ordered
}

# Spread ports evenly over the free tracks of one edge between two positions in microns
# Tracks under supply wires of the pin layer, and next to them, are left free.
proc place_ports_evenly {block ports edge layer_name from to pin_size} {
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set track_grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set vertical [expr {$edge in {top bottom}}]
  set keepouts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        set reach [expr {[$layer getSpacing] + [$layer getWidth]}]
        if {$vertical} {
          lappend keepouts [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}]]
        } else {
          lappend keepouts [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}]]
        }
      }
    }
  }
  set free_tracks {}
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  foreach position [expr {$vertical ? [$track_grid getGridX] : [$track_grid getGridY]}] {
    if {$position < $low || $position > $high} {
      continue
    }
    set blocked 0
    foreach keepout $keepouts {
      if {$position > [lindex $keepout 0] && $position < [lindex $keepout 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free_tracks $position
    }
  }
  set count [llength $ports]
  if {[llength $free_tracks] < 2 * $count} {
    error "only [llength $free_tracks] free $layer_name tracks on the $edge edge from $from to $to um\
           for $count ports"
  }

  # Centre a single port in its stretch, else spread the ports from end to end
  lassign $pin_size pin_width pin_length
  set index 0
  foreach name $ports {
    if {$count == 1} {
      set track [expr {[llength $free_tracks] / 2}]
    } else {
      set track [expr {round(double($index) * ([llength $free_tracks] - 1) / ($count - 1))}]
    }
    set along [expr {double([lindex $free_tracks $track]) / $dbu}]
    switch $edge {
      top {set location [list $along [expr {double([$die yMax]) / $dbu - $pin_length / 2}]]}
      bottom {set location [list $along [expr {double([$die yMin]) / $dbu + $pin_length / 2}]]}
      left {set location [list [expr {double([$die xMin]) / $dbu + $pin_length / 2}] $along]}
      right {set location [list [expr {double([$die xMax]) / $dbu - $pin_length / 2}] $along]}
    }
    set size [expr {$vertical ? [list $pin_width $pin_length] : [list $pin_length $pin_width]}]
    place_pin -pin_name $name -layer $layer_name -pin_size $size -location $location
    incr index
  }
  puts "pins: placed $count ports on the $edge edge on $layer_name from $from to $to um"
}

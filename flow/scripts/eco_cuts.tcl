# V1 corner spacing at cell pins
#
# The deck wants 23 nm between the corners of two V1 cuts at M2 line ends (V1.S.2), and
# the technology LEF gives the router 18 nm for every V1 pair. Where a cell draws its own
# V1 in a pin (the CLK pin of ICGx8DC), the router's VIA12 onto the pin's M1 can land
# 18 nm diagonally from it. The ECO finds such pairs, routes their nets again with a V1
# blockage around the cell's cut, and takes the blockages out once routed.

# V1 boxes of a master's pins and obstructions, in the master's frame
proc eco_master_cuts {master} {
  if {[info exists ::eco_master_cut_cache([$master getName])]} {
    return $::eco_master_cut_cache([$master getName])
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::eco_master_cut_cache([$master getName]) $boxes
  return $boxes
}

# Box of a master in the die, for the row orientations
proc eco_place_box {inst box} {
  lassign $box x1 y1 x2 y2
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  switch -- [$inst getOrient] {
    R0 { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
    MX { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
    MY { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
    R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
    default { utl::error FLW 70 "eco: [$inst getName] has orientation [$inst getOrient]" }
  }
}

# V1 cuts of a routed net, in the die
proc eco_net_cuts {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set cuts {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set boxes [[$decoder getTechVia] getBoxes]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set boxes [[$decoder getVia] getBoxes]
    } else {
      continue
    }
    lassign [$decoder getPoint] x y
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "V1"} {
        lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $cuts
}

# Pairs of a routed cut and a cell's cut closer than the corner spacing
# Each pair is {net instance cell_cut routed_cut distance}, distances in database units.
proc eco_cut_conflicts {spacing} {
  set block [ord::get_db_block]
  set conflicts {}
  set nets_seen 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_cuts [lmap box [eco_master_cuts $master] {eco_place_box $inst $box}]
    if {[llength $cell_cuts] == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![info exists cut_cache([$net getName])]} {
        set cut_cache([$net getName]) [eco_net_cuts $net]
        incr nets_seen
      }
      foreach routed $cut_cache([$net getName]) {
        lassign $routed rx1 ry1 rx2 ry2
        foreach cell $cell_cuts {
          lassign $cell cx1 cy1 cx2 cy2
          set dx [expr {max($rx1 - $cx2, $cx1 - $rx2)}]
          set dy [expr {max($ry1 - $cy2, $cy1 - $ry2)}]
          if {$dx > 0 && $dy > 0 && hypot($dx, $dy) < $spacing} {
            lappend conflicts [list [$net getName] [$inst getName] $cell $routed [expr {hypot($dx, $dy)}]]
          }
        }
      }
    }
  }
  set conflicts [lsort -unique $conflicts]
  puts "eco: [llength $conflicts] V1 corner conflicts at cell pins, on $nets_seen nets checked"
  return $conflicts
}

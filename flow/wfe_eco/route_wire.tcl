# Wire decoding shared by the ECO's routing scripts

# Shapes of a wire, as {box LAYER x1 y1 x2 y2} and {via VIA x y}, with layer and via objects
# The shapes follow the wire's own rules: a segment reaches past each end by half its width or by the point's
# extension, a via sits at the point before it, and a patch (RECT) lies relative to that point. The patches are
# why the wire's path iterator (dbWirePathItr) does not serve here: it leaves them out.
proc ::eco_wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set points {}
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set virtual [expr {$opcode == $::odb::dbWireDecoder_VWIRE}]
      set previous ""
      if {$opcode == $::odb::dbWireDecoder_JUNCTION} {
        set previous [dict get $points [$decoder getJunctionValue]]
      }
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set ext $half
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if {$previous ne "" && !$virtual} {
        lassign $previous px py pext
        if {$px == $x && $py == $y} {
          lappend shapes [list box $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        } elseif {$px == $x} {
          lappend shapes [expr {$y > $py
            ? [list box $layer [expr {$x - $half}] [expr {$py - $pext}] [expr {$x + $half}] [expr {$y + $ext}]]
            : [list box $layer [expr {$x - $half}] [expr {$y - $ext}] [expr {$x + $half}] [expr {$py + $pext}]]}]
        } elseif {$py == $y} {
          lappend shapes [expr {$x > $px
            ? [list box $layer [expr {$px - $pext}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $half}]]
            : [list box $layer [expr {$x - $ext}] [expr {$y - $half}] [expr {$px + $pext}] [expr {$y + $half}]]}]
        } else {
          utl::error FLW 960 "eco wire: [[$wire getNet] getName] has a diagonal segment"
        }
      }
      set previous [list $x $y $ext]
      dict set points [$decoder getJunctionId] $previous
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $previous x y
      lappend shapes [list via $via $x $y]
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set previous [list $x $y $half]
      dict set points [$decoder getJunctionId] $previous
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      # The decoder's getRect takes references, which Tcl cannot pass, so the offsets come from the wire's data
      set index [$decoder getJunctionId]
      lassign $previous x y
      lappend shapes [list box $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [incr index]]}] \
        [expr {$x + [$wire getData [incr index]]}] [expr {$y + [$wire getData [incr index]]}]]
    }
  }
  return $shapes
}

# A wire as lines of text, one opcode a line, in which the splice carries it from the scratch session. Junction
# ids are the wire's own.
proc ::eco_wire_lines {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lines {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $::odb::dbWireDecoder_PATH} {
      lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$opcode == $::odb::dbWireDecoder_RULE && [lindex $lines end 0] eq "path"} {
      # A non-default rule (a clock net's) belongs to the path before it
      lset lines end end+1 [[[$decoder getRule] getNonDefaultRule] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      lappend lines [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lappend lines [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      lappend lines [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      # A via that the router made: its boxes go along, so that the splice can make it again
      set via [$decoder getVia]
      set boxes [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      lappend lines [list via [$decoder getJunctionId] [$via getName] $boxes]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lappend lines [list rect [$wire getData $index] [$wire getData [incr index]] [$wire getData [incr index]] \
        [$wire getData [incr index]]]
    } else {
      lappend lines [list opcode $opcode]
    }
  }
  return $lines
}

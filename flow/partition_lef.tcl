# ============================================================================
# partition_lef.tcl: the partition's abstract, the same at every stage
# ============================================================================

# The LEF is the same from the clock tree's database as from the final one,
# so that a top built on the early views holds the final partition: the
# obstruction on each occupied layer is the whole block, and each supply
# strap is one rectangle cut into supply_pin_pieces abutting pieces along x,
# at the points where flow/finish.tcl cuts the final database's straps (the
# top's drop analysis draws the partition's current at each piece). The
# abstract of port 7's final database obstructed 1.039 to 154.505 um where
# its clock-tree database gave 1.08 to 154.008 (wires beyond the rows' ends),
# and only the final one had the pieces; a top built on the early LEF then
# failed sign-off's macros check against the final LEF.
proc views_merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1] + 1e-6} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Abutting or overlapping rectangles of one layer that share both edges
# across the run are joined, along x and then along y
proc views_merge_rects {rects} {
  foreach axis {x y} {
    set runs [dict create]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$axis eq "x"} {
        dict lappend runs [list $y0 $y1] [list $x0 $x1]
      } else {
        dict lappend runs [list $x0 $x1] [list $y0 $y1]
      }
    }
    set rects {}
    dict for {across intervals} $runs {
      foreach interval [views_merge_intervals $intervals] {
        if {$axis eq "x"} {
          lappend rects [list [lindex $interval 0] [lindex $across 0] [lindex $interval 1] [lindex $across 1]]
        } else {
          lappend rects [list [lindex $across 0] [lindex $interval 0] [lindex $across 1] [lindex $interval 1]]
        }
      }
    }
  }
  return [lsort -real -index 1 [lsort -real -index 0 $rects]]
}

# A rectangle in microns cut into pieces along x, in database units as
# flow/finish.tcl cuts it
proc views_cut_rect {rect pieces units} {
  lassign [lmap value $rect {expr {round($value * $units)}}] x0 y0 x1 y1
  set cut {}
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set left  [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
    set right [expr {$x0 + ($x1 - $x0) * ($piece + 1) / $pieces}]
    lappend cut [lmap value [list $left $y0 $right $y1] {expr {$value / double($units)}}]
  }
  return $cut
}

proc views_normalize_lef {path {pieces 1}} {
  set input [open $path]
  set lines [split [read $input] "\n"]
  close $input
  set out {}
  set width ""
  set height ""
  set units ""
  set section ""
  set supply 0
  set layer ""
  set layers {}
  set shapes [dict create]
  set port_layers {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "DATABASE"} {
      set units [lindex $words 2]
    }
    if {$key eq "SIZE"} {
      set width [lindex $words 1]
      set height [lindex $words 3]
    }
    if {$key eq "PIN"} {
      set section pin
      set supply 0
    } elseif {$key eq "OBS"} {
      set section obs
      set layers {}
      lappend out $line
      continue
    }
    if {$section eq "pin" && $key eq "USE" && [lindex $words 1] in {POWER GROUND}} {
      set supply 1
    }
    if {$section eq "obs"} {
      if {$key eq "LAYER"} {
        lappend layers [lindex $words 1]
      } elseif {$key eq "END"} {
        if {$width eq ""} {
          error "views: no SIZE before the obstructions of $path"
        }
        if {$units eq ""} {
          error "views: no DATABASE MICRONS in $path"
        }
        foreach name $layers {
          lappend out "    LAYER $name ;" "     RECT  0 0 $width $height ;"
        }
        lappend out $line
        set section ""
      }
      continue
    }
    if {$section eq "pin" && $supply} {
      if {$key eq "LAYER"} {
        set layer [lindex $words 1]
        if {[lsearch -index 1 -exact $port_layers $layer] < 0} {
          lappend port_layers [list [llength $out] $layer]
          lappend out $line
        }
        continue
      }
      if {$key eq "RECT"} {
        dict lappend shapes $layer [lrange $words 1 4]
        continue
      }
      if {$key eq "END" && [llength $words] == 1 && $layer ne ""} {
        # The port's end: each layer's rectangles, joined, after its line
        foreach entry [lsort -integer -decreasing -index 0 $port_layers] {
          lassign $entry index name
          if {![dict exists $shapes $name]} {
            error "views: a supply pin of $path has a layer $name without rectangles"
          }
          set rects {}
          foreach rect [views_merge_rects [dict get $shapes $name]] {
            foreach piece [views_cut_rect $rect $pieces $units] {
              lappend rects [format "        RECT  %s ;" [join $piece { }]]
            }
          }
          set out [linsert $out [expr {$index + 1}] {*}$rects]
        }
        set port_layers {}
        set shapes [dict create]
        set layer ""
      }
    }
    if {$key eq "END" && [llength $words] == 2 && $section eq "pin"} {
      set section ""
      set supply 0
    }
    lappend out $line
  }
  set output [open $path w]
  puts -nonewline $output [join $out "\n"]
  close $output
}

proc write_partition_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set pieces 1
  if {[info exists ::supply_pin_pieces] && $::supply_pin_pieces > 1} {
    set pieces $::supply_pin_pieces
  }
  views_normalize_lef $path $pieces
}

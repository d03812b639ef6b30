# Views for the level above: LEF abstract and one corner's Liberty
set stage_input $::env(OUT_DIR)/final.odb
set ::clock_tree_built 1
source flow/open.tcl

set views $out_dir/abstract
file mkdir $views
set block [ord::get_db_block]

# Time the routed level on its extracted parasitics
read_spef $out_dir/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "views: $views/${level}_$corner.lib written"

# Write the LEF once, with the slow corner. Layers up to M6 are obstructed
# whole, so the level above draws no wire through the block; flow/pin_access.py
# then opens a corridor to each signal pin. From M7 up only
# the block's own shapes are obstructed, so the fabric's M7 stripes stay open
# and the grid above can reach the supply pins.
if {$corner ne "SS"} {
  exit
}

# Leave the fill out of the abstract. It adds no shape that the grid's rails
# do not hold, and several minutes.
remove_fillers
write_abstract_lef -bloat_occupied_layers $views/$level.lef.whole
write_abstract_lef $views/$level.lef.shapes

# Split a LEF into the lines before, inside and after its obstructions, and
# gather the obstructions by layer
proc obstructions {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set head {}
  set tail {}
  set layers {}
  set part head
  set layer ""
  foreach line $lines {
    switch $part {
      head {
        lappend head $line
        if {[string trim $line] eq "OBS"} {
          set part body
        }
      }
      body {
        if {[string trim $line] eq "END"} {
          lappend tail $line
          set part tail
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
          dict set layers $layer {}
        } elseif {$layer ne ""} {
          dict lappend layers $layer $line
        }
      }
      tail {
        lappend tail $line
      }
    }
  }
  if {$part ne "tail"} {
    error "views: $path has no obstructions"
  }
  return [list $head $layers $tail]
}
lassign [obstructions $views/$level.lef.whole] head whole tail
lassign [obstructions $views/$level.lef.shapes] - shapes -

# The floorplan's obstructions over the reserved M7 stripes, in um
set dbu [$block getDbUnitsPerMicron]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend stripes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

# Cut the stripes out of an M7 obstruction. The abstract merges touching
# shapes, so a stripe's obstruction comes joined with the straps beside it.
# The stripes span the block's height, so only their columns are cut.
proc cut_stripes {line stripes} {
  if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    return [list $line]
  }
  set pieces [list [list $x1 $x2]]
  foreach stripe $stripes {
    lassign $stripe left - right -
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if {$b <= $left || $a >= $right} {
        lappend kept $piece
        continue
      }
      if {$a < $left - 0.001} {
        lappend kept [list $a $left]
      }
      if {$b > $right + 0.001} {
        lappend kept [list $right $b]
      }
    }
    set pieces $kept
  }
  return [lmap piece $pieces {format "     RECT  %.3f %s %.3f %s ;" [lindex $piece 0] $y1 [lindex $piece 1] $y2}]
}

# Merge them, leaving the stripes open, and write the LEF
set body {}
set upper {M7 M8 M9}
dict for {layer lines} $whole {
  if {$layer in $upper} {
    set lines {}
    foreach line [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}] {
      lappend lines {*}[expr {$layer eq "M7" ? [cut_stripes $line $stripes] : [list $line]}]
    }
  }
  if {[llength $lines]} {
    lappend body "    LAYER $layer ;" {*}$lines
  }
  puts "views: [llength $lines] obstructions on $layer"
}
set text [join [concat $head $body $tail] "\n"]
set handle [open $views/$level.lef w]
puts -nonewline $handle $text
close $handle
file delete $views/$level.lef.whole $views/$level.lef.shapes
puts "views: $views/$level.lef written, [llength $stripes] reserved M7 stripes left open"

# Check the supply pins
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {![regexp "PIN [$net getName]\\s" $text]} {
      error "views: the LEF has no pin [$net getName]"
    }
    puts "views: supply pin [$net getName] in the LEF"
  }
}

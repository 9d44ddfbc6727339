# Partition abstract

# Write the abstract with its obstructions over the whole outline
# write_abstract_lef bounds each occupied layer's obstruction by the shapes that it finds, and those
# differ from stage to stage (y 1.057 to 184.703 um after global routing, 0.409 to 184.919 um once
# routed). The parent must keep out of the whole outline on these layers, and an abstract that stays
# the same while the pins do leaves the top's floorplan as it is.
proc write_partition_abstract {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set handle [open $file]
  set lines [split [read -nonewline $handle] \n]
  close $handle

  # Replace every obstruction rectangle with the outline
  set inside 0
  set replaced 0
  set text {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr replaced
    }
    lappend text $line
  }
  if {$replaced == 0} {
    error "abstract: no obstruction found in $file"
  }
  set handle [open $file w]
  puts $handle [join $text \n]
  close $handle
  puts "abstract: $replaced obstructions of $file set to the outline"
}

# Give a timing model's data inputs a transition limit
# write_timing_model gives each input a scalar setup and hold figure, found at the input transition
# of the constraints, and no limit, so a parent can drive a pin as slowly as it likes while the
# model's figures stay. The views give setup at the limit and hold at a sharp edge, and this limit
# on each input pin but the clock keeps the parent's edges within what the figures hold for.
proc limit_model_input_transition {file limit} {
  set handle [open $file]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set text {}
  set limited 0
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    lappend text $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      set next [lindex $lines [expr {$index + 1}]]
      if {[string match "*max_transition*" $next]} {
        error "abstract: $file already limits an input transition"
      }
      if {![regexp {^\s*clock\s*:\s*true\s*;} $next]} {
        lappend text "${indent}max_transition : $limit;"
        incr limited
      }
    }
  }
  if {$limited == 0} {
    error "abstract: no data input found in $file"
  }
  set handle [open $file w]
  puts $handle [join $text \n]
  close $handle
  puts "abstract: $limited data inputs of $file limited to a transition of $limit"
}

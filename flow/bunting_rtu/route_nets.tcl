# Procedures of the routing steps on a routed top
# The route repair step and the wire ECO read the router's markers and take up the nets of pins that
# the router finds no access to. Both need the database's block in the global variable block.

# Collect the nets that the router's markers name
# Power nets keep their straps, and a marker between a net and the keep-out's obstruction names
# only the net.
proc marked_nets {file} {
  global block
  if {![file exists $file]} {
    error "route: no routing report $file"
  }
  set handle [open $file]
  set markers 0
  set nets {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "route: net $name of the report is not in the database"
        }
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $handle
  return [list $markers $nets]
}

# Take up the nets of pins that the router finds no access to
# A detailed route on a routed database can stop at pins that it finds no access to (DRT-1231), on
# nets that it was not asked to touch. On a copy of a routed partition it stopped at one flop's
# scan enable pin, and with that net taken up, at the same pin of another flop of the same cell.
# So the nets of every pin of the same cell and terminal as a named pin are taken up, and the
# route runs again. The pins are read from this stage's own log.
proc take_up_unreached {log} {
  global block
  set handle [open $log]
  set text [read $handle]
  close $handle
  set classes {}
  foreach {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "route: no instance for pin $name"
    }
    set term [string range $name [expr {$slash + 1}] end]
    if {[$inst findITerm $term] eq "NULL"} {
      error "route: no pin $term on [$inst getName]"
    }
    dict set classes "[[$inst getMaster] getName]/$term" 1
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![dict exists $classes "$master/[[$iterm getMTerm] getName]"]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  puts "route: pins without access on [join [dict keys $classes] {, }]"
  return $count
}

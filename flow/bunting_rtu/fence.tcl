# Result return fence

# Fence the result return north of the keep-out row
# The return's arbiter reads the partitions' credits, so the placer pulled it toward the middle row,
# 200 um south of the queues and lanes that it selects, and its 30-level path then missed setup by
# 390 ps after repair. A fence from the keep-out row's north edge holds the arbiter, queues and lanes
# within one short stretch of the spine, south of the crossbar's pipe registers. The fence takes the
# module's registers and every cell whose outputs reach only the fence's cells.
set block [ord::get_db_block]
set fence_module u_result_return
set fence_height 48.0

# Find the spine between the partition columns
set spine_left 0
set spine_right [[$block getDieArea] xMax]
set die_middle [expr {$spine_right / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $die_middle} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}

# Start the fence two rows north of the keep-out row's placement blockage
# The placer counts the whole of a blockage that touches the fence as fixed area inside it.
set fence_bottom ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [[$block getDieArea] xMin] && [$box xMax] == [[$block getDieArea] xMax]} {
    set fence_bottom [expr {[$box yMax] + [ord::microns_to_dbu 0.54]}]
  }
}
if {$fence_bottom eq ""} {
  error "fence: no placement blockage across the die"
}
set halo [ord::microns_to_dbu 2.0]
set fence_box [list [expr {$spine_left + $halo}] $fence_bottom [expr {$spine_right - $halo}] \
  [expr {$fence_bottom + [ord::microns_to_dbu $fence_height]}]]

# Collect the module's registers and the cells that feed only them
proc sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]}]
}
set owned {}
set work {}
foreach inst [$block getInsts] {
  if {[string match "$fence_module.*" [$inst getName]]} {
    dict set owned [$inst getName] 1
    lappend work $inst
  }
}
if {![llength $work]} {
  error "fence: no cell of $fence_module"
}
while {[llength $work]} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set source [$net getFirstOutput]
    if {$source ne "NULL"} {
      set driver [$source getInst]
      if {[dict exists $owned [$driver getName]] || [[$driver getMaster] isBlock] || [sequential $driver]} {
        continue
      }

      # Take the driver only if each of its loads is already fenced
      set inside 1
      foreach output [$driver getITerms] {
        set load_net [$output getNet]
        if {![$output isOutputSignal] || $load_net eq "NULL"} {
          continue
        }
        if {[llength [$load_net getBTerms]]} {
          set inside 0
        }
        foreach load [$load_net getITerms] {
          if {[$load isInputSignal] && ![dict exists $owned [[$load getInst] getName]]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        dict set owned [$driver getName] 1
        lappend work $driver
      }
    }
  }
}

# Create the fence
set region [odb::dbRegion_create $block result_return]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$fence_box
set group [odb::dbGroup_create $region result_return]
set area 0.0
foreach name [dict keys $owned] {
  set inst [$block findInst $name]
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
lassign [lmap value $fence_box {ord::dbu_to_microns $value}] left bottom right top
puts [format "fence: %s, %d cells of %.1f um2 from (%.3f, %.3f) to (%.3f, %.3f) um, %.0f%% of its area" $fence_module \
  [dict size $owned] $area $left $bottom $right $top [expr {100.0 * $area / (($right - $left) * ($top - $bottom))}]]

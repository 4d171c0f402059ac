# Last setup misses on the routed design, mended by sizing
#
# The router's repair judges slack on its own extraction, which can read a
# long path of weak cells as met while the flow's extraction finds it short,
# and a larger margin then only moves the repair to other paths. Each round
# here takes the paths that end under the target slack at the slow corner,
# gives every cell on them that the library has in a stronger drive the next
# drive up, legalizes the resized cells with every other cell held in place,
# routes again the nets that touch them and extracts again. A round that
# finds no cell to resize ends the step, and so does a hold miss. A round that
# leaves the miss larger is undone, and ends the step.

# Rounds, the slack that the resized paths aim at, and how many of the worst
# paths each round takes
set routed_sizing_rounds 2
set routed_sizing_target_ns 0.03
set routed_sizing_paths 50

# Next stronger drive of a cell in the library, or "" if none
proc stronger_master {name} {
  if {![regexp {^(.*)_(\d+)$} $name -> base drive]} {
    return ""
  }
  set db [ord::get_db]
  foreach step {2 4 8 16} {
    set candidate ${base}_[expr {$drive * $step}]
    if {[$db findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

# Cells on the data paths of the setup paths under the target slack at the
# slow corner; returns a list of instance names, each once
proc cells_on_missing_paths {target_ns path_count} {
  set names {}
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max $target_ns -sort_by_slack]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_clock]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {$inst ne ""} {
        lappend names [get_full_name $inst]
      }
    }
  }
  return [lsort -unique $names]
}

# A cell whose input a partition drives stays as it is: a stronger cell loads
# the partition's output pin, whose delay in the partition's view grows with
# the load, and with many paths from one pin that costs more than it gains.
proc driven_by_block {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# Gives each listed instance its listed cell, legalizes the changed cells with
# every other cell held in place and routes their nets again
proc resize_and_route {changes route_args} {
  global block fill_cells
  set changed {}
  foreach {name master} $changes {
    replace_cell $name $master
    lappend changed [$block findInst $name]
  }

  # Fillers come out, every other cell is held in place while the placer
  # makes the changed ones legal, and the fillers go back.
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # The nets of the changed cells lose their wires and are routed again.
  global_route -start_incremental
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}

# One round: resizes the cells, each listed on the open channel with its old
# and new cell, and routes them again; returns the instances with their old
# cells, for an undo
proc size_missing_paths {target_ns path_count route_args listing} {
  global block
  set changes {}
  set undo {}
  foreach name [cells_on_missing_paths $target_ns $path_count] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [driven_by_block $inst]} {
      continue
    }
    set stronger [stronger_master [[$inst getMaster] getName]]
    if {$stronger eq ""} {
      continue
    }
    puts $listing "$name [[$inst getMaster] getName] $stronger"
    lappend changes $name $stronger
    lappend undo $name [[$inst getMaster] getName]
  }
  if {[llength $changes]} {
    resize_and_route $changes $route_args
  }
  return $undo
}

# Released cells of the routed 1.0 top: their record, their lock and the count of changes

# One line a cell: name, master, x, y and placement status
proc write_released_cells {file_name names} {
  global block
  set file [open $file_name w]
  foreach name $names {
    set inst [$block findInst $name]
    puts $file [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  close $file
}

proc read_released_cells {file_name} {
  set file [open $file_name]
  set cells [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $cells
}

# Placed released cells are LOCKED while a step may move cells, so that only
# new cells move, and PLACED again after it.
proc lock_released {cells lock} {
  global block
  dict for {name record} $cells {
    if {[lindex $record 3] eq "PLACED"} {
      [$block findInst $name] setPlacementStatus [expr {$lock ? "LOCKED" : "PLACED"}]
    }
  }
}

# Released cells that are missing, moved or of another master
proc released_changes {cells} {
  global block
  set missing 0
  set moved 0
  set resized 0
  dict for {name record} $cells {
    lassign $record master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    if {[$inst getLocation] ne [list $x $y]} {
      incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
  return [list $missing $moved $resized]
}

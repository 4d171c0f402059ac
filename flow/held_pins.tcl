# Pins held from a pin table
#
# Sourced by a level's floorplan in place of its own pin placement when the
# release's settings name a pin table ($pin_table). Supply rows are left to
# the power grid, which draws the supply pins from its own straps, since the
# netlist has no supply terminals before that stage. The work is done in a
# proc, so that the floorplan's own variables stay as they were.

proc hold_pins {table} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # Table
    set table_file [open $table]
    set table_lines [split [string trimright [read $table_file] "\n"] "\n"]
    close $table_file

    set table_units {}
    set table_die {}
    set table_columns {}
    set pins [dict create]
    foreach line $table_lines {
        if {[regexp {^# units (\d+)$} $line -> table_units]} {
            continue
        }
        if {[regexp {^# die (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> xl yl xh yh]} {
            set table_die [list $xl $yl $xh $yh]
            continue
        }
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {$table_columns eq ""} {
            set table_columns [split $line ,]
            continue
        }
        set values [split $line ,]
        if {[llength $values] != [llength $table_columns]} {
            error "held pins: $table: unparsed row: $line"
        }
        set row [dict create {*}[concat {*}[lmap column $table_columns value $values {list $column $value}]]]
        if {[dict get $row use] in {POWER GROUND}} {
            continue
        }
        dict lappend pins [dict get $row pin] $row
    }
    if {$table_columns ne {pin net special direction use port status x y orient layer xl yl xh yh}} {
        error "held pins: $table has no pin table's column line"
    }
    if {$table_units eq "" || $table_die eq ""} {
        error "held pins: $table has no units or die line"
    }

    # Units and die
    # A pin held on a die of another size would leave the edge, so the die must
    # be the table's.
    if {$table_units != [$tech getDbUnitsPerMicron]} {
        error "held pins: $table is in $table_units units a micron, the design in [$tech getDbUnitsPerMicron]"
    }
    set die [$block getDieArea]
    set design_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {$design_die ne $table_die} {
        error "held pins: the die is $design_die, the pin table's $table_die"
    }

    # Terminals against the table
    set missing {}
    set terminals [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        dict set terminals [$bterm getName] $bterm
        if {![dict exists $pins [$bterm getName]]} {
            lappend missing [$bterm getName]
        }
    }
    set extra [lmap name [dict keys $pins] {
        if {[dict exists $terminals $name]} {
            continue
        }
        set name
    }]
    set faults {}
    if {[llength $missing]} {
        lappend faults "[llength $missing] terminals of the netlist are missing from $table: [lrange $missing 0 9]"
    }
    if {[llength $extra]} {
        lappend faults "[llength $extra] pins of $table are not in the netlist: [lrange $extra 0 9]"
    }
    if {[llength $faults]} {
        error "held pins: [join $faults {, and }]"
    }

    # Shapes
    # Each port of a pin becomes one block pin with the table's boxes. The
    # database calls DEF's FIXED status FIRM.
    set statuses {PLACED PLACED FIXED FIRM COVER COVER}
    foreach name [dict keys $pins] {
        set bterm [dict get $terminals $name]
        set rows [dict get $pins $name]
        if {[dict get [lindex $rows 0] direction] ne [$bterm getIoType]} {
            error "held pins: $name is [$bterm getIoType] in the netlist and [dict get [lindex $rows 0] direction] in $table"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set port -1
        foreach row $rows {
            if {[dict get $row port] != $port} {
                set port [dict get $row port]
                set bpin [odb::dbBPin_create $bterm]
                $bpin setPlacementStatus [dict get $statuses [dict get $row status]]
            }
            set layer [$tech findLayer [dict get $row layer]]
            if {$layer eq "NULL"} {
                error "held pins: $name is on [dict get $row layer], which the technology lacks"
            }
            odb::dbBox_create $bpin $layer [dict get $row xl] [dict get $row yl] [dict get $row xh] [dict get $row yh]
        }
    }
    puts "held pins: [dict size $pins] pins placed from $table"
}

hold_pins $pin_table

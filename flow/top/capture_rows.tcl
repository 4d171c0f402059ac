# Capture flops at the queue banks' read pins
#
# Each flop that a B_DOUT pin drives is placed in the row beside the bank's
# pin edge, just outside its halo, under its pin and in pin order, and fixed,
# so that the pin drives it over a few microns with no buffer. Flops that
# would overlap are pushed along the row.

set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set core [$block getCoreArea]
set gap [expr {round($capture_row_gap_um * $dbu)}]
set captured 0

foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$bank getBBox]
  set pins_north [expr {[$bank getOrient] eq "MX"}]

  # Flops by pin position
  set flops {}
  foreach iterm [$bank getITerms] {
    if {![string match {B_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $bank && [[$inst getMaster] isSequential]} {
        lappend loads $inst
      }
    }
    if {[llength $loads] != 1} {
      error "[$bank getName]/[[$iterm getMTerm] getName] drives [llength $loads] flops, expected 1"
    }
    lappend flops [list $pin_x [lindex $loads 0]]
  }
  if {[llength $flops] != 32} {
    error "[$bank getName] has [llength $flops] read data flops, expected 32"
  }

  # Row beside the pin edge
  if {$pins_north} {
    set y [expr {[$box yMax] + $gap}]
    set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  } else {
    set y [expr {[$box yMin] - $gap - $row_height}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  }
  set row [expr {($y - [$core yMin]) / $row_height}]
  set orient [expr {$row % 2 == 0 ? "R0" : "MX"}]

  set next_free [$core xMin]
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {max($next_free, $pin_x - $width / 2)}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set next_free [expr {$x + $width}]
    incr captured
  }
}
puts "capture rows: $captured read data flops placed at the queue banks' pins"

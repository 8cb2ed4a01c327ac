# Damaged copy of the abstract for the abstract check

lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
  error "damage: no SIZE in $good"
}

# Block Metal4 over the whole outline, keep-out included
if {![regsub {(\n    LAYER Metal4 ;\n)} $text "\\1     RECT  0.000 0.000 $width $height ;\n" text]} {
  error "damage: no Metal4 obstruction in $good"
}

# Move chip_valid up the east edge into the keep-out
set pin_y [format %.2f [expr {$height - 20.0}]]
set pin_x [format %.2f [expr {$width - 0.72}]]
if {![regsub {(PIN chip_valid\n.*?RECT)\s+\S+\s+\S+\s+\S+\s+\S+\s*;} $text "\\1  $pin_x $pin_y $width [expr {$pin_y + 0.2}] ;" text]} {
  error "damage: no chip_valid pin in $good"
}

# Drop the overlap outline
if {![regsub {\n    LAYER OVERLAP ;\n\s*POLYGON[^;]*;} $text "" text]} {
  error "damage: no overlap outline in $good"
}

set handle [open $bad w]
puts -nonewline $handle $text
close $handle
puts "damage: wrote $bad with Metal4 blocked over the keep-out, chip_valid at y $pin_y and no overlap outline"

# Instance origins of a layout, one "name x y" line each, in database units
read_db $::env(IN)
set file [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $file "[$inst getName] $x $y"
}
close $file

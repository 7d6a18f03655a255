# Picture of ECO 1's changes, run with openroad -gui and QT_QPA_PLATFORM=offscreen
# ODB: the ECO's final database; CHANGES: its change list (eco1_changes.txt);
# AREA: the window in um (x0 y0 x1 y1); PNG: the picture. Cells are drawn,
# signal wiring is not; the changed nets are highlighted in one colour and the
# new cells in another.
read_db $::env(ODB)
set block [ord::get_db_block]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
set file [open $::env(CHANGES)]
foreach line [split [read $file] "\n"] {
  if { [lindex $line 0] eq "net" && [$block findNet [lindex $line 1]] ne "NULL" } {
    select -type Net -name [lindex $line 1] -highlight 0
  } elseif { [lindex $line 0] eq "inst" && [lindex $line 2] eq "new" } {
    select -type Inst -name [lindex $line 1] -highlight 1
  }
}
close $file
lassign $::env(AREA) x0 y0 x1 y1
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr { ($x1 - $x0) / 900.0 }] $::env(PNG)

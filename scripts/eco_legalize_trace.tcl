# Which cells the ECO stage's legalization moves furthest
# Replays one session of flow/eco.tcl up to its first detailed_placement,
# then reports the cells that the legalization moved most, with the cells
# they connect to, and ends the session. OUT must be a scratch folder that
# holds a copy of the round's eco_changes.txt, since the session reads it.
# Environment: that of flow/eco.tcl (IN, OUT, MODE, VIEWS, CORES, FLOW_HOME,
# SPEF_SLOW, SPEF_TYP, SPEF_FAST), and TOP for the number of cells listed.

rename detailed_placement eco_trace_detailed_placement
proc detailed_placement { args } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [$inst getLocation]
  }
  eco_trace_detailed_placement {*}$args
  set moves {}
  foreach inst [$block getInsts] {
    lassign $before([$inst getName]) x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]
    if { $distance > 0 } {
      lappend moves [list $distance $inst $x0 $y0 $x1 $y1]
    }
  }
  set count [expr { [info exists ::env(TOP)] ? $::env(TOP) : 10 }]
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 [expr { $count - 1 }]] {
    lassign $move distance inst x0 y0 x1 y1
    utl::report [format "Move: %.1f um %s %s from (%.2f %.2f) to (%.2f %.2f)" $distance [$inst getName] \
      [[$inst getMaster] getName] [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
      [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst } {
          continue
        }
        lassign [$peer getLocation] px py
        utl::report [format "  %s %s: %s/%s %s at (%.2f %.2f)" [[$iterm getMTerm] getName] [$net getName] \
          [$peer getName] [[$other getMTerm] getName] [[$peer getMaster] getName] \
          [expr { $px / double($dbu) }] [expr { $py / double($dbu) }]]
      }
      foreach bterm [$net getBTerms] {
        utl::report "  [[$iterm getMTerm] getName] [$net getName]: port [$bterm getName]"
      }
    }
  }
  exit
}
source flow/eco.tcl

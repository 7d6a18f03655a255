# Clock nets over the clock slew limit at the typical corner
# Environment: IN (database), OUT (this round's results), VIEWS (SRAM views), SPEF_TYP
# The specification caps the slew at every clock pin at 150 ps at the typical
# corner, a limit that no constraint states. The ECO sessions load three
# corners, whose slew figures are the slowest one's, so this session loads the
# typical corner alone and lists the net in front of each clock pin over
# 140 ps (10 ps kept for the new routing) in OUT/eco_clock_nets.txt, which the
# full-mode session splits (eco_split_clock_nets in flow/eco_repair.tcl).
set limit 0.140
proc eco_sta_name { name } {
  return [string map {\\ ""} $name]
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach view [glob $::env(VIEWS)/*.lib] {
  read_liberty $view
}
read_db $::env(IN)
read_spef $::env(SPEF_TYP)
set ::clock_tree_built 1
set nets {}
# Clock pins: pins whose LEF use is CLOCK (register and SRAM clocks, clock
# gates); the typical corner alone is loaded, so slew_max is its figure. A
# limit set by set_max_transition -clock_path was not applied to these pins
# (the first try of this script saw none of them), hence the loop.
set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend clock_pins $iterm
    }
  }
}
if { [llength $clock_pins] < 26000 } {
  utl::error FLW 58 "Clock slew: only [llength $clock_pins] clock pins found."
}
# Full mode only: a second mode's constraints can't be read over the first
# (their input delays with a reference pin), and below the muxes each pin's
# slew is its leaf net's in every mode (run 12's sign-off: the same 150.19 ps
# pin in all three).
foreach mode {full} {
  read_sdc constraints/$mode.sdc
  set count 0
  set worst 0.0
  foreach iterm $clock_pins {
    set name [eco_sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
    if { $slew <= $limit } {
      continue
    }
    set net [$iterm getNet]
    if { ![dict exists $nets [$net getName]] } {
      utl::report [format "Clock slew: %s %.3f ns at tt on %s" $name $slew [$net getName]]
    }
    dict set nets [$net getName] 1
    incr count
  }
  utl::report [format "Clock slew: %s mode, %d of %d clock pins over %.3f ns at tt, worst %.3f ns" \
    $mode $count [llength $clock_pins] $limit $worst]
}
set file [open $::env(OUT)/eco_clock_nets.txt w]
foreach name [dict keys $nets] {
  puts $file $name
}
close $file
utl::report "Clock slew: [dict size $nets] nets to split"

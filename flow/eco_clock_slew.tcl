# Clock nets over the clock slew limit at the typical corner
# Environment: IN (database), OUT (this round's results), VIEWS (SRAM views), SPEF_TYP
# The specification caps the slew at every clock pin at 150 ps at the typical
# corner, a limit that no constraint states. The ECO sessions load three
# corners, whose slew figures are the slowest one's, so this session loads the
# typical corner alone and lists the net in front of each clock pin over
# 140 ps (10 ps kept for the new routing) in OUT/eco_clock_nets.txt, which the
# full-mode session splits (eco_split_clock_nets in flow/eco_repair.tcl).
set limit 0.140
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach view [glob $::env(VIEWS)/*.lib] {
  read_liberty $view
}
read_db $::env(IN)
read_spef $::env(SPEF_TYP)
set ::clock_tree_built 1
set nets {}
foreach mode {full legacy shift} {
  read_sdc constraints/$mode.sdc
  set_max_transition $limit -clock_path [all_clocks]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -verbose
  set text [sta::redirect_string_end]
  set count 0
  foreach {line name} [regexp -all -inline -line {^Pin (\S+) [\^v]} $text] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" || ![sta::is_clock $pin] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { ![dict exists $nets [$net getName]] } {
      utl::report [format "Clock slew: %s %.3f ns at tt on %s" $name [get_property $pin slew_max] [$net getName]]
    }
    dict set nets [$net getName] 1
    incr count
  }
  if { $count == 0 && [string match *VIOLATED* $text] } {
    utl::error FLW 58 "Clock slew: report not understood."
  }
  utl::report "Clock slew: $mode mode, $count clock pins over $limit ns at tt"
}
set file [open $::env(OUT)/eco_clock_nets.txt w]
foreach name [dict keys $nets] {
  puts $file $name
}
close $file
utl::report "Clock slew: [dict size $nets] nets to split"

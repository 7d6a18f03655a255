# Slew and antenna repair on the routed block, sourced by flow/eco.tcl with MODE=fix

# The ECO round's routing added antenna diodes after its slew repair. On
# run 15's final layout that left one antenna net and 29 slew pins at ss:
# - SRAM input nets carried up to 76 diodes, because the SRAM views give a
#   pin a gate area of only 0.06 um2 and a long met3 run to it broke the
#   ratio. The diodes' load then slowed the net to 0.65 ns.
# - A few logic drivers read 0.50 to 0.56 ns on routed wires.
# This pass edits only those nets. Each SRAM input net with diodes, or with
# its pin over 0.4 ns, loses its diodes and gets a buf_16 at the pin, whose
# input has 25 times the SRAM pin's gate area (1.485 against 0.06 um2). Tie
# cells' nets are left as they are. Every other net over 0.48 ns gets a
# stronger driver of the same function, or a buffer at its driver, and so
# does each net over 0.4 ns that feeds a resized cell.
# Only new and resized cells are legalized, only the changed nets and the
# clock trunks lose their wires, and flow/eco_route.tcl routes them in a
# session of its own.
# The pass runs a second time on sign-off's extraction of its first run's
# layout, because it judges the nets that it changes on a placement estimate
# (flow/flow.mk, eco-rounds).

set sram_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set slew_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set diode_master sky130_fd_sc_hd__diode_2

eco_parasitics
set ::clock_tree_built 1
read_sdc constraints/full.sdc
report_worst_slack -max
report_worst_slack -min
set connections [eco_connections]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source flow/pre_global_route.tcl
global_route -start_incremental

proc fix_slew { iterm } {
  return [eco_slew [eco_sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc fix_is_diode { iterm } {
  return [expr { [[[$iterm getInst] getMaster] getName] eq $::diode_master }]
}

# Worst slew over a net's loads, diodes left out
proc fix_net_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![fix_is_diode $iterm] } {
      set worst [expr { max($worst, [fix_slew $iterm]) }]
    }
  }
  return $worst
}

proc fix_remove_diodes { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [fix_is_diode $iterm] } {
      odb::dbInst_destroy [$iterm getInst]
      incr count
    }
  }
  return $count
}

# Point just outside the macro edge nearest to a pin, as flow/sram_buffers.tcl
# places the read-data buffers
proc fix_macro_pin_point { iterm } {
  set macro [[$iterm getInst] getBBox]
  lassign [eco_pin_location $iterm] x y
  set gaps [list [expr { $x - [$macro xMin] }] west [expr { [$macro xMax] - $x }] east \
    [expr { $y - [$macro yMin] }] south [expr { [$macro yMax] - $y }] north]
  switch [lindex [lsort -real -stride 2 -index 0 $gaps] 1] {
    west { set x [expr { [$macro xMin] - 9000 }] }
    east { set x [expr { [$macro xMax] + 9000 }] }
    south { set y [expr { [$macro yMin] - 9000 }] }
    north { set y [expr { [$macro yMax] + 6000 }] }
  }
  return [list $x $y]
}

# SRAM input nets
set sram_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" } {
      continue
    }
    if { [sta::is_clock [get_pins [eco_sta_name [$iterm getName]]]] } {
      continue
    }
    set driver [eco_driver $net]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
      continue
    }
    set diodes 0
    foreach other [$net getITerms] {
      incr diodes [fix_is_diode $other]
    }
    set slew [fix_slew $iterm]
    if { $diodes > 0 || $slew > 0.4 } {
      lappend sram_pins [list $iterm $slew $diodes]
    }
  }
}
set count 0
set removed 0
foreach entry $sram_pins {
  lassign $entry iterm slew diodes
  set net [$iterm getNet]
  incr removed [fix_remove_diodes $net]
  set name fix_sram_buffer_$count
  lassign [fix_macro_pin_point $iterm] x y
  eco_insert $net $sram_buffer [list $iterm] {} $name $x $y
  incr count
  utl::report [format "ECO: %s (net %s, %d diodes, %.3f ns) buffered at the pin" \
    [$iterm getName] [$net getName] $diodes $slew]
}
utl::report "ECO: $count SRAM input pins buffered, $removed diodes removed from their nets"
eco_refresh $connections

# Other nets over 0.48 ns at any corner
# Sign-off's extraction is what sign-off reads, so the margin only covers the
# estimate of a net that this pass changes. In the first try of this pass a
# margin of 0.45 ns took 246 nets, and a buf_8 after an a222oi_1 (which has no
# stronger size) raised its slew from 0.51 to 0.65 ns, since the buffer's input
# was a larger load than the net it took over.
set threshold 0.48
set_max_transition $threshold [current_design]

# A buffer at the driver, of the size that gives the lowest worst slew on
# the driver's net and its own, kept only where that is 0.02 ns lower than
# without it
proc fix_buffer_at_driver { net driver } {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set ports [$net getBTerms]
  lassign [eco_outside {*}[eco_pin_location $driver]] x y
  set best_slew [expr { [fix_net_slew $net] - 0.02 }]
  set best ""
  foreach size {2 4 8} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$size]
    set inst [eco_insert $net $master $loads $ports fix_slew_buffer_try $x $y]
    set out [[$inst findITerm X] getNet]
    set slew [expr { max([fix_net_slew $net], [fix_net_slew $out]) }]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    foreach bterm $ports {
      $bterm disconnect
      $bterm connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    eco_estimate [list [$net getName]]
    if { $slew < $best_slew } {
      set best_slew $slew
      set best $master
    }
  }
  if { $best eq "" } {
    return ""
  }
  incr ::buffered
  return [eco_insert $net $best $loads $ports fix_slew_buffer_$::buffered $x $y]
}

# A resized cell's larger input pins slow the nets that feed it, and those
# nets are then routed again like every changed net, so they are held to the
# 0.4 ns target too. Run 16 judged them against 0.48 ns, and two of them
# read 0.51 and 0.52 ns at sign-off.
set resized 0
set buffered 0
set resized_cells {}
for { set pass 1 } { $pass <= 6 } { incr pass } {
  set nets {}
  foreach name [eco_slew_violators "pass $pass"] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" || [sta::is_clock $pin] } {
      utl::warn FLW 63 "ECO: $name is a port or a clock pin, left to sign-off"
      continue
    }
    set net [eco_pin_net $pin $name]
    if { $net ne "NULL" } {
      dict set nets [$net getName] $net
    }
  }
  set feeding 0
  foreach inst $resized_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [dict exists $nets [$net getName]] } {
        continue
      }
      if { [sta::is_clock [get_pins [eco_sta_name [$iterm getName]]]] } {
        continue
      }
      if { [fix_net_slew $net] > 0.4 } {
        dict set nets [$net getName] $net
        incr feeding
      }
    }
  }
  utl::report "ECO: pass $pass, $feeding nets that feed a resized cell over 0.4 ns"
  if { [dict size $nets] == 0 } {
    break
  }
  dict for {name net} $nets {
    set driver [eco_driver $net]
    if { $driver eq "NULL" } {
      utl::warn FLW 63 "ECO: net $name has no driver, left to sign-off"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set slew [fix_net_slew $net]

    # Stronger driver of the same function, the smallest that reaches 0.4 ns
    # A flop or latch keeps its size, since a faster clock-to-output would
    # take from the scan paths' hold slack, which no session of this pass reads.
    set sequential [regexp {^sky130_fd_sc_hd__(s?e?df|dlx|dlr|s?dlclkp)} $master]
    if { !$sequential && [regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $master -> family size] } {
      set sizes {}
      foreach cell [get_lib_cells -quiet */${family}_*] {
        if { [regexp "^${family}_(\\d+)\$" [get_name $cell] -> other] && $other > $size } {
          dict set sizes $other [get_name $cell]
        }
      }
      foreach other [lsort -integer [dict keys $sizes]] {
        replace_cell [get_cells [eco_sta_name [$inst getName]]] [lindex [get_lib_cells */[dict get $sizes $other]] 0]
        if { [fix_net_slew $net] <= 0.4 } {
          break
        }
      }
      if { [dict size $sizes] } {
        incr resized
        lappend resized_cells $inst
      }
    }

    set after [fix_net_slew $net]
    set how ""
    if { $after > 0.4 } {
      set buffer [fix_buffer_at_driver $net $driver]
      if { $buffer ne "" } {
        set after [expr { max([fix_net_slew $net], [fix_net_slew [[$buffer findITerm X] getNet]]) }]
        set how ", [[$buffer getMaster] getName] at the driver"
      }
    }
    utl::report [format "ECO: net %s, driver %s %s -> %s%s, slew %.3f -> %.3f ns" $name [$inst getName] \
      $master [[$inst getMaster] getName] $how $slew $after]
  }
  eco_refresh $connections
}
utl::report "ECO: $resized drivers resized, $buffered buffers at a driver"
set_max_transition 0.5 [current_design]
eco_slew_violators "at the 0.5 ns limit after repair"

# Timing after the edits
# Only full mode can be read here: a second mode's constraints stop on the
# port delays that take a reference pin (OpenSTA cannot replace them). Hold
# in the other modes is kept by leaving every flop and latch at its size.
report_worst_slack -max
report_worst_slack -min

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set intended($name) [$inst getLocation]
  if { [info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
    && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that legalization moved more than 20 um from where this pass put them
set far 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign $intended($name) x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0 }]
  if { $moved > 20 } {
    utl::report [format "ECO: %s moved %.1f um in legalization" $name $moved]
    incr far
  }
}
utl::report "ECO: $far cells moved more than 20 um in legalization"

# Wires of the changed nets only
eco_record_changes $connections
set changed [eco_changed net]
set destroyed 0
foreach name $changed {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    $iterm disconnect
    $iterm connect $net
  }
}
utl::report "ECO: [llength $changed] nets changed, $destroyed wires destroyed"

# Clock trunk nets under their non-default rule
# In the first run of this pass the router kept their wires, and sign-off's
# extraction then found all 50 of them open (none of the others), while the
# router reported no violation. Routed again from their guides, as in the ECO
# round's routing session, they came out whole.
set trunks 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr trunks
  }
}
utl::report "ECO: wires of $trunks clock trunk nets destroyed"
global_route -end_incremental
write_db $::env(OUT)/eco_grt.odb

# ECO 1 on the released layout: IRQ_STATUS[2] on every dropped sample beat
#
# MODE=edit applies the netlist patch that cones.py wrote (PATCH) and places
# the new cells among locked neighbours. MODE=full, legacy and shift repair
# the changed nets, one session a mode because a mode's constraints cannot be
# read over another's, and read sign-off's extraction of the released
# layout. MODE=groute routes the changed nets globally. route.py routes them
# in detail.

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow typ fast
foreach {corner lib} {slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95} {
  read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$lib.lib
  foreach view [glob $::env(VIEWS)/*.lib] {
    read_liberty -corner $corner $view
  }
}

set_thread_count $::env(CORES)
read_db $::env(IN)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/eco_repair.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]
set changes $::env(OUT)/eco1_changes.txt

# Nets or new cells that this ECO made or changed, from earlier sessions
proc eco1_changed { kind } {
  set names {}
  if { ![file exists $::env(OUT)/eco1_changes.txt] } {
    return {}
  }
  set file [open $::env(OUT)/eco1_changes.txt]
  foreach line [split [read $file] "\n"] {
    if { [lindex $line 0] eq $kind && ($kind eq "net" || [lindex $line 2] eq "new") } {
      lappend names [lindex $line 1]
    }
  }
  close $file
  return [lsort -unique $names]
}

# Pins of every net, from a connection list of eco_connections
proc eco1_net_pins { connections } {
  set pins {}
  dict for {name state} $connections {
    foreach {pin net} [lindex $state 1] {
      dict lappend pins $net $name/$pin
    }
  }
  return $pins
}

# Changes of this session, added to the list
# Cells are listed as eco_changes finds them. Nets are listed where they are
# new or their pins changed. A net that only lost pins is routed again too:
# where the released route had passed through a removed cell's pin its wire
# falls into pieces, and where it ended there, the stub's li1 landing alone
# breaks li1's minimum area (the trial on run 20's layout: 5 open nets and 119
# Min Area/li1 markers on 34 of 36 such nets). A net whose pins did not
# change keeps its wire.
proc eco1_record { before } {
  lassign [eco_changes $before] insts nets
  set was [eco1_net_pins $before]
  set now [eco1_net_pins [eco_connections]]
  set file [open $::env(OUT)/eco1_changes.txt a]
  foreach {name how} $insts {
    puts $file [list inst $name $how]
  }
  set listed 0
  dict for {net pins} $now {
    set old [expr { [dict exists $was $net] ? [dict get $was $net] : {} }]
    foreach pin $pins {
      if { $pin ni $old } {
        puts $file [list net $net]
        incr listed
        break
      }
    }
  }
  set lost 0
  dict for {net pins} $was {
    if { [dict exists $now $net] && [llength [dict get $now $net]] < [llength $pins] } {
      set gained 0
      foreach pin [dict get $now $net] {
        if { $pin ni $pins } {
          set gained 1
        }
      }
      if { !$gained } {
        puts $file [list net $net]
        incr lost
      }
    }
  }
  close $file
  utl::report "ECO 1: [expr { [llength $insts] / 2 }] cells, $listed nets with new pins and $lost nets that only lost pins recorded"
}

# Only new cells move: every other placed cell is locked while legalizing.
proc eco1_legalize { } {
  set fresh [eco1_changed inst]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getName] ni $fresh && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco1_find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 70 "ECO 1: no instance $name in the released layout."
  }
  return $inst
}

# A net of the released layout, named by its driver pin or port
proc eco1_find_net { reference } {
  lassign $reference kind name pin
  set block [ord::get_db_block]
  switch $kind {
    pin {
      set net [[[eco1_find_inst $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    new {
      set net [$block findNet $name]
    }
  }
  if { $net eq "NULL" || $net eq "" } {
    utl::error FLW 71 "ECO 1: no net for $reference."
  }
  return $net
}

# Signal loads of a net, antenna diodes left out
proc eco1_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2" } {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

# Global route of the changed nets
# Their wires and old guides go. On a routed database the global router
# routes only the nets without a wire, so that every changed net gets fresh
# guides and no other net's guides change. (The incremental mode reroutes
# only nets whose pins moved inside its own session, so it left the changed
# nets on their released guides and the new nets with none.)
if { $::env(MODE) eq "groute" } {
  source flow/pre_global_route.tcl
  set names {}
  foreach name [eco1_changed net] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    lappend names $name
  }
  utl::report "ECO 1: wires and guides of [llength $names] changed nets removed"
  global_route -congestion_iterations 30 -verbose
  set unguided {}
  foreach name $names {
    set net [$block findNet $name]
    if { [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
      lappend unguided $name
    }
  }
  if { [llength $unguided] } {
    utl::error FLW 76 "ECO 1: changed nets without guides after global route: $unguided"
  }
  write_db $::env(OUT)/eco1_grt.odb
  exit
}

# Repair of the changed nets, one mode a session
# Every other net and cell is dont_touch, so the resizer can only size or
# buffer what this ECO made. Capture mode differs from shift in scan_en only,
# so its constraints are read over shift's.
if { $::env(MODE) in {full legacy shift} } {
  set connections [eco_connections]
  set changed_nets [eco1_changed net]
  eco_parasitics $changed_nets
  set fresh [eco1_changed inst]
  set held_nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getName] ni $changed_nets } {
      lappend held_nets [eco_sta_name [$net getName]]
    }
  }
  set held_insts {}
  foreach inst [$block getInsts] {
    if { [$inst getName] ni $fresh } {
      lappend held_insts [eco_sta_name [$inst getName]]
    }
  }
  set_dont_touch [get_nets $held_nets]
  set_dont_touch [get_cells $held_insts]
  unset -nocomplain ::env(SCAN_CONTROLS_FREE)
  set ::clock_tree_built 1
  source $::env(PATCH)
  set modes [expr { $::env(MODE) eq "shift" ? {shift capture} : $::env(MODE) }]
  foreach mode $modes {
    read_sdc constraints/$mode.sdc
    set_max_transition 0.45 [current_design]
    foreach name $eco_changed {
      report_checks -through [get_pins [eco_sta_name $name]/D] -path_delay min_max -format end
    }
    repair_design -verbose
    repair_timing -setup -verbose
    repair_timing -hold -hold_margin 0.05 -verbose
    report_worst_slack -max
    report_worst_slack -min
  }
  unset_dont_touch [get_nets $held_nets]
  unset_dont_touch [get_cells $held_insts]
  eco1_record $connections
  eco1_legalize
  write_db $::env(OUT)/eco1_$::env(MODE).odb
  exit
}

# Fill is taken out for legalization and put back after routing. It is left
# out of the change list.
source $::env(PATCH)
remove_fillers
set connections [eco_connections]

# New gates of the changed cones
foreach gate $eco_gates {
  lassign $gate name cell output net_name inputs
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  [$inst findITerm $output] connect $net
}
foreach gate $eco_gates {
  lassign $gate name cell output net_name inputs
  set inst [$block findInst $name]
  foreach {pin reference} $inputs {
    [$inst findITerm $pin] connect [eco1_find_net $reference]
  }
}

# Changed registers take their new inputs
# Nets that may have lost their last load are kept by name, since a
# destroyed net's handle is not safe to touch.
set dead_nets {}
foreach connection $eco_connections {
  lassign $connection name pin reference
  set iterm [[eco1_find_inst $name] findITerm $pin]
  lappend dead_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco1_find_net $reference]
}

# Removed registers
# Each one leaves its chain: whatever its Q drove takes the net on its SCD,
# so the chain keeps its order with one flop less. Its Q then drives only
# logic that the patched design no longer has, which the sweep below takes
# out, and a load that survives the sweep stops the script.
set bypassed {}
foreach name $eco_removed {
  set inst [eco1_find_inst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  set q [[$inst findITerm Q] getNet]
  if { [llength [$q getBTerms]] } {
    utl::error FLW 73 "ECO 1: $name drives a port."
  }
  foreach iterm [eco1_loads $q] {
    lappend bypassed [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$scan_in getName]]
    $iterm disconnect
    $iterm connect $scan_in
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend dead_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

# Chain splices
# The removed flops leave their chains short, so segments of the longest
# chains move into them (chains.py). Every source net is taken before any
# pin moves.
foreach splice $eco_splices {
  set nets {}
  foreach move $splice {
    lassign $move name pin source source_pin
    lappend nets [[[eco1_find_inst $source] findITerm $source_pin] getNet]
  }
  foreach move $splice net $nets {
    lassign $move name pin
    set iterm [[eco1_find_inst $name] findITerm $pin]
    lappend dead_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  }
}

# Sweep of logic that drives nothing
set swept 0
while { [llength $dead_nets] } {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if { $net eq "NULL" || [llength [eco1_loads $net]] } {
    continue
  }
  set driver [eco_driver $net]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2" } {
      odb::dbInst_destroy [$iterm getInst]
      incr swept
    }
  }
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] } {
      utl::error FLW 74 "ECO 1: [$inst getName] would be left driving nothing."
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if { $other ne "NULL" && ![$other isSpecial] && $other ne $net } {
        lappend dead_nets [$other getName]
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Every pin that a removed register drove now takes its chain's data: the
# next flop's SCD, or a lockup latch's D
foreach triple $bypassed {
  lassign $triple name pin scan_in
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  if { !([[$inst getMaster] isSequential] && $pin in {SCD D}) } {
    utl::error FLW 75 "ECO 1: $name/$pin, once driven by a removed register, survived the sweep."
  }
  utl::report "ECO 1: $name/$pin now on $scan_in"
}
utl::report "ECO 1: [llength $eco_gates] gates added, [llength $eco_connections] register pins reconnected, [llength $eco_removed] registers removed, $swept cells swept"

# New cells beside their loads
# Each goes to the mean of the cells on its nets, and only new cells move
# when legalized.
foreach gate $eco_gates {
  set inst [$block findInst [lindex $gate 0]]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED} } {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
  set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
eco1_record $connections
eco1_legalize
write_db $::env(OUT)/eco1_edit.odb

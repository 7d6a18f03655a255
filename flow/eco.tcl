# ECO round on the routed block, one session a mode

# Libraries by corner
# tt is loaded beside ss and ff because shift-mode hold has missed at tt
# where ss and ff met it.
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

# Detailed route, antenna repair, fill
if { $::env(MODE) eq "route" } {
  source flow/eco_route.tcl
  exit
}

# Probe and lpflow cells kept out
# In the first test of this round the resizer took probec_p_8 for a buffer,
# and its shapes on every layer kept its supply pin off the grid (PSM-0069).
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]

# Slew and antenna repair of a routed round's layout (MODE=fix)
if { $::env(MODE) eq "fix" } {
  source flow/eco_fix.tcl
  exit
}

# Constraints after the parasitics, as sign-off reads them
# The port budgets take their reference register from the clock arrivals at
# the time the SDC is read. Read before the SPEF, the first round's session
# saw shift-mode hold 0.11 ns better than sign-off did at ff.
eco_parasitics
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc

if { $::env(MODE) in {full legacy} } {
  # Slew repaired to 0.45 ns
  # After run 12 routed every net again, 201 pins at ss were over the 0.5 ns
  # limit where this session had seen one.
  set slew_limit 0.45
  set_max_transition $slew_limit [current_design]
  report_worst_slack -max
  report_tns
  set connections [eco_connections]

  # Clock trunks over the slew limit
  # repair_design passes over clock nets. A trunk buffer whose net is over
  # the limit is cloned from its own input and the clone takes the half of
  # the loads on its side, so both halves keep the same number of stages.
  eco_step eco_split_clock_nets
  eco_refresh $connections

  # Slew and capacitance
  # Case analysis on the clock-mux enables is lifted for this step, because
  # repair skips constant nets although these wires still switch.
  foreach pin {u_rate_mux/u_en_a_fall/Q u_rate_mux/u_en_b_fall/Q u_rc_scan_mux/u_en_a_fall/Q
    u_rc_scan_mux/u_en_b_fall/Q u_aclk_scan_mux/u_en_a_fall/Q u_aclk_scan_mux/u_en_b_fall/Q
    u_engine0/u_scan_mux/u_en_a_fall/Q u_engine0/u_scan_mux/u_en_b_fall/Q
    u_engine1/u_scan_mux/u_en_a_fall/Q u_engine1/u_scan_mux/u_en_b_fall/Q} {
    # Engine scan muxes only in the folded netlist
    set held [get_pins -quiet $pin]
    if { [llength $held] } {
      unset_case_analysis $held
    }
  }
  repair_design -verbose
  read_sdc constraints/$::env(MODE).sdc
  set_max_transition $slew_limit [current_design]
  eco_step eco_repair_slew
  eco_refresh $connections

  # SRAM outputs over their capacitance limit
  eco_step eco_repair_macro_loads
  eco_refresh $connections

  # Setup
  # The one endpoint that sign-off failed (sr_mu[3] to product[3][10]) had
  # +0.001 ns after the flow's repair and -0.095 ns at sign-off, so the
  # repair here keeps 0.1 ns in hand.
  repair_timing -setup -setup_margin 0.1 -verbose
  report_worst_slack -max
  report_tns
  eco_slew_violators "after setup repair"

  eco_record_changes $connections
  write_db $::env(OUT)/eco_$::env(MODE).odb
  exit
}

report_worst_slack -min
report_tns -min
set connections [eco_connections]

# Cell state before this pass
# Cells that the functional passes only connected to a new net keep their
# place. In run 11 all 1,234 were legalized again, one moved 213 um, and the
# router then stalled.
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach name [eco_changed inst {new resized}] {
  unset -nocomplain before($name)
}

remove_fillers
source flow/pre_global_route.tcl
global_route -start_incremental

# Output ports
# Scan stitching joined two chain ends to their ports after the flow had
# given 80 of the 93 outputs a buf_4, so every output that switches gets one
# here. The two tie-cell outputs never switch.
# A buffer that drives its port alone is kept. One that also drives other
# pins gets a port buffer: in runs 16 to 19 the wire buffer on scan_out[10]
# also fed s_axi_rdata[0]'s output buffer, so that arc of the Liberty model
# missed the flat analysis by 33 ps, since the model cannot see the load of
# the other port.
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  set driver [eco_driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  set alone [expr { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1 }]
  if { $master eq "sky130_fd_sc_hd__conb_1" || ($alone && [string match sky130_fd_sc_hd__*buf_* $master]) } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  eco_insert $net $port_buffer {} [list $bterm] port_buffer_[string map {[ _ ] ""} [$bterm getName]] $x $y
  utl::report "ECO: [$bterm getName] buffered, driven by $master"
}

# Input ports
# Scan stitching also joined scan_in[6] and scan_in[7] to flops after the
# flow had buffered the inputs, so an input with a load other than a buffer
# (clkbuf_16 at the clock pins), a hold delay cell or an antenna diode gets a
# buffer here. The delay cells are listed because the first try of this step
# took the flow's hold delay cells on the AXI inputs for logic.
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set bare {}
  foreach iterm [$net getITerms] {
    if { ![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|dlybuf|diode)} [[[$iterm getInst] getMaster] getName]] } {
      lappend bare $iterm
    }
  }
  if { [llength $bare] == 0 } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  eco_insert $net $port_buffer [$net getITerms] {} port_buffer_[string map {[ _ ] ""} [$bterm getName]] $x $y
  utl::report "ECO: [$bterm getName] buffered, [llength $bare] of its loads were not buffers"
}
eco_refresh $connections

# Hold in shift mode, where one scan_clk edge reaches both roots
# With sign-off's extraction read ahead of the constraints, this session reads
# the same worst hold as sign-off did at ff (-0.060 ns). The 0.05 ns margin
# covers the estimated wires of the new cells.
repair_timing -hold -hold_margin 0.05 -verbose
report_worst_slack -min
report_tns -min

# Hold in capture mode
# Only scan_en differs from shift, so the constraints can be read over them.
read_sdc constraints/capture.sdc
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -verbose
report_worst_slack -min
report_tns -min
eco_slew_violators "after hold repair"

# Legalize new and changed cells only
set locked {}
set added {}
foreach inst [$block getInsts] {
  if { [info exists before([$inst getName])] && [lindex $before([$inst getName]) 0] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  if { ![info exists before([$inst getName])] } {
    lassign [$inst getLocation] x y
    lappend added "[$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]"
  }
}
utl::report "ECO: [llength $added] cells new or changed in this round"
foreach line [lrange $added 0 20] {
  utl::report "  $line"
}

# Every signal wire routed again from its guide
# We destroy the old wires and keep the guides, so the router starts as the
# flow's route stage did, which ended with no violations. Over the old wires
# of run 11 it stopped twice on pins without an access point (DRT-1231) and
# then stalled at 2,423 and 4,186 violations, most of them shorts on met1 and
# met2.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    incr changed
  }
}
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr touched
  }
}
utl::report "ECO: $changed cells new, moved or resized; wires of all $touched routed nets destroyed"

# Nets changed by the functional passes
# One pin of each is connected again, because the incremental router has not
# seen changes made in other sessions.
foreach name [eco_changed net] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    $iterm disconnect
    $iterm connect $net
  }
}

# Full global route on overflow
# After run 12's second round (1,233 cells new, moved or resized, 5,414 nets)
# the incremental router stopped over capacity (GRT-0232). On that error the
# whole block is routed globally again, as in the flow's global route stage.
if { [catch { global_route -end_incremental } message] } {
  if { ![string match *GRT-0232* $message] } {
    error $message
  }
  utl::report "ECO: incremental global route over capacity ($message); the whole block is routed globally again"
  pin_access
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(OUT)/eco_congestion.rpt
}

# Nets left without a route
# A net that an earlier session made can get no guides from the incremental
# router even with a pin connected again (six slew-buffer nets in round two
# on run 09). Moving its pins to a new net in a second incremental pass gets
# it routed, and any net still without a route stops the round.
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [llength [$net getGuides]] == 0 && [$net getWire] eq "NULL" } {
      lappend found $net
    }
  }
  return $found
}
set unrouted [unrouted_nets]
if { [llength $unrouted] } {
  utl::report "ECO: [llength $unrouted] nets without guides, routed again: [lmap net [lrange $unrouted 0 9] { $net getName }]"
  global_route -start_incremental
  foreach net $unrouted {
    set fresh [odb::dbNet_create $block [eco_free_net_name [$net getName]_eco]]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
  }
  global_route -end_incremental
  set unrouted [unrouted_nets]
  if { [llength $unrouted] } {
    utl::error FLW 53 "[llength $unrouted] nets still without a route: [lmap net [lrange $unrouted 0 9] { $net getName }]"
  }
}
# Detailed routing in a session of its own (MODE=route)
# In run 12's second round, antenna repair in the session that had routed the
# whole block globally routed all 85,894 nets again, and the detailed router
# then began at 149,763 violations over the existing wires.
write_db $::env(OUT)/eco_grt.odb

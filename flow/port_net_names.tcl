# Port nets keep their port's name
# Sourced by the ECO round (flow/eco.tcl) before it writes the routed block.
# A buffer put between a port net and the port moves the port onto the
# buffer's new net, and the old net keeps the port's name without the port.
# The Verilog writer then prints that net under the port's name beside an
# assign from the new net, so the netlist shows two drivers on the port (run
# 12: scan_out[15] behind a slew buffer, which stopped the scan shift
# simulation). Each such pair of nets swaps names; wires and pins stay.
proc port_net_names {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getName] eq $port } {
      continue
    }
    set stray [$block findNet $port]
    if { $stray eq "NULL" } {
      continue
    }
    if { [llength [$stray getBTerms]] } {
      utl::error FLW 60 "Net $port carries another port than $port."
    }
    set old_name [$net getName]
    set stray_name ${old_name}_in
    if { [$block findNet $stray_name] ne "NULL" } {
      utl::error FLW 61 "Net $stray_name exists already."
    }
    $stray rename $stray_name
    $net rename $port
    utl::report "Port net: $port takes its name back from $old_name, the old net is now $stray_name"
    incr swapped
  }
  utl::report "Port net: $swapped port nets renamed"
  return $swapped
}

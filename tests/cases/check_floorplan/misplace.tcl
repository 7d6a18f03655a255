# Writes a copy of a placed database that breaks the floorplan and scan rules
# usage: openroad -exit misplace.tcl (GOOD and BAD in the environment)

read_db $::env(GOOD)
set block [ord::get_db_block]

# engine 0's sample buffer turned to R0 and pushed off the 6.9 um grid
foreach inst [$block getInsts] {
  if { [string map {. / \\ {}} [$inst getName]] eq "u_engine0/u_sample_buffer/u_sram" } {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setOrient R0
    $inst setLocation $x [expr { $y - 20000 }]
  }
}

# soft blockages removed
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
  }
}

# an AFE pin moved to the north edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm {afe_data[0]}] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer 20000 [expr { [$die yMax] - 1000 }] 20280 [$die yMax]
}

# chain 3 cut at its scan_out
[$block findBTerm {scan_out[3]}] disconnect

write_db $::env(BAD)

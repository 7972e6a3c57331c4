# Clock buffer at a register or gate

# Put a buffer at the instance's location between its CLK pin and the clock
# net that fed it, on a new clock net named after the buffer
proc insert_clock_buffer {master name inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm X] connect $output
  return $buffer
}

# Balance the clock gates' branches against the free tree
#
# The tree builder balances a gated branch against the free branches of its
# clock only coarsely: in the seventh sign-off run the registers behind the
# histogram's half gate were clocked 0.2 to 0.4 ns before the free tree's,
# and clk_core's skew was 0.620 ns against 0.6 ns. This delays each gate's
# clock input by buffers at the gate until its registers' mean arrival
# comes within half a buffer's delay of the free tree's mean. Needs
# propagated clocks and parasitics.

# The register pins below a clock net, through the tree's buffers and
# inverters, as timing pins. SRAM clock pins are left out: a gate that
# clocks only SRAMs stays early, which is hold margin for their inputs
# (0.9 ns of hold on the write data).
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        # The tree's dummy loads leave their outputs open
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc balance_gated_branches {clock max_buffers} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} { lappend gates $inst }
  }

  # The free tree's sinks: the clock's register pins behind no gate
  set gated [dict create]
  foreach gate $gates {
    foreach pin [clock_sinks_below [[$gate findITerm GCLK] getNet]] { dict set gated [get_full_name $pin] 1 }
  }
  set free {}
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] $clock] < 0} continue
    if {![dict exists $gated [get_full_name $pin]]} { lappend free $pin }
  }
  if {![llength $free]} { error "balance_gates: no free sink of $clock" }
  set free_mean [mean_arrival $free]

  set added 0
  foreach gate $gates {
    set clock_pin [get_pins "[$gate getName]/CLK"]
    if {[lsearch -exact [lmap c [get_property $clock_pin clocks] { get_name $c }] $clock] < 0} continue
    set sinks [clock_sinks_below [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set before [mean_arrival $sinks]
    set count 0
    while {$count < $max_buffers} {
      set mean [mean_arrival $sinks]
      # Add a buffer, and keep it if the branch comes nearer the free mean
      set buffer [insert_clock_buffer $master "clkbuf_gate_balance_${added}" $gate]
      set input_iterm [$gate findITerm CLK]
      set input_net [[$buffer findITerm A] getNet]
      set output [$input_iterm getNet]
      estimate_parasitics -placement
      set after [mean_arrival $sinks]
      if {abs($after - $free_mean) >= abs($mean - $free_mean)} {
        # Undo: the branch was as near as one buffer allows
        $input_iterm disconnect
        $input_iterm connect $input_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
      }
      incr added
      incr count
    }
    puts [format "balance_gates: %s, %d sinks, mean arrival %.3f ns -> %.3f ns against the free tree's %.3f ns, %d buffers" \
      [$gate getName] [llength $sinks] $before [mean_arrival $sinks] $free_mean $count]
  }
  return $added
}

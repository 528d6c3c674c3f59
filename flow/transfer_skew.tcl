# Skew between clk and clk_ctrl

# Latest arrival of the rising clock edge at a register's clock pin
proc clock_pin_latency {cell} {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# List {offset launch capture} for every pair of scan flops that transfers
# between the two clocks at one corner, where offset is the clk register's
# clock latency less the clk_ctrl register's. Ports, macros and clock gates
# are left out, because they are timed against the mean arrival or are no
# register.
proc transfer_skews {corner} {
  sta::worst_slack_cmd max
  set skews {}
  foreach {launch capture} {clk clk_ctrl clk_ctrl clk} {
    set ends [find_timing_paths -path_delay max -corner $corner \
      -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint]
    foreach end $ends {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      if {[get_property $start is_port] || [get_property $finish is_port]} {
        continue
      }
      set start_cell [get_cells -of_objects $start]
      set finish_cell [get_cells -of_objects $finish]
      if {![string match sg13g2_sdf* [get_property $start_cell ref_name]] \
          || ![string match sg13g2_sdf* [get_property $finish_cell ref_name]]} {
        continue
      }
      set offset [expr {[clock_pin_latency $start_cell] - [clock_pin_latency $finish_cell]}]
      if {$launch eq "clk_ctrl"} {
        set offset [expr {-$offset}]
      }
      lappend skews [list $offset [get_full_name $start_cell] [get_full_name $finish_cell]]
    }
  }
  return $skews
}

# Mean offset and the pair of largest skew from transfer_skews
proc skew_summary {skews} {
  if {![llength $skews]} {
    error "no register transfers between clk and clk_ctrl were found"
  }
  set total 0.0
  set worst [lindex $skews 0]
  foreach item $skews {
    set total [expr {$total + [lindex $item 0]}]
    if {abs([lindex $item 0]) > abs([lindex $worst 0])} {
      set worst $item
    }
  }
  return [list [expr {$total / [llength $skews]}] $worst]
}

# Move clk_ctrl onto clk at the transfer registers
# Buffers go into the chain at the clk_ctrl root, as many at a time as the
# last buffer's delay says, or come out of it one at a time, until the mean
# offset is within half a buffer of the lead that the caller gives. The offset is measured without
# the OCV derates, which would add to one side. The caller's estimate
# command runs again after each change.
proc balance_clk_ctrl {buffer_cell lead estimate} {
  set block [ord::get_db_block]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set step_delay 0.0
  set count 1
  for {set step 0} {$step < 32} {incr step} {
    lassign [skew_summary [transfer_skews slow]] offset worst
    puts [format "balance: clk_ctrl %.3f ns ahead of clk at the transfer registers, worst pair %.3f ns (%s to %s)" \
      $offset {*}$worst]
    if {$step > 0} {
      set step_delay [expr {abs($last_offset - $offset) / $count}]
    }
    set error [expr {$offset - $lead}]
    if {abs($error) < max(0.06, $step_delay / 2)} {
      break
    }
    if {$error < 0} {
      set chain {}
      foreach inst [$block getInsts] {
        if {[string match clk_ctrl_balance_* [$inst getName]]} {
          lappend chain [$inst getName]
        }
      }
      if {![llength $chain]} {
        puts "balance: no buffer is left in the chain"
        break
      }
      set name [lindex [lsort -dictionary $chain] end]
      puts "balance: removing $name"
      remove_buffers [list $name]
      set count 1
    } else {
      set count [expr {$step_delay > 0 ? max(1, int($error / $step_delay)) : 1}]
      for {set index 0} {$index < $count} {incr index} {
        set root [[$block findBTerm clk_ctrl] getNet]
        insert_buffer -buffer_cell $buffer_cell -net [$root getName] \
          -buffer_name clk_ctrl_balance_${step}_$index -net_name clk_ctrl_balance
      }
    }
    {*}$estimate
    set last_offset $offset
  }
}

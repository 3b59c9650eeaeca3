# ----------------------------------------------------------------------------
# useful_skew.tcl: clock leaf delays for capture registers that need time
# ----------------------------------------------------------------------------

# Used on a routed database with its extraction read, by the ECO stage and
# the ECO rounds, before their setup moves. A stage that sources this file
# has the constraints and parasitics read, the placement estimate set for
# changed nets, and defines note {label text}.
#
# The routed tree of run R8 spread the register arrivals of clk_core over
# 0.935 ns at the slow corner (2.709 to 3.644 ns, standard deviation 0.131
# ns), with at most 0.075 ns within one leaf: the spread lies between the
# leaves. Its worst setup path before the ECO stage launched at 3.53 ns and
# was captured at 2.91 ns, 0.62 ns of the 0.92 ns that it missed by.
#
# A leaf here is a buffer whose output drives flip-flop clock pins only. For
# each leaf the registers give three figures, each the worst over its
# registers and the corners: setup slack into them (s_in), setup slack out
# of them (s_out) and hold slack into them (h_in). A delay d ahead of the
# leaf buffer moves s_in up by d, s_out down by d and h_in down by d. A leaf
# whose s_in misses the target gets the largest delay cell whose delay at
# the slow corner stays within (s_out - s_in) / 2, h_in less the hold
# floor, and target - s_in plus the step. Each pass times the design again,
# so that a register's paths out of a delayed leaf count in the next pass.

# Delay cells, shortest first, with their delay at the slow corner into one
# leaf buffer's input (the kit's slow Liberty at 0.1 ns input slew and about
# 10 fF of load, rounded down).
set skew_delay_cells {
  sg13g2_buf_2         0.10
  sg13g2_dlygate4sd1_1 0.20
  sg13g2_dlygate4sd2_1 0.28
  sg13g2_dlygate4sd3_1 0.55
}
# Hold slack that a delayed leaf's registers may be left with, over both
# corners, for the hold repair that follows. On run R8's route before its
# ECO stage (setup -0.921 ns, TNS -12.9 ns at 8.695 ns, hold -0.596 ns),
# this floor gave setup -0.182 ns and TNS -0.63 ns with 42 cells, the hold
# miss unchanged and 243 hold endpoints to repair against 207 (a probe
# session on the placement estimate for the new nets). A floor of +0.10 ns
# moved 5 leaves and left the worst path as it was.
set skew_hold_floor   -0.30
# Smallest delay worth a cell
set skew_min_delay    0.08
# Passes, each followed by a new timing
set skew_passes       3
# Sign-off holds the registers on port paths within 0.5 ns of the mean
# clock arrival, so their leaves are left alone. The reset and the test
# controls are not port paths in the functional mode.
set skew_quiet_ports  {clk_core hclk hresetn scan_en test_mode}

# The clock pin of the kit's flip-flops, and the inputs at which a register
# of one clock can drive a register of the other: the scan input along the
# chains, and the data input of the synchronizers and hold registers
namespace eval useful_skew {
  variable clock_pin CLK
  variable hop_pins  {SCD D}
}

# Leaves of the tree: {buffer_instance {register_instances}}, for each buffer
# whose output net drives only clock pins of flip-flops, none of them on a
# port path.
proc useful_skew::leaves {block} {
  set ports [useful_skew::port_registers $block]
  note useful_skew "registers on port paths, left alone: [dict size $ports]"
  # The capture register of a hop between clocks is timed for hold only in
  # shift mode, which the functional constraints read here do not
  # describe, so its leaf is left alone as well: on trial E8 three delay
  # cells (0.89 ns at the slow corner) ahead of u_cfg.response_clk's leaf
  # set sign-off's shift hold miss of -0.473 ns on the scan hop from
  # hold_addr[6] to resp_rdata[0].
  set hops 0
  foreach hop [useful_skew::clock_hops $block] {
    dict set ports [useful_skew::key [[lindex $hop 0] getName]] 1
    incr hops
  }
  note useful_skew "capture registers of hops between clocks, left alone: $hops"
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set only_registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![[$load getMaster] isSequential] || [[$iterm getMTerm] getName] ne $useful_skew::clock_pin
          || [dict exists $ports [useful_skew::key [$load getName]]]} {
        set only_registers 0
        break
      }
      lappend registers $load
    }
    if {$only_registers && [llength [$net getBTerms]] == 0 && [llength $registers] > 0} {
      lappend leaves [list $inst $registers]
    }
  }
  return $leaves
}

# A register's name as a key: the database keeps the brackets' escapes that
# the timer's names leave out, so both drop them.
proc useful_skew::key {name} {
  return [string map {\\ {}} $name]
}

# Registers on timed paths from or to the ports, as the timer finds them
# with the constraints read: the endpoints of paths from each input that
# is not quiet, and the register behind each output. Returns a dict of
# instance names.
proc useful_skew::port_registers {block} {
  global skew_quiet_ports
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set quiet 0
    foreach pattern $skew_quiet_ports {
      if {[string match $pattern [get_full_name $port]]} {
        set quiet 1
      }
    }
    if {!$quiet} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach min_max {max min} {
    foreach end [find_timing_paths -from $inputs -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1] {
      set inst [[$end pin] instance]
      if {$inst ne "NULL" && $inst ne ""} {
        dict set registers [useful_skew::key [get_full_name $inst]] 1
      }
    }
  }
  # The outputs are registered: each output's register is found by
  # tracing back from the port through buffers and inverters. Taking the
  # start path of the timer's paths to the outputs found no register at
  # all (its start is the clock source once clocks are propagated), so
  # pix_out_data[2]'s leaf was delayed twice on trial E7.
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [$driver getMaster]
      if {[$master isSequential]} {
        dict set registers [useful_skew::key [$driver getName]] 1
        break
      }
      if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $registers
}

# The register that drives a net, through buffers, inverters and delay
# cells (the hold repair's), or the empty string.
proc useful_skew::driving_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The names of the clocks that reach a register's clock pin, as the timer
# propagates them with the constraints read, sorted. The clock arrival
# search that an earlier version read here returned nothing for a pin
# until the timer had been updated, so trial E8 found no hop at all.
proc useful_skew::register_clocks {inst} {
  set pin [sta::find_pin "[$inst getName]/$useful_skew::clock_pin"]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [sta::get_name $clock]
  }
  return [lsort -unique $names]
}

# Whether a register's output drives only data inputs of flip-flops, through
# buffers and inverters: the first stage of a synchronizer.
proc useful_skew::feeds_registers_only {inst} {
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set nets [list [$output getNet]]
  set loads 0
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        return 0
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getName] in {D SCD}} {
          incr loads
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [$master getName]]} {
          lappend next [[$load findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]] getNet]
        } else {
          return 0
        }
      }
    }
    set nets $next
  }
  return [expr {$loads > 0 && ![llength $nets]}]
}

# Hops between clocks: flip-flop inputs (hop_pins) that a register of other
# clocks drives, through buffers, inverters and delay cells only. A data
# input counts only where the capturing register is a synchronizer's first
# stage: the configuration registers take their data straight from the
# fabric's write holding register too, and a search without that limit
# found 950 hops on trial E10's database and gave them 1,900 delay cells
# (trial E11, stopped), where E10 missed shift hold on the synchronizer
# alone. Returns
# {capture launch launch_clocks capture_clocks pin} for each. Trial E9's
# shift mode missed hold by -0.106 ns at the fast corner on the data input
# of the request synchronizer (req to u_cfg.u_sync_req.stage1), which the
# scan input alone did not find.
proc useful_skew::clock_hops {block} {
  sta::worst_slack_cmd max
  set hops {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set capture_clocks ""
    foreach pin $useful_skew::hop_pins {
      set input [$inst findITerm $pin]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      if {$pin ne "SCD" && ![useful_skew::feeds_registers_only $inst]} {
        continue
      }
      set launch [useful_skew::driving_register [$input getNet]]
      if {$launch eq ""} {
        continue
      }
      if {$capture_clocks eq ""} {
        set capture_clocks [useful_skew::register_clocks $inst]
      }
      set launch_clocks [useful_skew::register_clocks $launch]
      if {[llength $capture_clocks] && [llength $launch_clocks] && $capture_clocks ne $launch_clocks} {
        lappend hops [list $inst $launch $launch_clocks $capture_clocks $pin]
      }
    }
  }
  return $hops
}

# Worst slack of a pin over the corners, or the empty string where no path
# is timed through it.
proc useful_skew::slack {pin_name kind} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set value [get_property $pin slack_$kind]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# {s_in s_out h_in} of a leaf's registers, each the empty string where no
# path is timed.
proc useful_skew::leaf_slacks {registers} {
  set s_in ""
  set s_out ""
  set h_in ""
  foreach inst $registers {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq $useful_skew::clock_pin} {
        continue
      }
      set pin "$name/[$mterm getName]"
      if {[$iterm isOutputSignal]} {
        set value [useful_skew::slack $pin max]
        if {$value ne "" && ($s_out eq "" || $value < $s_out)} {
          set s_out $value
        }
      } elseif {[$iterm isInputSignal]} {
        set value [useful_skew::slack $pin max]
        if {$value ne "" && ($s_in eq "" || $value < $s_in)} {
          set s_in $value
        }
        set value [useful_skew::slack $pin min]
        if {$value ne "" && ($h_in eq "" || $value < $h_in)} {
          set h_in $value
        }
      }
    }
  }
  return [list $s_in $s_out $h_in]
}

# The largest delay cell within a bound (ns), or the empty string.
proc useful_skew::cell_within {bound} {
  global skew_delay_cells skew_min_delay
  set chosen ""
  foreach {cell delay} $skew_delay_cells {
    if {$delay <= $bound && $delay >= $skew_min_delay} {
      set chosen [list $cell $delay]
    }
  }
  return $chosen
}

# Puts a delay cell between the leaf buffer's input and the net that feeds
# it, beside the buffer. insert_buffer may add a number to the names that it
# is given, so the new cell is found as the driver of the leaf's input.
# Returns the new instance.
proc useful_skew::insert_delay {block leaf cell prefix index} {
  set bbox [$leaf getBBox]
  insert_buffer -buffer_cell $cell -load_pins [list "[$leaf getName]/A"] \
    -location [list [expr {[$bbox xMin] / 1000.0}] [expr {[$bbox yMin] / 1000.0}]] \
    -buffer_name ${prefix}_delay_$index -net_name ${prefix}_net_$index
  set net [[$leaf findITerm A] getNet]
  set inst "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    fail "useful skew: insert_buffer put no $cell ahead of [$leaf getName]"
  }
  $net setSigType CLOCK
  return $inst
}

# Runs the passes against a setup target (ns, at the slow corner) and a
# count of cells at most. Returns the number of cells inserted; writes one
# line a leaf to report_file, whose name without folder and extension
# begins the new cells' names.
proc useful_skew::run {block target max_cells report_file label} {
  global skew_passes skew_hold_floor skew_min_delay
  set leaves [useful_skew::leaves $block]
  note $label "leaves with register loads only: [llength $leaves]"
  set report [open $report_file w]
  puts $report [format "%-6s %-40s %8s %8s %8s %-22s %6s" pass leaf s_in s_out h_in cell delay]
  set inserted 0
  for {set pass 1} {$pass <= $skew_passes} {incr pass} {
    set candidates {}
    foreach entry $leaves {
      lassign $entry leaf registers
      lassign [useful_skew::leaf_slacks $registers] s_in s_out h_in
      if {$s_in eq "" || $s_in >= $target} {
        continue
      }
      # A leaf whose registers launch no timed path is bound by hold alone.
      if {$s_out eq ""} {
        set s_out [expr {$s_in + 2.0 * ($target - $s_in)}]
      }
      if {$h_in eq ""} {
        continue
      }
      set bound [expr {min(($s_out - $s_in) / 2.0, $h_in - $skew_hold_floor, $target - $s_in + $skew_min_delay)}]
      set choice [useful_skew::cell_within $bound]
      if {$choice eq ""} {
        continue
      }
      lappend candidates [list $leaf $s_in $s_out $h_in {*}$choice]
    }
    # Worst capture first, so that the cell limit goes where it counts.
    set candidates [lsort -real -index 1 $candidates]
    set count 0
    foreach candidate $candidates {
      if {$inserted >= $max_cells} {
        break
      }
      lassign $candidate leaf s_in s_out h_in cell delay
      puts $report [format "%-6d %-40s %8.3f %8.3f %8.3f %-22s %6.2f" $pass [$leaf getName] $s_in $s_out $h_in $cell $delay]
      useful_skew::insert_delay $block $leaf $cell [file rootname [file tail $report_file]] $inserted
      incr inserted
      incr count
    }
    note $label [format "pass %d: %d leaves delayed; then setup wns %.3f ns, hold wns slow %.3f fast %.3f ns" \
      $pass $count [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    if {$count == 0 || $inserted >= $max_cells} {
      break
    }
  }
  close $report
  note $label [format "delay cells inserted %d; setup wns %.3f ns tns %.3f ns, hold wns slow %.3f fast %.3f ns" \
    $inserted [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
  return $inserted
}

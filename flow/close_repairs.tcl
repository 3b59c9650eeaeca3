# ----------------------------------------------------------------------------
# close_repairs.tcl: repairs of the closing stages on the last pass's route
# ----------------------------------------------------------------------------

# Sourced by flow/eco_close.tcl after flow/eco_setup.tcl, with the
# functional constraints and the extraction read. Sign-off's run on run
# M2's database after three last passes (RTL of 2f0e9bf) failed, besides
# setup (-0.111 ns on one lookup endpoint):
# - port skew at the slow corner, 0.561 ns against 0.5: 27 of the 136
#   registers on port paths 0.50 to 0.57 ns before the core mean (the
#   pix_out registers and u_nbr.u1), after the ECO stage's useful skew had
#   moved the mean 0.11 ns later than the clock stage saw it;
# - clock slew at the typical corner, 222.98 ps against 150 at five
#   window-test registers that one buffer drives over 466 um;
# - capacitance at the slow corner, 313 fF against 300 on two SRAM output
#   registers (bank_dout[491] and bank_dout[401]), whose nets are routed
#   round a bank in about twice their bounding box, so that repair_design,
#   which estimates the net it repairs, finds no violation on them.

# ----------------------------------------------------------------------------
# Early port registers
# ----------------------------------------------------------------------------

# A leaf whose earliest port register arrives more than port_leaf_early
# before the core mean at the slow corner gets the largest delay cell
# (flow/useful_skew.tcl) within the gap less port_leaf_early_aim, and
# within the setup slack out of the leaf's registers less
# port_leaf_early_margin; its latest port register stays within
# port_leaf_late (flow/eco_repairs.tcl) after the mean.
set port_leaf_early        0.35
set port_leaf_early_aim    0.15
set port_leaf_early_margin 0.10

# Registers on port paths: those of useful_skew::port_registers, and the
# register behind each output traced back through buffers, inverters and
# delay cells (useful_skew::driving_register). The first traces through
# buffers and inverters only, and on run M2 the hold repair's delay cells
# between the pix_out registers and their output buffers hid all 20 of
# them: sign-off read pix_out_data[15] 0.577 ns before the mean after the
# first closing pass, which had delayed only the leaves of u_nbr.u1.
proc close_port_registers {block} {
  set ports [useful_skew::port_registers $block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set register [useful_skew::driving_register [$bterm getNet]]
    if {$register ne ""} {
      dict set ports [useful_skew::key [$register getName]] 1
    }
  }
  return $ports
}

proc delay_early_port_leaves {block prefix} {
  global port_leaf_early port_leaf_early_aim port_leaf_early_margin port_leaf_late
  set ports [close_port_registers $block]
  set mean  [mean_of clk_core slow]
  set earliest [dict create]
  set latest   [dict create]
  set registers [dict create]
  foreach register [$block getInsts] {
    set name [$register getName]
    if {![dict exists $ports [useful_skew::key $name]]
        || [$register findITerm $useful_skew::clock_pin] eq "NULL"} {
      continue
    }
    set arrival [clock_pin_arrival "$name/$useful_skew::clock_pin" clk_core slow]
    if {$arrival eq ""} {
      continue
    }
    set leaf [register_leaf $register]
    if {$leaf eq ""} {
      continue
    }
    set key [$leaf getName]
    if {![dict exists $earliest $key] || $arrival < [dict get $earliest $key]} {
      dict set earliest $key $arrival
    }
    if {![dict exists $latest $key] || $arrival > [dict get $latest $key]} {
      dict set latest $key $arrival
    }
  }
  set delayed 0
  set early 0
  dict for {key first} $earliest {
    set gap [expr {($mean - $first) * 1e9}]
    if {$gap <= $port_leaf_early} {
      continue
    }
    incr early
    set leaf [$block findInst $key]
    set loads {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    lassign [useful_skew::leaf_slacks $loads] s_in s_out h_in
    set bound [expr {min($gap - $port_leaf_early_aim,
                         $port_leaf_late - ([dict get $latest $key] - $mean) * 1e9)}]
    if {$s_out ne ""} {
      set bound [expr {min($bound, $s_out - $port_leaf_early_margin)}]
    }
    set choice [useful_skew::cell_within $bound]
    if {$choice eq ""} {
      note clock [format "early port leaf %s: %.3f ns before the mean, no delay cell within %.3f ns" $key $gap $bound]
      continue
    }
    lassign $choice cell delay
    useful_skew::insert_delay $block $leaf $cell $prefix $delayed
    incr delayed
    note clock [format "early port leaf %s: earliest port register %.3f ns before the mean, setup out %s ns, %s (%.2f ns) ahead" \
      $key $gap [expr {$s_out eq "" ? "untimed" : [format %.3f $s_out]}] $cell $delay]
  }
  note clock "early port leaves delayed: $delayed of $early"
  return $delayed
}

# ----------------------------------------------------------------------------
# Useful skew at one register
# ----------------------------------------------------------------------------

# The lookups of finding C2 launch and capture on the same leaf (run M2:
# e6_length[0] and ln_trials[11] on clkbuf_leaf_59), so the leaf delays of
# the ECO stage cannot help them. A register whose setup slack at the slow
# corner stays below the target after sizing gets a delay cell of its own
# between its leaf's net and its clock pin, beside it, chosen as for a leaf
# (useful_skew::run): within half the gap between the slack out of it and
# into it, within its hold slack less the hold floor, and not beyond the
# target by more than the smallest step. Registers on port paths and the
# capture registers of hops between clocks are left alone.
proc skew_capture_registers {block target max_cells prefix} {
  global skew_hold_floor skew_min_delay
  set ports [close_port_registers $block]
  foreach hop [useful_skew::clock_hops $block] {
    dict set ports [useful_skew::key [[lindex $hop 0] getName]] 1
  }
  set registers [dict create]
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    set pin [$end pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    set dbinst [sta::sta_to_db_inst $inst]
    if {![[$dbinst getMaster] isSequential] || [dict exists $ports [useful_skew::key $name]]} {
      continue
    }
    dict set registers $name $dbinst
  }
  set inserted 0
  dict for {name dbinst} $registers {
    if {$inserted >= $max_cells} {
      break
    }
    lassign [useful_skew::leaf_slacks [list $dbinst]] s_in s_out h_in
    if {$s_in eq "" || $h_in eq ""} {
      continue
    }
    if {$s_out eq ""} {
      set s_out [expr {$s_in + 2.0 * ($target - $s_in)}]
    }
    set bound [expr {min(($s_out - $s_in) / 2.0, $h_in - $skew_hold_floor, $target - $s_in + $skew_min_delay)}]
    set choice [useful_skew::cell_within $bound]
    if {$choice eq ""} {
      note skew [format "%s: setup in %.3f out %.3f hold %.3f ns, no delay cell within %.3f ns" $name $s_in $s_out $h_in $bound]
      continue
    }
    lassign $choice cell delay
    set bbox [$dbinst getBBox]
    insert_buffer -buffer_cell $cell -load_pins [list "$name/$useful_skew::clock_pin"] \
      -location [list [expr {[$bbox xMin] / 1000.0}] [expr {[$bbox yMin] / 1000.0}]] \
      -buffer_name ${prefix}_delay_$inserted -net_name ${prefix}_net_$inserted
    set net [[$dbinst findITerm $useful_skew::clock_pin] getNet]
    $net setSigType CLOCK
    incr inserted
    note skew [format "%s: setup in %.3f out %.3f hold %.3f ns, %s (%.2f ns) at its clock pin" $name $s_in $s_out $h_in $cell $delay]
  }
  note skew [format "registers below %.3f ns: %d, delay cells inserted %d; setup wns %.3f ns" \
    $target [dict size $registers] $inserted [sta::worst_slack -max -corner slow]]
  return $inserted
}

# ----------------------------------------------------------------------------
# Capacitance on routed nets
# ----------------------------------------------------------------------------

# A driver over its capacitance limit at the slow corner, on the extraction,
# takes the next larger size of its own family, up to the largest; the nets
# of the two SRAM output registers on run M2 are not changed, only their
# driver. Returns the number resized.
proc resize_capacitance_drivers {block} {
  global report_dir
  set file $report_dir/close_capacitance.txt
  tee -file $file -quiet {report_check_types -max_capacitance -violators -corner slow}
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set resized 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      fail "capacitance violator $pin_name is no pin"
    }
    set inst [get_cells -of_objects $pin]
    set dbinst [sta::sta_to_db_inst $inst]
    set master [[$dbinst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
      note capacitance "$pin_name: $master has no drive size, left"
      continue
    }
    set larger ""
    foreach cell [lsort -dictionary [lmap lib_cell [get_lib_cells -quiet */${family}_*] {get_name $lib_cell}]] {
      if {[regexp "^${family}_(\\d+)\$" $cell -> other] && $other > $size && $larger eq ""} {
        set larger $cell
      }
    }
    if {$larger eq ""} {
      note capacitance "$pin_name: $master is the largest of its family, left"
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$larger] 0]
    incr resized
    note capacitance "$pin_name: $master to $larger"
  }
  note capacitance "drivers resized: $resized; capacitance violations now [sta::max_capacitance_violation_count]"
  return $resized
}

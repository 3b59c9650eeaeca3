# ----------------------------------------------------------------------------
# eco_repairs.tcl: clock and macro input repairs of the ECO stage
# ----------------------------------------------------------------------------

# Sourced by the ECO stage after flow/clock_repair.tcl, flow/macro_clock.tcl
# and flow/useful_skew.tcl, with the constraints and the extraction read;
# the stage defines dbu and note {label text}.
#
# The global-route stage placed its clock repairs on the router's estimate.
# On run R8's routed database, sign-off's clock, slack and electrical groups
# found what the estimate had not shown:
# - in shift mode the fabric registers, clocked from the core tree through
#   the fabric clock multiplexer's test input, about 0.4 ns after the core
#   mean at the slow corner: hold -0.364 ns from ahb_haddr[4] and removal
#   -0.409 ns from hresetn, against input delays of 0 at the mean;
# - bist_dout[52] clocked 0.588 ns after the core mean at the slow corner,
#   against sign-off's 0.5 ns for registers on port paths (16 of 136 over);
# - clock slew of 198.55 ps at typical against 150 at five registers that a
#   buffer 600 um away drives behind a clock gate;
# - bank 5's A_BIST_ADDR[2] with a slew of 1.048 ns at the slow corner
#   against the SRAM's 0.595, at the end of 440 um of wire from its buffer,
#   which the ECO's repair_design had left (two slew misses remained).
# The stage therefore runs the global-route stage's test clock tap and far
# sink repairs again on the extraction, moves the leaves of late port
# registers to an earlier tap, and gives each SRAM data or address input
# with a slow edge a buffer beside the pin.

# A leaf whose port registers arrive more than port_leaf_late after the
# core mean at the slow corner is moved so that they arrive port_leaf_aim
# after it (ns). A move that gains less than port_leaf_gain is not made.
# On trial E6 a port register that had read under 0.3 ns before the ECO
# stage ended 0.549 ns late (pix_out_data[2]), so the threshold leaves room
# for what the route of the changes and the useful skew move.
set port_leaf_late     0.20
set port_leaf_aim      0.05
set port_leaf_gain     0.05
set port_leaf_buffer   sg13g2_buf_8

# The clock repairs name their cells and nets from fixed names and counts
# (test_clock_branch, clock_reach_N). The cells that the global-route stage
# made under those names keep their places under a suffix, so that the
# repairs can run again. Returns the number of objects renamed.
proc rename_stage_cells {block patterns suffix} {
  set renamed 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst rename "[$inst getName]$suffix"
        incr renamed
        break
      }
    }
  }
  foreach net [$block getNets] {
    foreach pattern $patterns {
      if {[string match $pattern [$net getName]]} {
        $net rename "[$net getName]$suffix"
        incr renamed
        break
      }
    }
  }
  return $renamed
}

# The buffer that drives a register's clock pin, or the empty string where
# the driver is no buffer or drives anything but clock pins of registers.
proc register_leaf {register} {
  set net [[$register findITerm $useful_skew::clock_pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![[[$iterm getInst] getMaster] isSequential]
              || [[$iterm getMTerm] getName] ne $useful_skew::clock_pin} {
      return ""
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

# Leaves of late port registers move to the ungated tree net whose arrival,
# plus a branch buffer and its wire (best_tap, flow/clock_repair.tcl), comes
# closest to the arrival that puts their latest register port_leaf_aim after
# the core mean.
proc retap_late_port_leaves {block} {
  global port_leaf_late port_leaf_aim port_leaf_gain port_leaf_buffer dbu
  set ports [useful_skew::port_registers $block]
  set mean  [mean_of clk_core slow]
  set leaves [dict create]
  set unled 0
  foreach register [$block getInsts] {
    set name [$register getName]
    if {![dict exists $ports [useful_skew::key $name]]
        || [$register findITerm $useful_skew::clock_pin] eq "NULL"} {
      continue
    }
    set arrival [clock_pin_arrival "$name/$useful_skew::clock_pin" clk_core slow]
    if {$arrival eq "" || ($arrival - $mean) * 1e9 <= $port_leaf_late} {
      continue
    }
    set leaf [register_leaf $register]
    if {$leaf eq ""} {
      incr unled
      continue
    }
    set key [$leaf getName]
    if {![dict exists $leaves $key] || [dict get $leaves $key] < $arrival} {
      dict set leaves $key $arrival
    }
  }
  if {$unled > 0} {
    note clock "late port registers without a leaf buffer of their own, left: $unled"
  }

  set master [[ord::get_db] findMaster $port_leaf_buffer]
  set moved 0
  dict for {name latest} $leaves {
    set leaf  [$block findInst $name]
    set input [$leaf findITerm A]
    set old   [$input getNet]
    set feed  [clock_pin_arrival "$name/A" clk_core slow]
    if {$feed eq ""} {
      fail "no clock arrival at the leaf buffer $name"
    }
    set target [expr {$feed - ($latest - $mean) + $port_leaf_aim * 1e-9}]
    lassign [$leaf getLocation] x y
    lassign [best_tap $block $x $y $target [list $old]] best expected
    if {($feed - $expected) * 1e9 < $port_leaf_gain} {
      note clock [format "port leaf %s: %.3f ns after the mean, no tap earlier by %.2f ns" \
        $name [expr {($latest - $mean) * 1e9}] $port_leaf_gain]
      continue
    }
    set buffer [odb::dbInst_create $block $master eco_port_branch_$moved]
    set branch [odb::dbNet_create $block eco_port_branch_net_$moved]
    if {$buffer eq "NULL" || $branch eq "NULL"} {
      fail "eco_port_branch_$moved exists already"
    }
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    $input disconnect
    $input connect $branch
    [$buffer findITerm A] connect $best
    $buffer setLocation $x [expr {$y + 5 * $dbu}]
    $buffer setPlacementStatus PLACED
    remove_unloaded_chain $old
    incr moved
    note clock [format "port leaf %s: latest register %.3f ns after the mean, input was %.3f ns on %s, now tap %s (expected %.3f ns)" \
      $name [expr {($latest - $mean) * 1e9}] [expr {$feed * 1e9}] [$old getName] [$best getName] [expr {$expected * 1e9}]]
  }
  global_connect
  note clock "port leaves moved to an earlier tap: $moved of [dict size $leaves] late"
  return $moved
}

# The ECO stage's clock repairs, in order. The global-route stage's cells
# are renamed first (rename_groute_clock_cells), before the stage takes the
# snapshot that tells new cells from old: a new cell under an old name and
# master was taken for an old one, left where it was made and failed the
# placement check (DPL-0033, the first run of this stage on R8's route).
proc rename_groute_clock_cells {block} {
  note clock "cells and nets of the global-route stage's clock repairs renamed: [rename_stage_cells $block {test_clock_branch* clock_reach_*} _groute]"
}

# The far-sink repair (flow/clock_repair.tcl) buffers registers whose clock
# slew exceeds clock_sink_slew at the slow corner. On the extraction the
# ECO uses a lower bound: on trial E7, at the global-route stage's 0.18 ns,
# it buffered part of a gated branch and the route of the changed net left
# the other registers at 308 ps at typical against sign-off's 150 ps. On
# R8's route, 0.12 ns picked 354 registers for 313 buffers.
set eco_clock_sink_slew 0.15
# On trial E8 the repair buffered the slow registers of a net and left the
# others on it, and the route of the changed net then slowed those: 27
# registers behind the g_log clock gates read up to 299 ps at typical. A net
# with one slow far register now has every far register buffered.
set eco_clock_sink_whole_net 1

proc eco_clock_repairs {block} {
  global clock_sink_slew eco_clock_sink_slew clock_sink_whole_net eco_clock_sink_whole_net
  retap_test_clock $block
  set clock_sink_slew $eco_clock_sink_slew
  set clock_sink_whole_net $eco_clock_sink_whole_net
  far_clock_sinks $block
  retap_late_port_leaves $block
}

# The test clock tap is the tree net that comes closest to the core mean,
# and the nets lie in steps of about 0.1 ns: on R8's route the chosen tap
# gives the fabric registers in shift mode 0.115 ns before the core mean at
# the slow corner, and sign-off's shift mode found output hold -0.015 ns at
# the fast corner on 11 ahb_hrdata ports on trial E8, whose output budget
# starts at the mean. Where the fabric would arrive earlier than the mean
# by more than the smallest delay worth a cell (flow/useful_skew.tcl), the
# largest delay cell within that gap goes ahead of the test clock branch
# buffer. The functional mode does not time the multiplexer's test input.
proc trim_test_clock {block {prefix eco_test_clock}} {
  global test_clock_mux test_clock_pin skew_min_delay
  set corner slow
  set core_mean   [mean_of clk_core $corner]
  set fabric_mean [mean_of hclk $corner]
  set at_a0       [clock_pin_arrival "$test_clock_mux/A0" hclk $corner]
  set at_a1       [clock_pin_arrival "$test_clock_mux/$test_clock_pin" clk_core $corner]
  if {$at_a0 eq "" || $at_a1 eq ""} {
    fail "no clock arrival at the fabric clock multiplexer"
  }
  set expected [expr {$at_a1 + $fabric_mean - $at_a0}]
  set early    [expr {($core_mean - $expected) * 1e9}]
  set mux [$block findInst $test_clock_mux]
  set branch [[[$mux findITerm $test_clock_pin] getNet] getITerms]
  set buffer ""
  foreach iterm $branch {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set choice [useful_skew::cell_within $early]
  if {$early < $skew_min_delay || $choice eq "" || $buffer eq ""} {
    note clock [format "test clock: fabric in shift mode %.3f ns before the core mean, left" $early]
    return 0
  }
  lassign $choice cell delay
  useful_skew::insert_delay $block $buffer $cell $prefix 0
  note clock [format "test clock: fabric in shift mode %.3f ns before the core mean, %s (%.2f ns) ahead of %s" \
    $early $cell $delay [$buffer getName]]
  return 1
}

# ----------------------------------------------------------------------------
# SRAM inputs with a slow edge
# ----------------------------------------------------------------------------

# An SRAM input whose slew at the slow corner exceeds macro_input_slew gets
# a buffer beside the pin, below the macro's lower edge where its pins lie.
# The SRAMs' Liberty limit is 0.595 ns at the slow corner and 0.38 ns at the
# fast one, where R8's worst pin read 0.69 of its slow slew. At 0.50 ns
# (trial E7) bank 6's A_ADDR[3] was left and read 0.817 ns once the changed
# nets were routed.
set macro_input_slew   0.40
set macro_input_buffer sg13g2_buf_4
# The stage buffers SRAM inputs after its hold repair, and an input that a
# delay cell of that repair drives gets a buffer whatever its estimated
# slew: on trial E8 the hold repair's dlygate4sd3_1 cells, placed about
# 80 um from bank 6's address pins after the earlier buffering, drove
# A_ADDR[5] and A_ADDR[3] at 0.755 and 0.619 ns once routed. Delay cells
# that the routed database already had are timed on the extraction and
# judged by their slew alone (453 drove SRAM inputs on run R8's route).
set macro_input_weak   {sg13g2_dlygate4sd*}

# Whether a delay cell that is not in the cell snapshot before drives the
# net.
proc new_weak_driver {net before} {
  global macro_input_weak
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $before [[$iterm getInst] getName]]} {
      foreach pattern $macro_input_weak {
        if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# before is the stage's cell snapshot (flow/eco_route.tcl); new cells and
# nets are named from prefix; bound replaces macro_input_slew.
proc buffer_slow_macro_inputs {block before {prefix eco_macro_input} {bound ""}} {
  global macro_input_slew macro_input_buffer dbu
  if {$bound eq ""} {
    set bound $macro_input_slew
  }
  set buffered 0
  set weak 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
          || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      if {[new_weak_driver [$iterm getNet] $before]} {
        incr weak
      } elseif {$slew <= $bound} {
        continue
      }
      set worst [expr {max($worst, $slew)}]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {[$box yMin] / double($dbu) - 4.0}]
      insert_buffer -buffer_cell $macro_input_buffer -load_pins [list $name] -location [list $x $y] \
        -buffer_name ${prefix}_$buffered -net_name ${prefix}_net_$buffered
      incr buffered
    }
  }
  note macro [format "SRAM inputs over %.2f ns at the slow corner or driven by a new delay cell buffered: %d, %d of them by a new delay cell (worst %.3f ns)" \
    $bound $buffered $weak $worst]
  return $buffered
}

# ----------------------------------------------------------------------------
# Hops between the fabric and the core
# ----------------------------------------------------------------------------

# In shift mode the fabric registers are clocked from the core tree through
# the fabric clock multiplexer, so a hop between a fabric register and a
# core register, along a scan chain or into a synchronizer, is timed for
# hold there. The flow's functional constraints see the hop as a crossing
# between hclk and clk_core without a hold check, so no hold repair of the
# flow sees it: on trial E7 the scan hop from hold_addr[6] to resp_rdata[0]
# missed hold by 0.462 ns at the slow corner and 0.371 ns at the fast one
# in sign-off's shift mode, and on trial E9 the data input of
# u_cfg.u_sync_req.stage1 by 0.106 ns at the fast one. Each such hop gets
# hop_delay_cells delay cells ahead of its input (about 0.5 ns each at the
# slow corner and 0.25 ns at the fast one); shift runs at 40 ns and the
# functional bound on the crossing is one core period. An input that a
# delay cell already drives is left as it is, so that the step can run
# again on a database that has them.
set hop_delay_cell     sg13g2_dlygate4sd3_1
set hop_delay_cells    2

proc delay_clock_hops {block prefix} {
  global hop_delay_cell hop_delay_cells
  set count 0
  set kept 0
  foreach hop [useful_skew::clock_hops $block] {
    lassign $hop inst launch launch_clocks capture_clocks pin_name
    set iterm [$inst findITerm $pin_name]
    set driven_by_delay 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_dlygate* [[[$other getInst] getMaster] getName]]} {
        set driven_by_delay 1
      }
    }
    if {$driven_by_delay} {
      incr kept
      continue
    }
    set pin "[$inst getName]/$pin_name"
    set box [$iterm getBBox]
    for {set n 0} {$n < $hop_delay_cells} {incr n} {
      insert_buffer -buffer_cell $hop_delay_cell -load_pins [list [sta::find_pin $pin]] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name ${prefix}_${count}_$n -net_name ${prefix}_net_${count}_$n
    }
    note hops [format "hop %s (%s) to %s (%s): %d delay cells" \
      [$launch getName] [join $launch_clocks ,] $pin [join $capture_clocks ,] $hop_delay_cells]
    incr count
  }
  note hops "hops between clocks delayed: $count; already behind a delay cell: $kept"
  return $count
}

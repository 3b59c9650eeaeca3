# ----------------------------------------------------------------------------
# skew.tcl: useful skew of the ECO rounds
# ----------------------------------------------------------------------------

# Sourced after flow/useful_skew.tcl, whose leaves, slacks and delay cells it
# uses. The passes there choose every leaf of a pass from one timing, which
# served the base's ECO stage. In round 1 of trial RT4 (E12's final database
# at 8.333 ns) they delayed 224 leaves and took TNS from -6.229 to -8.661 ns
# and hold at slow from +0.133 to -0.395 ns: a leaf delayed early in a pass
# launches later into the leaves that it drives, and those were chosen on
# slacks that did not yet show it. Here each candidate is timed again just
# before its cell goes in, and is passed over when it no longer qualifies.
# The base's ECO stage keeps its own version, so that its stages do not run
# again.

# The rounds leave hold where the hold repair needs few cells: round 1 of
# RT4 paid 275 hold buffers for the base's floor of -0.30 ns, and the route
# of those buffers is where round 1 of RT3 lost hold (+0.087 ns on the
# estimate, -0.128 ns extracted).
set skew_hold_floor $eco_skew_hold_floor

# The bound of one leaf's delay from its slacks, or the empty string when
# the leaf does not qualify: {cell delay}.
proc useful_skew::choice {registers target} {
  global skew_hold_floor skew_min_delay
  lassign [useful_skew::leaf_slacks $registers] s_in s_out h_in
  if {$s_in eq "" || $s_in >= $target || $h_in eq ""} {
    return ""
  }
  # A leaf whose registers launch no timed path is bound by hold alone.
  if {$s_out eq ""} {
    set s_out [expr {$s_in + 2.0 * ($target - $s_in)}]
  }
  set bound [expr {min(($s_out - $s_in) / 2.0, $h_in - $skew_hold_floor, $target - $s_in + $skew_min_delay)}]
  set cell [useful_skew::cell_within $bound]
  if {$cell eq ""} {
    return ""
  }
  return [list $s_in $s_out $h_in {*}$cell]
}

proc useful_skew::run_checked {block target max_cells report_file label} {
  global skew_passes
  set leaves [useful_skew::leaves $block]
  note $label "leaves with register loads only: [llength $leaves]"
  set report [open $report_file w]
  puts $report [format "%-6s %-40s %8s %8s %8s %-22s %6s" pass leaf s_in s_out h_in cell delay]
  set inserted 0
  for {set pass 1} {$pass <= $skew_passes} {incr pass} {
    set candidates {}
    foreach entry $leaves {
      lassign $entry leaf registers
      set choice [useful_skew::choice $registers $target]
      if {$choice ne ""} {
        lappend candidates [list $leaf $registers {*}$choice]
      }
    }
    # Worst capture first, so that the cell limit goes where it counts.
    set candidates [lsort -real -index 2 $candidates]
    set count 0
    set dropped 0
    foreach candidate $candidates {
      if {$inserted >= $max_cells} {
        break
      }
      lassign $candidate leaf registers
      set choice [useful_skew::choice $registers $target]
      if {$choice eq ""} {
        incr dropped
        continue
      }
      lassign $choice s_in s_out h_in cell delay
      puts $report [format "%-6d %-40s %8.3f %8.3f %8.3f %-22s %6.2f" $pass [$leaf getName] $s_in $s_out $h_in $cell $delay]
      useful_skew::insert_delay $block $leaf $cell [file rootname [file tail $report_file]] $inserted
      incr inserted
      incr count
    }
    note $label [format "pass %d: %d leaves delayed, %d passed over on a new timing; then setup wns %.3f ns, hold wns slow %.3f fast %.3f ns" \
      $pass $count $dropped [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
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

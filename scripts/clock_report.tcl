# ----------------------------------------------------------------------------
# clock_report.tcl: clock insertion delay, skew and SRAM clock lead
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/config_route.tcl
source flow/names.tcl
source flow/parasitics.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database    [setting CLOCK_DB]
set spef        [setting CLOCK_SPEF]
set output      [setting CLOCK_OUT]
set clock_names [setting CLOCK_NAMES]

if {$database eq "" || $spef eq "" || $output eq ""} {
  fail "CLOCK_DB, CLOCK_SPEF and CLOCK_OUT must be set"
}
if {![file isfile $database]} {
  fail "CLOCK_DB $database: no such file"
}
if {![file isfile $spef]} {
  fail "CLOCK_SPEF $spef: no such file"
}
file delete -force $output
file mkdir [file dirname $output]

set lead_low        0.4
set lead_high       0.6
set list_length     20
set gate_masters    {sg13g2_lgcp_* sg13g2_slgcp_*}
set macro_masters   RM_IHPSG13_*

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------

read_checkpoint $database
set block [ord::get_db_block]
puts "nets and instances renamed: [clean_escaped_names $block]"

set ::clock_tree_built 1
read_constraints $sdc_func $report_dir/clock_report_sdc.log

# Clocks of the functional mode
set defined {}
foreach clock [sta::all_clocks] {
  if {![$clock is_virtual]} {
    lappend defined [sta::get_name $clock]
  }
}
if {$clock_names eq ""} {
  set clock_names $defined
}
foreach name [concat clk_core $clock_names] {
  if {$name ni $defined} {
    fail "clock $name is not defined by $sdc_func (defined: [join $defined {, }])"
  }
}
set corners {slow fast}

# The corner copies of the extraction go to the scratch folder and are
# removed once read, because the input folder is read-only to this report.
set spef_prefix $out_dir/clock_report_spef
tee -variable spef_log [list read_corner_spef $spef $spef_prefix]
file delete -force ${spef_prefix}_slow.spef ${spef_prefix}_fast.spef
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $spef_log]
if {[llength $warnings]} {
  puts [join [lrange $warnings 0 9] "\n"]
  fail "$spef: [llength $warnings] warnings while it was read"
}

# Drivers that either corner's extraction leaves without parasitics
set unannotated {}
foreach corner $corners {
  tee -variable annotation_log -quiet [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation_log -> unannotated_count]} {
    fail "report_parasitic_annotation at $corner: no count of unannotated drivers"
  }
  set listed 0
  set in_list 0
  foreach line [split $annotation_log "\n"] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set in_list 1
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set in_list 0
    } elseif {$in_list && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      dict set unannotated $name 1
      incr listed
    } elseif {[string trim $line] ne ""} {
      fail "report_parasitic_annotation at $corner: unparsed line '$line'"
    }
  }
  if {$listed != $unannotated_count} {
    fail "report_parasitic_annotation at $corner: $unannotated_count unannotated drivers counted, $listed listed"
  }
}

sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Arrival at a pin
# ----------------------------------------------------------------------------

# Rise arrival at a pin from a rising clock edge, midway between the early
# and the late path, in ns after the edge: {clock {corner ns}}. The OCV
# derate is symmetric, so the midpoint is the arrival without derate.
proc pin_arrivals {pin} {
  set bounds {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag  [$path tag]
      if {![regexp {^\d+ (\S+) \^(min|max) (.*)$} $tag -> corner tag_side rest] || $tag_side ne $side} {
        fail "unparsed path tag at [sta::get_full_name $pin]: $tag"
      }
      if {![regexp {^(\S+) ([\^v]) \(clock (\S+)\)} $rest -> clock edge mode]} {
        continue
      }
      if {$mode ne "prop"} {
        fail "[sta::get_full_name $pin]: clock $clock is not propagated ($mode)"
      }
      if {$edge ne "^"} {
        continue
      }
      set time [$path arrival]
      if {![string is double -strict $time]} {
        fail "unparsed arrival '$time' at [sta::get_full_name $pin]"
      }
      set time [expr {($time - [[sta::find_clock $clock] time rise]) * 1e9}]
      set key [list $clock $corner $side]
      if {[dict exists $bounds $key]} {
        set time [expr {$side eq "min" ? min($time, [dict get $bounds $key]) : max($time, [dict get $bounds $key])}]
      }
      dict set bounds $key $time
    }
    $paths finish
  }
  set found {}
  dict for {key time} $bounds {
    lassign $key clock corner side
    if {$side ne "min"} {
      continue
    }
    if {![dict exists $bounds [list $clock $corner max]]} {
      fail "[sta::get_full_name $pin]: early arrival of $clock at $corner without a late one"
    }
    dict set found $clock $corner [expr {($time + [dict get $bounds [list $clock $corner max]]) / 2}]
  }
  return $found
}

proc named_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "the timer has no pin $name"
  }
  return $pin
}

proc statistics {values} {
  set count [llength $values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
  set sum   0.0
  foreach value $values {
    set sum [expr {$sum + ($value - $mean) ** 2}]
  }
  return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [expr {sqrt($sum / $count)}]]
}

# ----------------------------------------------------------------------------
# Clock tree topology
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  global gate_masters
  set master [[$inst getMaster] getName]
  foreach pattern $gate_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# The net one level up the tree of a clock, through the one input of the
# driver that carries the clock: {driver parent}, with both empty at a port
# and the parent empty at a driver that the clock does not enter.
set upstream_memo {}
proc upstream {net clock} {
  global upstream_memo
  set key [list [$net getName] $clock]
  if {[dict exists $upstream_memo $key]} {
    return [dict get $upstream_memo $key]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set result [list "" ""]
  } else {
    set inst   [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [named_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists [pin_arrivals $pin] $clock]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] > 1} {
      fail "[$inst getName] takes $clock on [llength $inputs] inputs"
    }
    set parent [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : ""}]
    set result [list $inst $parent]
  }
  dict set upstream_memo $key $result
  return $result
}

# The nets from a clock pin up to the root and the nearest clock gate on the
# way: {nets gate}.
proc clock_path {net clock} {
  set nets {}
  set gate ""
  for {set step 0} {$step < 200} {incr step} {
    lappend nets $net
    lassign [upstream $net $clock] driver parent
    if {$gate eq "" && $driver ne "" && [is_clock_gate $driver]} {
      set gate $driver
    }
    if {$parent eq ""} {
      return [list $nets $gate]
    }
    set net $parent
  }
  fail "clock path of [$net getName] not traced to its root in 200 steps"
}

# Sinks of a net and how many of them are cells of the tree, which are
# neither register nor macro and drive a net of their own: {loads cells}.
# Antenna diodes are no sinks and are not counted.
set register_insts {}
proc net_loads {net} {
  global register_insts
  set loads [llength [$net getBTerms]]
  set cells 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $register_insts [$inst getName]] || [[$inst getMaster] isBlock]} {
      incr loads
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr loads
        incr cells
        break
      }
    }
  }
  return [list $loads $cells]
}

# Database names keep the escapes of their brackets; the timer's do not.
proc display {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc driver_label {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return "port"
  }
  set inst [$driver getInst]
  return "[display [$inst getName]] ([[$inst getMaster] getName])"
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# Macros and clock gates are sinks of their own, reported below.
set register_pins {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
    continue
  }
  dict set register_insts [$inst getName] 1
  set arrivals [pin_arrivals $pin]
  if {![dict size $arrivals] || [$iterm getNet] eq "NULL"} {
    lappend unclocked [sta::get_full_name $pin]
    continue
  }
  lappend register_pins [list [sta::get_full_name $pin] $iterm $arrivals]
}

# Per clock: {name net gate arrivals} for each register
set sinks {}
foreach clock $clock_names {
  dict set sinks $clock {}
}
set clock_nets {}
foreach entry $register_pins {
  lassign $entry name iterm arrivals
  dict for {clock times} $arrivals {
    if {$clock ni $clock_names} {
      continue
    }
    foreach corner $corners {
      if {![dict exists $times $corner]} {
        fail "$name: no arrival of $clock at the $corner corner"
      }
    }
    lassign [clock_path [$iterm getNet] $clock] nets gate
    foreach net $nets {
      dict set clock_nets [$net getName] $net
    }
    dict lappend sinks $clock [list $name [$iterm getNet] $gate $times]
  }
}
foreach clock $clock_names {
  if {![llength [dict get $sinks $clock]]} {
    fail "clock $clock reaches no register clock pin"
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The clock pins of each macro master are those that its slow Liberty marks
# as clock.
proc liberty_clock_pins {master} {
  global slow_libs
  foreach lib $slow_libs {
    if {![string match $master* [file tail $lib]]} {
      continue
    }
    set stream [open $lib r]
    set text [read $stream]
    close $stream
    set pins {}
    foreach {match pin} [regexp -all -inline {pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?\mclock\s*:\s*"?true"?\s*;} $text] {
      lappend pins $pin
    }
    if {![llength $pins]} {
      fail "$lib: no clock pin of $master"
    }
    return $pins
  }
  fail "no slow Liberty of $master"
}

set macros {}
foreach inst [$block getInsts] {
  if {[string match $macro_masters [[$inst getMaster] getName]]} {
    dict set macros [$inst getName] $inst
  }
}
if {![dict size $macros]} {
  fail "no instance of $macro_masters in $database"
}

set macro_pins {}
foreach inst_name [lsort -dictionary [dict keys $macros]] {
  set inst   [dict get $macros $inst_name]
  set master [[$inst getMaster] getName]
  foreach mterm [liberty_clock_pins $master] {
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/$mterm is not connected"
    }
    set name "[$inst getName]/$mterm"
    set arrivals [pin_arrivals [named_pin $name]]
    foreach corner $corners {
      if {![dict exists $arrivals clk_core $corner]} {
        fail "$name: no arrival of clk_core at the $corner corner"
      }
    }
    lassign [clock_path [$iterm getNet] clk_core] nets gate
    foreach net $nets {
      dict set clock_nets [$net getName] $net
    }
    set tap [expr {[llength $nets] > 1 ? [display [[lindex $nets 1] getName]] : "port"}]
    lappend macro_pins [list [display $name] $gate $tap [dict get $arrivals clk_core]]
  }
}

# ----------------------------------------------------------------------------
# Routing and extraction of the clock nets
# ----------------------------------------------------------------------------

set unrouted {}
set bare {}
dict for {name net} $clock_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  } elseif {[llength [$net getBTerms]]} {
    set driver_name [[lindex [$net getBTerms] 0] getName]
  } else {
    fail "clock net $name has no driver"
  }
  if {[dict exists $unannotated $driver_name]} {
    lappend bare $name
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] of [dict size $clock_nets] clock nets have no routing, first [lindex $unrouted 0]"
}
if {[llength $bare]} {
  fail "[llength $bare] of [dict size $clock_nets] clock nets have no extracted parasitics, first [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

set lines {}
proc line {{text ""}} {
  global lines
  lappend lines $text
}
proc title {text} {
  line
  line [string repeat - 78]
  line $text
  line [string repeat - 78]
}
proc ns {value} {
  return [format %.3f $value]
}

line "Clock tree report"
line
line [format "%-16s %s" database $database]
line [format "%-16s %s" parasitics "$spef, capacitance x$rc_scale_slow slow, x$rc_scale_fast fast"]
line [format "%-16s %s" constraints $sdc_func]
line [format "%-16s %s" "clock nets" "[dict size $clock_nets] traced, all routed and extracted"]
line [format "%-16s %s" "unclocked pins" [llength $unclocked]]
line
line "Arrivals are the rise at the pin from a rising clock edge, midway between"
line "the early and the late path (the OCV derate cancels), in ns. A leaf is the"
line "driver of a register's clock net. A trunk net drives more than"
line "$max_clock_fanout loads or other cells of the tree."

set summary {}
set means {}
foreach clock $clock_names {
  set clock_sinks [dict get $sinks $clock]
  foreach corner $corners {
    title "$clock at the $corner corner"

    set values {}
    set by_leaf {}
    set leaf_nets {}
    set ungated {}
    set by_gate {}
    set ranked {}
    foreach sink $clock_sinks {
      lassign $sink name net gate times
      set time [dict get $times $corner]
      lappend values $time
      dict lappend by_leaf [$net getName] $time
      dict set leaf_nets [$net getName] $net
      if {$gate eq ""} {
        lappend ungated $time
      } else {
        dict lappend by_gate [$gate getName] $time
      }
      lappend ranked [list $name $time $net]
    }
    lassign [statistics $values] count minimum maximum mean deviation
    dict set means $clock $corner $mean

    set leaf_skews {}
    set leaf_means {}
    set worst_leaf ""
    dict for {leaf times} $by_leaf {
      lassign [statistics $times] leaf_count leaf_min leaf_max leaf_mean
      set leaf_skew [expr {$leaf_max - $leaf_min}]
      if {$worst_leaf eq "" || $leaf_skew > [tcl::mathfunc::max {*}$leaf_skews]} {
        set worst_leaf $leaf
      }
      lappend leaf_skews $leaf_skew
      lappend leaf_means $leaf_mean
    }
    lassign [statistics $leaf_skews] leaf_count best_leaf_skew worst_leaf_skew mean_leaf_skew
    set across [expr {[tcl::mathfunc::max {*}$leaf_means] - [tcl::mathfunc::min {*}$leaf_means]}]

    line [format "%-34s %8d" "register clock pins" $count]
    line [format "%-34s %8s" "arrival minimum" [ns $minimum]]
    line [format "%-34s %8s" "arrival maximum" [ns $maximum]]
    line [format "%-34s %8s" "arrival mean" [ns $mean]]
    line [format "%-34s %8s" "arrival standard deviation" [ns $deviation]]
    line [format "%-34s %8s" "skew, all registers" [ns [expr {$maximum - $minimum}]]]
    line [format "%-34s %8d" "leaves" [dict size $by_leaf]]
    line [format "%-34s %8s  %s" "skew within a leaf, worst" [ns $worst_leaf_skew] [driver_label [dict get $leaf_nets $worst_leaf]]]
    line [format "%-34s %8s" "skew within a leaf, mean" [ns $mean_leaf_skew]]
    line [format "%-34s %8s" "skew across leaves (leaf means)" [ns $across]]

    set ranked [lsort -real -index 1 [lsort -index 0 $ranked]]
    foreach {label order} [list "Latest $list_length registers" -decreasing "Earliest $list_length registers" -increasing] {
      line
      line "$label:"
      line [format "  %-68s %8s  %s" "clock pin" arrival "clock-tree driver"]
      foreach entry [lrange [lsort -real -index 1 $order $ranked] 0 [expr {$list_length - 1}]] {
        lassign $entry name time net
        line [format "  %-68s %8s  %s" $name [ns $time] [driver_label $net]]
      }
    }

    set ungated_mean [expr {[llength $ungated] ? [tcl::mathop::+ {*}$ungated] / [llength $ungated] : ""}]
    line
    if {$ungated_mean eq ""} {
      line "Clock gates: no ungated register to compare with."
    } else {
      line [format "Clock gates, against the ungated mean of %s ns (%d registers):" [ns $ungated_mean] [llength $ungated]]
    }
    set gate_offsets {}
    if {[dict size $by_gate]} {
      line [format "  %-52s %9s %8s %8s %8s %8s" gate registers minimum mean maximum offset]
      foreach gate [lsort -dictionary [dict keys $by_gate]] {
        lassign [statistics [dict get $by_gate $gate]] gate_count gate_min gate_max gate_mean
        set offset "-"
        if {$ungated_mean ne ""} {
          set offset [ns [expr {$gate_mean - $ungated_mean}]]
          lappend gate_offsets $offset
        }
        line [format "  %-52s %9d %8s %8s %8s %8s" [display $gate] $gate_count [ns $gate_min] [ns $gate_mean] [ns $gate_max] $offset]
      }
    } else {
      line "  none"
    }
    set worst_gate "-"
    foreach offset $gate_offsets {
      if {$worst_gate eq "-" || abs($offset) > abs($worst_gate)} {
        set worst_gate $offset
      }
    }

    dict set summary $clock $corner [list $count [ns $minimum] [ns $maximum] [ns $mean] [ns $deviation] \
      [ns [expr {$maximum - $minimum}]] [ns $worst_leaf_skew] [ns $across] [dict size $by_gate] $worst_gate]
  }
}

# ----------------------------------------------------------------------------
# Registers on trunk nets
# ----------------------------------------------------------------------------

title "Registers on trunk nets"
set trunk_rows {}
set trunk_counts {}
foreach clock $clock_names {
  dict set trunk_counts $clock 0
  foreach sink [dict get $sinks $clock] {
    lassign $sink name net gate times
    lassign [net_loads $net] loads cells
    if {$loads > $max_clock_fanout || $cells > 0} {
      dict incr trunk_counts $clock
      lappend trunk_rows [list $clock $name [display [$net getName]] $loads $cells [dict get $times slow] [dict get $times fast]]
    }
  }
}
if {[llength $trunk_rows]} {
  line [format "%-9s %-68s %-44s %5s %5s %7s %7s" clock "clock pin" net loads cells slow fast]
  foreach row [lsort -dictionary -index 1 $trunk_rows] {
    lassign $row clock name net loads cells slow fast
    line [format "%-9s %-68s %-44s %5d %5d %7s %7s" $clock $name $net $loads $cells [ns $slow] [ns $fast]]
  }
} else {
  line "none"
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# The lead is flagged at the slow corner only: the early branch serves the
# setup of the read path, and at the fast corner every delay shrinks with it.
title "SRAM clock lead against the mean clk_core register arrival"
line [format "Mean register arrival: %s ns slow, %s ns fast. Window %.1f to %.1f ns at the slow corner." \
  [ns [dict get $means clk_core slow]] [ns [dict get $means clk_core fast]] $lead_low $lead_high]
line [format "%-46s %-28s %7s %7s %7s %7s  %s" "clock pin" "tap net" "slow" "lead" "fast" "lead" "flag"]
set leads {}
set flagged 0
foreach entry $macro_pins {
  lassign $entry name gate tap times
  set slow_lead [expr {[dict get $means clk_core slow] - [dict get $times slow]}]
  set fast_lead [expr {[dict get $means clk_core fast] - [dict get $times fast]}]
  lappend leads $slow_lead
  set flag ""
  if {$slow_lead < $lead_low || $slow_lead > $lead_high} {
    set flag "outside"
    incr flagged
  }
  if {$gate ne ""} {
    set flag [string trim "$flag gated by [display [$gate getName]]"]
  }
  line [format "%-46s %-28s %7s %7s %7s %7s  %s" $name $tap [ns [dict get $times slow]] [ns $slow_lead] \
    [ns [dict get $times fast]] [ns $fast_lead] $flag]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

title "Summary"
line [format "%-9s %-6s %9s %7s %7s %7s %7s %7s %7s %7s %6s %6s %7s" \
  clock corner registers minimum maximum mean "std" skew "leaf" across trunk gates "gate"]
line [format "%-9s %-6s %9s %7s %7s %7s %7s %7s %7s %7s %6s %6s %7s" \
  "" "" "" "" "" "" "" "" "worst" "leaves" "" "" "worst"]
foreach clock $clock_names {
  foreach corner $corners {
    lassign [dict get $summary $clock $corner] count minimum maximum mean deviation skew leaf across gates worst_gate
    line [format "%-9s %-6s %9d %7s %7s %7s %7s %7s %7s %7s %6d %6d %7s" \
      $clock $corner $count $minimum $maximum $mean $deviation $skew $leaf $across [dict get $trunk_counts $clock] $gates $worst_gate]
  }
}
line
line "Leaf worst is the largest skew among the registers of one leaf, across"
line "leaves the spread of the leaf means, trunk the registers on trunk nets, and"
line "gate worst the largest offset of a clock gate's registers from the ungated mean."
line
line [format "%-34s %8d" "SRAM macros" [dict size $macros]]
line [format "%-34s %8d" "SRAM clock pins" [llength $macro_pins]]
line [format "%-34s %8s" "SRAM lead minimum, slow" [ns [tcl::mathfunc::min {*}$leads]]]
line [format "%-34s %8s" "SRAM lead maximum, slow" [ns [tcl::mathfunc::max {*}$leads]]]
line [format "%-34s %8d" "SRAM pins outside the window" $flagged]

set stream [open $output w]
puts $stream [join $lines "\n"]
close $stream
puts [join [lrange $lines [lsearch -exact $lines Summary] end] "\n"]

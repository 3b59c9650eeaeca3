# ----------------------------------------------------------------------------
# path_report.tcl: worst setup paths with stage delays and lengths
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/config_route.tcl
source flow/names.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database       [setting PATH_DB]
set parasitics     [setting PATH_PARASITICS]
set endpoints_file [setting PATH_ENDPOINTS]
set path_count     [setting PATH_COUNT 10]
set output         [setting PATH_OUT]

if {$database eq "" || $parasitics eq "" || $output eq ""} {
  fail "PATH_DB, PATH_PARASITICS and PATH_OUT must be set"
}
if {![file isfile $database]} {
  fail "PATH_DB $database: no such file"
}
if {$parasitics in {placement global_route}} {
  set source $parasitics
} elseif {[file isfile $parasitics]} {
  set source spef
} else {
  fail "PATH_PARASITICS $parasitics is neither placement, global_route nor a SPEF file"
}
if {$endpoints_file ne "" && ![file isfile $endpoints_file]} {
  fail "PATH_ENDPOINTS $endpoints_file: no such file"
}
if {![string is integer -strict $path_count] || $path_count < 1} {
  fail "PATH_COUNT $path_count is not a positive integer"
}
file mkdir [file dirname $output]
set length_measure [dict get {placement hpwl global_route guide spef routed} $source]

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------

read_checkpoint $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Names are cleaned in every source, as before read_spef, so that the
# endpoints of all sources match.
puts "nets and instances renamed: [clean_escaped_names $block]"

# scan_en is held at 0 as in the sign-off's functional mode. The clock-tree
# and global-route stages leave it free, so their reports also hold the
# scan-enable paths.
set ::clock_tree_built 1
read_constraints $sdc_func [file rootname $output]_sdc.log

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
foreach {layer adjustment} $grt_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The global-route estimate is made from the guides saved in the database.
# On run R6's groute.odb it reads a worst setup slack of -1.47 ns, where the
# stage's own estimate from the router's routes in memory read -1.94 ns.
switch $source {
  placement    { set command {estimate_parasitics -placement} }
  global_route { set command {estimate_parasitics -global_routing} }
  spef         { set command [list read_spef $parasitics] }
}
tee -variable text $command
set warnings [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $text]
if {[llength $warnings]} {
  puts [join $warnings "\n"]
  fail "$command: [llength $warnings] warnings"
}

# Drivers without parasitics; a path through one of them stops the script.
tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S.*)$} $line -> name]} {
    dict set unannotated [string trim $name] 1
  }
}
puts "drivers without parasitics: [dict size $unannotated]"
puts [format "setup wns slow %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# ----------------------------------------------------------------------------
# JSON
# ----------------------------------------------------------------------------

# Objects become dicts and arrays lists. An escape that JSON does not define
# is kept as written, because the timer's names may hold one.
proc json_parse {text} {
  set index 0
  set value [json_value $text index]
  if {![regexp -start $index {\A\s*\Z} $text]} {
    error "text after the JSON value at character $index"
  }
  return $value
}

proc json_value {text index_name} {
  upvar $index_name index
  regexp -start $index -indices {\A\s*} $text space
  set index [expr {[lindex $space 1] + 1}]
  set char [string index $text $index]
  switch -- $char {
    "\{" {
      set value [dict create]
      incr index
      if {[regexp -start $index -indices {\A\s*\}} $text match]} {
        set index [expr {[lindex $match 1] + 1}]
        return $value
      }
      while 1 {
        set key [json_value $text index]
        if {![regexp -start $index -indices {\A\s*:} $text match]} {
          error "no colon after key $key at character $index"
        }
        set index [expr {[lindex $match 1] + 1}]
        dict set value $key [json_value $text index]
        if {[regexp -start $index -indices {\A\s*,} $text match]} {
          set index [expr {[lindex $match 1] + 1}]
        } elseif {[regexp -start $index -indices {\A\s*\}} $text match]} {
          set index [expr {[lindex $match 1] + 1}]
          return $value
        } else {
          error "unterminated object at character $index"
        }
      }
    }
    "\[" {
      set value {}
      incr index
      if {[regexp -start $index -indices {\A\s*\]} $text match]} {
        set index [expr {[lindex $match 1] + 1}]
        return $value
      }
      while 1 {
        lappend value [json_value $text index]
        if {[regexp -start $index -indices {\A\s*,} $text match]} {
          set index [expr {[lindex $match 1] + 1}]
        } elseif {[regexp -start $index -indices {\A\s*\]} $text match]} {
          set index [expr {[lindex $match 1] + 1}]
          return $value
        } else {
          error "unterminated array at character $index"
        }
      }
    }
    "\"" {
      if {![regexp -start $index -indices {\A"((?:[^"\\]|\\.)*)"} $text match body]} {
        error "unterminated string at character $index"
      }
      set index [expr {[lindex $match 1] + 1}]
      set raw [string range $text [lindex $body 0] [lindex $body 1]]
      return [string map {\\\" \" \\\\ \\ \\/ / \\n \n \\t \t \\r \r} $raw]
    }
    default {
      if {[regexp -start $index {\A(-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?|true|false|null)} $text match]} {
        incr index [string length $match]
        return $match
      }
      error "unexpected character '$char' at character $index"
    }
  }
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[json_string $key]: $value"
  }
  return "\{[join $fields {, }]\}"
}

# ----------------------------------------------------------------------------
# Net lengths
# ----------------------------------------------------------------------------

proc net_hpwl {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# {length measure hpwl}. The length is the half-perimeter of the pins on
# placement, the router's length of the saved guides on global_route, and the
# length of the routed wires with a SPEF. A net without guides or wires falls
# back to the half-perimeter, and its measure says so.
proc net_length {name net} {
  global source length_measure
  set hpwl [net_hpwl $net]
  switch $source {
    placement    { return [list $hpwl hpwl $hpwl] }
    global_route { set flag -global_route; set pattern {global route wire length: ([0-9.]+)um} }
    spef         { set flag -detailed_route; set pattern {detailed route wire length: ([0-9.]+)um} }
  }
  tee -variable text -quiet [list report_wire_length -net $name $flag]
  if {[regexp $pattern $text -> length]} {
    return [list $length $length_measure $hpwl]
  }
  return [list $hpwl hpwl $hpwl]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# With PATH_ENDPOINTS the worst path to each named endpoint is reported, and
# PATH_COUNT is not used.
set check_args {-path_delay max -corner slow -endpoint_path_count 1 -sort_by_slack}
if {$endpoints_file ne ""} {
  set stream [open $endpoints_file r]
  set wanted {}
  foreach line [split [read $stream] "\n"] {
    set name [string trim $line]
    if {$name ne "" && $name ni $wanted} {
      lappend wanted $name
    }
  }
  close $stream
  if {![llength $wanted]} {
    fail "$endpoints_file names no endpoint"
  }
  set pins {}
  foreach name $wanted {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "endpoint $name is not a pin or port of the design"
    }
    lappend pins $pin
  }
  lappend check_args -to $pins -group_path_count [llength $wanted]
  set path_count [llength $wanted]
} else {
  lappend check_args -group_path_count $path_count
}
# The JSON report gives names, slews and clock paths. Its times have four
# digits, 10 ps on a data arrival, so slack, arrivals and setup time are taken
# from the same path ends found again.
tee -variable text -quiet [list report_checks {*}$check_args -format json]
set path_ends [find_timing_paths {*}$check_args]

# The timer's own messages (STA-1010 on the two asynchronous clocks) are
# taken out before the JSON is read.
set lines {}
foreach line [split $text "\n"] {
  if {![regexp {^\[(WARNING|INFO) } $line]} {
    lappend lines $line
  }
}
if {[catch {json_parse [join $lines "\n"]} report]} {
  fail "report_checks JSON could not be read: $report"
}
set checks [dict get $report checks]
if {[llength $checks] != [llength $path_ends]} {
  fail "report_checks gave [llength $checks] paths and find_timing_paths [llength $path_ends]"
}

# The worst path of each endpoint, worst first
set paths [dict create]
foreach check $checks path_end $path_ends {
  set endpoint [dict get $check endpoint]
  if {[get_full_name [$path_end pin]] ne $endpoint} {
    fail "report_checks and find_timing_paths disagree at $endpoint"
  }
  if {![dict exists $paths $endpoint] && [dict size $paths] < $path_count} {
    dict set paths $endpoint [list $check $path_end]
  }
}
if {$endpoints_file ne ""} {
  foreach name $wanted {
    if {![dict exists $paths $name]} {
      fail "no constrained setup path ends at $name"
    }
  }
} elseif {![dict size $paths]} {
  fail "no constrained setup path found"
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

set records {}
set rank 0
dict for {endpoint entry} $paths {
  incr rank
  lassign $entry check path_end
  set points [dict get $check source_path]
  set launch_clock_path  [expr {[dict exists $check source_clock_path] ? [dict get $check source_clock_path] : {}}]
  set capture_clock_path [expr {[dict exists $check target_clock_path] ? [dict get $check target_clock_path] : {}}]
  if {[llength $points] < 2 || [llength $points] % 2} {
    fail "$endpoint: data path of [llength $points] points, not driver and load pairs"
  }

  set arrivals {}
  set path_points [get_property $path_end points]
  if {[llength $path_points] != [llength $points]} {
    fail "$endpoint: report_checks and find_timing_paths give different paths"
  }
  foreach point $points path_point $path_points {
    if {[get_full_name [$path_point pin]] ne [dict get $point pin]} {
      fail "$endpoint: report_checks and find_timing_paths give different paths"
    }
    lappend arrivals [$path_point arrival]
  }

  # Every net of the path, clock paths included, must have parasitics.
  foreach point [concat $launch_clock_path $points $capture_clock_path] {
    if {[dict exists $unannotated [dict get $point pin]]} {
      fail "$endpoint: driver [dict get $point pin] has no parasitics"
    }
  }

  set data_arrival [$path_end data_arrival_time]
  set required     [$path_end data_required_time]
  set margin       [$path_end margin]
  set crpr         [expr {[dict exists $check crpr] ? [dict get $check crpr] : 0.0}]
  set launch       [expr {[llength $launch_clock_path] ? [dict get [lindex $launch_clock_path end] arrival] : 0.0}]
  set capture      [expr {[llength $capture_clock_path] ? [dict get [lindex $capture_clock_path end] arrival] : 0.0}]
  set last_arrival [lindex $arrivals end]

  # A path under set_max_delay -ignore_clock_latency counts neither latency.
  set launch_counted  [expr {abs($last_arrival - $data_arrival) < 1e-12}]
  set capture_counted 1
  if {[dict get $check type] eq "path_delay"} {
    set capture_counted [expr {abs($required - ([dict get $check path_delay] - $margin)) > 1e-12}]
  }
  if {[llength $launch_clock_path]} {
    set input_delay 0.0
    set previous $launch
  } else {
    set input_delay [lindex $arrivals 0]
    set previous    [lindex $arrivals 0]
  }

  set stages {}
  set cell_total   0.0
  set net_total    0.0
  set length_total 0.0
  set input_pin [expr {[llength $launch_clock_path] ? [dict get [lindex $launch_clock_path end] pin] : ""}]
  foreach {driver load} $points {driver_arrival load_arrival} $arrivals {
    set net_name [dict get $driver net]
    if {$net_name ne [dict get $load net]} {
      fail "$endpoint: [dict get $driver pin] and [dict get $load pin] lie on different nets"
    }
    set sta_net [sta::find_net $net_name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      fail "$endpoint: net $net_name not found"
    }
    set net [sta::sta_to_db_net $sta_net]
    lassign [net_length $net_name $net] length measure hpwl
    set cell_delay [expr {$driver_arrival - $previous}]
    set net_delay  [expr {$load_arrival - $driver_arrival}]
    set capacitance [expr {[dict exists $driver capacitance] ? [dict get $driver capacitance] : 0.0}]
    lappend stages [json_object [list \
      instance    [json_string [dict get $driver instance]] \
      cell        [json_string [dict get $driver cell]] \
      input_pin   [json_string $input_pin] \
      output_pin  [json_string [dict get $driver pin]] \
      cell_delay  [ns $cell_delay] \
      slew        [ns [dict get $driver slew]] \
      load_slew   [ns [dict get $load slew]] \
      capacitance [format %.2f [expr {$capacitance * 1e15}]] \
      net         [json_string $net_name] \
      fanout      [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] \
      net_delay   [ns $net_delay] \
      net_length  [format %.2f $length] \
      net_hpwl    [format %.2f $hpwl] \
      length_measure [json_string $measure]]]
    set cell_total   [expr {$cell_total + $cell_delay}]
    set net_total    [expr {$net_total + $net_delay}]
    set length_total [expr {$length_total + $length}]
    set previous  $load_arrival
    set input_pin [dict get $load pin]
  }

  lappend records [json_object [list \
    source          [json_string $source] \
    parasitics      [json_string $parasitics] \
    database        [json_string $database] \
    length_measure  [json_string $length_measure] \
    rank            $rank \
    endpoint        [json_string $endpoint] \
    startpoint      [json_string [dict get $check startpoint]] \
    path_group      [json_string [dict get $check path_group]] \
    type            [json_string [dict get $check type]] \
    launch_clock    [json_string [expr {[dict exists $check source_clock] ? [dict get $check source_clock] : ""}]] \
    capture_clock   [json_string [expr {[dict exists $check target_clock] ? [dict get $check target_clock] : ""}]] \
    slack           [ns [$path_end slack]] \
    data_arrival    [ns $data_arrival] \
    required        [ns $required] \
    launch_latency  [ns $launch] \
    capture_latency [ns $capture] \
    launch_counted  [expr {$launch_counted ? "true" : "false"}] \
    capture_counted [expr {$capture_counted ? "true" : "false"}] \
    input_delay     [ns $input_delay] \
    setup           [ns $margin] \
    crpr            [ns $crpr] \
    cell_delay      [ns $cell_total] \
    net_delay       [ns $net_total] \
    net_length      [format %.2f $length_total] \
    stages          "\[[join $stages {, }]\]"]]
}

set stream [open $output.tmp w]
puts $stream [join $records "\n"]
close $stream
file rename -force $output.tmp $output
set stream [open [file rootname $output]_endpoints.txt w]
puts $stream [join [dict keys $paths] "\n"]
close $stream
puts "paths written: [llength $records] to $output"

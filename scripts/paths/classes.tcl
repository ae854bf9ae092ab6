proc fail {message} {
  puts "CLASSES FAIL: $message"
  exit 1
}

# inputs
foreach name {CLASSES_NETLIST CLASSES_SPEF CLASSES_SDC CLASSES_CORNER CLASSES_OUT LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)] || $::env(CLK_PERIOD_PS) <= 0} {
  fail "CLK_PERIOD_PS must be set to the clk period in ps, which the constraints read"
}
set netlist $::env(CLASSES_NETLIST)
set spef $::env(CLASSES_SPEF)

# A placed or clock-tree DEF (CLASSES_NETLIST ending in .def) is timed with
# the wire estimates of placement, with ideal clocks unless CLASSES_CLOCKS is
# propagated.
set layout [string match *.def $netlist]
set clocks [expr {[info exists ::env(CLASSES_CLOCKS)] ? $::env(CLASSES_CLOCKS) : "ideal"}]
if {$layout && $spef ne "-"} {
  fail "a DEF is timed with placement estimates, so CLASSES_SPEF must be -"
}
if {$clocks ni {ideal propagated}} {
  fail "CLASSES_CLOCKS must be ideal or propagated, not $clocks"
}
set sdc $::env(CLASSES_SDC)
set corner $::env(CLASSES_CORNER)
set out_dir $::env(CLASSES_OUT)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set propagated [expr {$spef ne "-"}]
set tree [expr {$propagated || ($layout && $clocks eq "propagated")}]
foreach file [concat [list $netlist $sdc] [expr {$propagated ? [list $spef] : {}}] $::env(LEFS)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

file mkdir $out_dir
set table_file $out_dir/classes.tsv
set report_file $out_dir/classes.rpt
set detail_file $out_dir/worst_paths.rpt
file delete $table_file $report_file $detail_file

# The layout tool needs the technology and cell LEFs to link, also
# for a netlist without parasitics.
foreach lef $::env(LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "read_lef $lef stopped with $message"
  }
}

# libraries of the corner, the releases that the flow reads
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
foreach library $libraries {
  if {![file isfile $library] || [catch {read_liberty $library} message]} {
    fail "cannot read the library $library"
  }
}

if {$layout} {
  if {[catch {read_def $netlist} message]} {
    fail "cannot read $netlist: $message"
  }
} elseif {[catch {read_verilog $netlist} message] || [catch {link_design plumbline} message]} {
  fail "cannot link plumbline from $netlist: $message"
}

set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $memories] == 0} {
  fail "no memory macro (fakeram*) in $netlist"
}

# A synthesized netlist has no parasitics and no clock tree, so its clocks
# stay ideal.
if {$propagated} {
  if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef stopped with $message"
  }

}

# The constraints count port budgets from the mean clock arrival of the
# registers once the tree is built.
if {$tree} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc stopped with $message"
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation

# the flow's wire estimates of placement, clock wires on M5 as in the tree
if {$layout} {
  source $flow_home/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the constraints have asked for a clock arrival, the timer keeps the
# reduced nets of that moment, so the parasitics are read again.
if {$propagated} {
  if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef stopped with $message"
  }
  source [file dirname [info script]]/../open_drivers.tcl
  if {[catch {loaded_open_drivers} counts]} {
    fail $counts
  }
  lassign $counts unannotated open_drivers
  set instances [llength [get_cells -hierarchical *]]
  puts "parasitics missing on $open_drivers connected drivers of $instances instances ($unannotated unannotated in all)"
  if {$open_drivers > 0.01 * $instances} {
    fail "parasitics are missing on $open_drivers connected drivers, more than 1% of the $instances instances"
  }
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Units are the instance names without their u_ prefix. Under the MAC array
# the lanes, the lane sum, the accumulators and the store count apart. Its
# own registers and clock gate count as mac_array.
proc unit {pin} {
  if {[$pin is_top_level_port]} {
    set name [regsub {\[\d+\]$} [get_full_name $pin] {}]
    return port:[lindex [split $name _] 0]
  }
  set levels [split [string map {\\ {}} [get_full_name [$pin instance]]] /]
  if {[llength $levels] == 1} {
    return top
  }
  set first [lindex $levels 0]
  if {$first ne "u_mac_array" || [llength $levels] == 2} {
    return [regsub {^u_} $first {}]
  }
  set second [lindex $levels 1]
  if {[regexp {^g_lane\[\d+\]\.u_lane$} $second]} {
    return lane
  }
  if {[regexp {^u_acc_[iq]$} $second]} {
    return acc
  }
  if {[string match *_gate $second]} {
    return mac_array
  }
  return [regsub {^u_} $second {}]
}

proc is_memory {pin} {
  expr {![$pin is_top_level_port] && [string match fakeram* [get_property [$pin instance] ref_name]]}
}

proc class_of {start end} {
  set from [unit $start]
  set to [unit $end]
  if {[is_memory $start]} {
    return "memory read ($from macro -> $to[expr {[is_memory $end] ? " macro" : ""}])"
  }
  if {[is_memory $end]} {
    return "memory write ($from -> $to macro)"
  }
  return "$from -> $to"
}

# late arrival of the launching clock edge at a register or macro clock pin
proc launch_arrival {clock_pin clock mark} {
  set vertex [lindex [$clock_pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge_mark]
          && $name eq $clock && $edge_mark eq $mark} {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $found] == 0} {
    fail "no arrival of clock $clock at [get_full_name $clock_pin]"
  }
  tcl::mathfunc::max {*}$found
}

proc check_of {path_end} {
  if {[$path_end is_path_delay]} {
    return max_delay
  }
  if {[$path_end is_output_delay]} {
    return output
  }
  if {[$path_end is_gated_clock]} {
    return clock_gating
  }
  string map {" " _} [$path_end check_role]
}

# depth, cell and wire delay, skew and the launch pin of a path
proc figures {path_end} {
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set start [$first pin]
  set cell 0.0
  set wire 0.0
  set depth 0
  set skew -
  set launch $start
  if {![$start is_top_level_port]} {
    set trace [[$path_end path] pins]
    set at [lsearch -exact $trace $start]
    if {$at < 0 || $at + 1 >= [llength $trace]} {
      fail "no clock pin before [get_full_name $start] on its path"
    }
    set launch [lindex $trace $at+1]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$first tag] -> clock mark]} {
      fail "no launching clock on the path from [get_full_name $start]"
    }
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]

    # An ideal clock arrives at its edge, as the constraints set no clock
    # latency. The clock pin's own arrival is not used, because the timer
    # still adds the delay of the unbuffered clock net there.
    if {[[sta::find_clock $clock] is_propagated]} {
      set launched [launch_arrival $launch $clock $mark]
    } else {
      set launched $edge_time
    }
    set cell [expr {[$first arrival] - $launched}]
    if {![$path_end is_output_delay] && ![$path_end is_path_delay]} {
      set skew [ps [expr {[$path_end target_clk_delay] - ($launched - $edge_time)}]]
    }
  }
  set previous [$first arrival]
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set delay [expr {[$point arrival] - $previous}]
    set previous [$point arrival]
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      set cell [expr {$cell + $delay}]
      incr depth
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  list [check_of $path_end] $depth [ps $cell] [ps $wire] $skew $launch
}

# The timer's own totals are taken before the path search, because a later
# search can free the paths that it returned.
set timer_worst [ps [sta::worst_slack_cmd max]]
set timer_total [ps [sta::total_negative_slack_cmd max]]

# worst path to every endpoint
set path_ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $path_ends] == 0} {
  fail "no timing path found"
}
set worst_end [dict create]
foreach path_end $path_ends {
  set end [get_property $path_end endpoint]
  set slack [ps [$path_end slack]]
  if {![dict exists $worst_end $end] || $slack < [lindex [dict get $worst_end $end] 0]} {
    dict set worst_end $end [list $slack $path_end]
  }
}

set endpoints [dict size $worst_end]
set failing 0
set total 0.0
set worst {}
set classes [dict create]
dict for {end entry} $worst_end {
  lassign $entry slack path_end
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  set class [class_of [get_property $path_end startpoint] $end]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create endpoints 0 failing 0 total 0.0 worst $slack path_end $path_end]
  }
  dict update classes $class entry {
    dict incr entry endpoints
    if {$slack < 0} {
      dict incr entry failing
      dict set entry total [expr {[dict get $entry total] + $slack}]
    }
    if {$slack < [dict get $entry worst]} {
      dict set entry worst $slack
      dict set entry path_end $path_end
    }
  }
}

# Every endpoint must be covered, so the totals must agree with the timer's.
if {abs($worst - $timer_worst) > 0.01 || abs($total - $timer_total) > 0.1 + 1e-4 * abs($timer_total)} {
  fail [format "the paths give WNS %.2f ps and TNS %.2f ps, the timer %.2f ps and %.2f ps" $worst $total $timer_worst $timer_total]
}

# Near-critical classes are listed with the failing ones, and the memory
# classes always, since they rest on views that are typical only.
set listed {}
dict for {class entry} $classes {
  if {[dict get $entry failing] > 0 || [dict get $entry worst] < 50.0 || [string match "memory *" $class]} {
    lappend listed [list [dict get $entry worst] $class]
  }
}
set listed [lmap item [lsort -real -index 0 [lsort -index 1 $listed]] {lindex $item 1}]

foreach class $listed {
  set path_end [dict get $classes $class path_end]
  lassign [figures $path_end] check depth cell wire skew launch
  dict set classes $class figures [list $check $depth $cell $wire $skew]
  dict set classes $class pins [list $launch [get_property $path_end endpoint]]
}

# The path ends are not used below this point, since the reports search
# again and free them.
unset path_ends worst_end

# worst path of every listed class, as the timer reports it
set details {}
foreach class $listed {
  lassign [dict get $classes $class pins] launch end
  set slack [dict get $classes $class worst]
  with_output_to_variable text [list report_checks -from $launch -to $end -path_delay max \
    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1]
  if {![regexp -line {^\s*(-?[\d.]+)\s+slack \(} $text -> reported] || abs($reported - $slack) > 0.1} {
    fail "the timer's report of the worst path of $class does not give its slack [format %.1f $slack] ps"
  }
  set crpr 0.0
  regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> crpr
  dict set classes $class crpr $crpr
  if {[dict get $classes $class failing] > 0} {
    set lines {}
    foreach line [split $text \n] {
      if {[string match {\[WARNING*} $line]} {
        puts $line
      } else {
        lappend lines $line
      }
    }
    lappend details $class [join $lines \n]
  }
}

# Shares are taken of cell delay + wire delay + |skew|. Skew is left out
# where a port or a path delay bound stands at one end.
proc row {class entry} {
  lassign [dict get $entry figures] check depth cell wire skew
  set spread [expr {$skew eq "-" ? 0.0 : abs($skew)}]
  set sum [expr {$cell + $wire + $spread}]
  set share [lmap part [list $cell $wire $spread] {format %.1f [expr {$sum > 0 ? 100.0 * $part / $sum : 0.0}]}]
  lassign [dict get $entry pins] launch end
  list $class [dict get $entry endpoints] [dict get $entry failing] \
    [format %.1f [dict get $entry worst]] [format %.1f [dict get $entry total]] $check $depth \
    [format %.1f $cell] [format %.1f $wire] [expr {$skew eq "-" ? "-" : [format %.1f $skew]}] \
    [format %.1f [dict get $entry crpr]] [lindex $share 0] [lindex $share 1] \
    [expr {$skew eq "-" ? "-" : [lindex $share 2]}] [get_full_name $launch] [get_full_name $end]
}

set header {class endpoints failing worst_ps tns_ps check depth cell_ps wire_ps skew_ps crpr_ps cell_pct wire_pct skew_pct launch_pin endpoint}
set rows [lmap class $listed {row $class [dict get $classes $class]}]

set out [open $table_file.part w]
puts $out [join $header \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out

# text report
set period $::env(CLK_PERIOD_PS)
set out [open $report_file.part w]
puts $out "Setup timing by class of path, func mode at $corner, clk period $period ps"
puts $out ""
puts $out "netlist      $netlist"
puts $out "parasitics   [expr {$propagated ? $spef : ($layout ? "estimated from placement" : "none, nets without delay")}]"
puts $out "constraints  $sdc"
puts $out "clocks       [expr {$tree ? "propagated, on-chip variation" : "ideal, on-chip variation"}]"
puts $out ""
puts $out [format "WNS %.1f ps, TNS %.1f ps, %d failing of %d endpoints" $worst $total $failing $endpoints]
puts $out ""

set titles {class endpoints failing worst TNS check depth cell wire skew CRPR cell% wire% skew%}
set widths [lmap title $titles {string length $title}]
foreach row $rows {
  set column 0
  foreach cell [lrange $row 0 13] {
    lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
    incr column
  }
}
foreach row [linsert $rows 0 $titles] {
  set cells {}
  set column 0
  foreach cell [lrange $row 0 13] width $widths {
    lappend cells [format [expr {$column in {0 5} ? "%-*s" : "%*s"}] $width $cell]
    incr column
  }
  puts $out [string trimright [join $cells "  "]]
}
set left_out [expr {[dict size $classes] - [llength $listed]}]
puts $out ""
puts $out [join [list \
  "Classes are listed by worst slack if they have failing endpoints or a worst" \
  "slack below +50 ps, and memory classes always. $left_out of [dict size $classes] classes have +50 ps" \
  "or more and are left out." \
  "" \
  "A class joins the unit of the startpoint to the unit of the endpoint. Ports" \
  "group by the prefix of their name (port:chan). Paths from or into a memory" \
  "macro form classes of their own. Slack, TNS and failing endpoints count the" \
  "worst path to each endpoint. The other columns describe the worst path of the" \
  "class: its check, its logic depth, the cell and wire delay of its data path," \
  "its clock skew and its reconvergence credit (CRPR). Figures are in ps and" \
  "carry the derates of the constraints." \
  "" \
  "Depth counts the combinational cell arcs of the data path, buffers and" \
  "inverters included, without the clock-to-output arc of the launching register" \
  "or macro. That arc does count in the cell delay. Wire delay is the sum of the" \
  "net arcs. A data path from an input port starts after the input delay, and the" \
  "driving cell's delay counts as wire there. Skew is the capture clock arrival at" \
  "the capturing register minus the launch clock arrival at the launching" \
  "register, without CRPR, so a positive skew adds to the slack. It is not given" \
  "(-) for paths from or to ports and for paths under a max delay that ignores" \
  "clock latency." \
  "" \
  "The shares are parts of the sum of cell delay, wire delay and the magnitude of" \
  "the skew: cell% = 100 cell / (cell + wire + |skew|), and wire% and skew% alike." \
  "Where no skew is given, |skew| counts as 0."] \n]
close $out

set out [open $detail_file.part w]
puts $out "Worst path of each failing class, func mode setup at $corner, clk period $period ps"
if {[llength $details] == 0} {
  puts $out ""
  puts $out "No class has a failing endpoint."
}
foreach {class text} $details {
  puts $out ""
  puts $out "Class $class, [dict get $classes $class failing] failing endpoints, worst [format %.1f [dict get $classes $class worst]] ps"
  puts $out ""
  puts $out [string trimright $text]
}
close $out

file rename -force $table_file.part $table_file
file rename -force $report_file.part $report_file
file rename -force $detail_file.part $detail_file
puts [format "CLASSES WNS %.1f ps, TNS %.1f ps, %d failing of %d endpoints, %d classes listed of %d" \
  $worst $total $failing $endpoints [llength $listed] [dict size $classes]]
puts "CLASSES report in $report_file"

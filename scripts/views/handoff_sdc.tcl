set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set sdc_file $::env(VIEWS_SDC)
set out_dir $::env(VIEWS_DIR)
set design plumbline

# The budgets are resolved in the timer that reads the project's constraints
# in the check, on the views' netlist and SPEF. The layout tool's clock
# arrivals differ from this timer's by about 0.1 ps on the same files, enough
# to make it pick another register nearest the mean, and the early arrivals
# of the registers near the mean spread over 2 ps.
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $out_dir/$design.v
link_design $design
read_spef $out_dir/${design}_$corner.spef

# the project's constraints as sign-off reads them after the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set sdc_in [open $sdc_file]
set lines [split [string trimright [read $sdc_in] \n] \n]
close $sdc_in

# The reference register that the constraints gave each port budget, and
# its early and late arrival of the rising clock edge.
set references {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} continue
  if {![info exists ::$name]} {
    error "$sdc_file left no \$$name"
  }
  set words [set ::$name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$clock has no reference register, so the clock tree is not propagated"
  }
  set pin [lindex $words $at+1]
  set label [get_full_name $pin]
  sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $label in: $text"
  }
  dict set references $name [list $clock $early $late $label]
}
if {![dict size $references]} {
  error "$sdc_file takes no port budget from the mean clock arrival"
}

# A -reference_pin delay is read the way the sign-off timer reads it: the
# late arrival under -max and the early one under -min, added to an input
# delay and to the required time of an output.
proc resolve {command side budget reference} {
  lassign $reference clock early late
  set arrival [expr {$side eq "-max" ? $late : $early}]
  set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
  return [list $clock [format %.3f $delay]]
}

set text {}
set explained 0
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    lappend text "# The port delays below hold the budgets resolved for the routed layout"
    lappend text "# at $corner. Each budget counts from the mean clock arrival of the routed"
    lappend text "# tree, taken at the register nearest it, whose rising clock arrival is"
    lappend text "# added to input delays and taken from output delays, late under -max"
    lappend text "# and early under -min."
    dict for {name reference} $references {
      lassign $reference clock early late label
      lappend text [format "# %s at %s: early %.3f ps, late %.3f ps" $clock $label $early $late]
    }
    set explained 1
  } elseif {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
    continue
  } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} \
                 $line -> indent command name side budget objects]} {
    if {![dict exists $references $name]} {
      error "unknown budget reference \$$name in: $line"
    }
    lassign [resolve $command $side $budget [dict get $references $name]] clock delay
    lappend text "$indent$command -clock $clock $side $delay $objects"
  } else {
    lappend text $line
  }
}
if {!$explained} {
  error "$sdc_file sources no clock arrival helper, so there is nothing to resolve"
}
lappend text ""
lappend text "# the resolved delays hold with the routed clock tree"
lappend text "set_propagated_clock \[all_clocks\]"

foreach line $text {
  if {[regexp {(^\s*source\s)|at_mean_arrival|mean_clock_arrival|\{\*\}} $line]} {
    error "unresolved line in the hand-off constraints: $line"
  }
}

set out_file $out_dir/${design}_${mode}_$corner.sdc
set sdc_out [open $out_file w]
puts $sdc_out "# $sdc_file resolved for $design.v and ${design}_$corner.spef by scripts/views/handoff_sdc.tcl"
puts $sdc_out [join $text \n]
close $sdc_out
puts "wrote $out_file"

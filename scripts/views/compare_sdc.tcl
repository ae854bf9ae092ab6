lassign $argv project_file handoff_file label

proc read_table {file_name} {
  set channel [open $file_name]
  set table {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 3 && [lindex $line 0] eq "worst"} {
      dict set table worst [lrange $line 1 2]
    } elseif {[llength $line] == 4 && [lindex $line 0] eq "port"} {
      dict set table port [lindex $line 1] [lrange $line 2 3]
    } elseif {[string trim $line] ne ""} {
      error "unread line in $file_name: $line"
    }
  }
  close $channel
  if {![dict exists $table worst] || ![dict exists $table port]} {
    error "$file_name holds no worst slack or no ports"
  }
  return $table
}

set project [read_table $project_file]
set handoff [read_table $handoff_file]

# Both files are read by the same timer on the same netlist and parasitics,
# and the hand-off's budgets were resolved in that timer too, so they differ
# only by the rounding of the printed delays.
set tolerance 0.5
set faults 0
set shown 10

lassign [dict get $project worst] project_setup project_hold
lassign [dict get $handoff worst] handoff_setup handoff_hold
puts [format "%s worst setup %.3f ps with the project's constraints, %.3f ps with the hand-off's" \
  $label $project_setup $handoff_setup]
puts [format "%s worst hold %.3f ps with the project's constraints, %.3f ps with the hand-off's" \
  $label $project_hold $handoff_hold]
foreach side {setup hold} {
  set gap [expr {abs([set handoff_$side] - [set project_$side])}]
  if {$gap > $tolerance} {
    puts [format "fault: worst %s differs by %.3f ps" $side $gap]
    incr faults
  }
}

set compared 0
set largest 0.0
set where ""
dict for {name slacks} [dict get $project port] {
  if {![dict exists $handoff port $name]} {
    puts "fault: $name is not timed with the hand-off constraints"
    incr faults
    continue
  }
  foreach side {setup hold} ours [dict get $handoff port $name] theirs $slacks {
    if {$ours eq "none" && $theirs eq "none"} continue
    if {$ours eq "none" || $theirs eq "none"} {
      puts "fault: $name $side slack $theirs with the project's constraints and $ours with the hand-off's"
      incr faults
      continue
    }
    incr compared
    set gap [expr {abs($ours - $theirs)}]
    if {$gap > $largest} {
      set largest $gap
      set where "$name $side"
    }
    if {$gap > $tolerance} {
      if {[incr faults] <= $shown} {
        puts [format "fault: %s %s slack %.3f ps with the project's constraints, %.3f ps with the hand-off's" \
          $name $side $theirs $ours]
      }
    }
  }
}
puts [format "%s %d port slacks compared, largest gap %.3f ps (%s)" $label $compared $largest $where]
if {$faults > $shown} {
  puts "fault: [expr {$faults - $shown}] more port slacks differ"
}
if {$faults} {
  puts "SDC FAIL: $faults faults"
  exit 1
}
puts "SDC PASS"

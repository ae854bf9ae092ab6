set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set part $::env(CHECK_PART)
set check_dir $views/check
set design plumbline

# The block is timed flat from its netlist and parasitics, or through its
# model inside a top that only wires the ports through. Clocks are
# propagated in both, and the port delays count from the clock ports.
if {$part eq "flat"} {
  source [file join [file dirname [info script]] libraries.tcl]
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
} else {
  read_liberty $views/${design}_${mode}_$corner.lib
  read_verilog $check_dir/top.v
  link_design views_top
}
if {$part eq "flat"} {
  read_sdc $views/work/$mode.sdc
} else {
  # The model has no inner paths, so at the top an exception between the
  # block's registers would match the whole instance. Those lines stay out.
  # An exception from a port to the registers of one clock becomes one to
  # that clock, which is how the top restates the hold false path from
  # apb_rst_n to the core registers of mode shift.
  set sdc_in [open $views/work/$mode.sdc]
  set kept {}
  foreach line [split [read $sdc_in] \n] {
    if {[regexp {^(\s*set_false_path -hold -from \[get_ports [^]]+\] -to )\$(core|bridge)_registers\s*$} \
           $line -> head group]} {
      lappend kept "$head\[get_clocks [dict get {core clk bridge apb_clk} $group]\]"
    } elseif {![regexp {all_registers|\$\w*registers} $line]} {
      lappend kept $line
    }
  }
  close $sdc_in
  set top_sdc $check_dir/top_$mode.sdc
  set sdc_out [open $top_sdc w]
  puts $sdc_out [join $kept \n]
  close $sdc_out
  read_sdc $top_sdc
}
set_propagated_clock [all_clocks]

proc worst {side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set clocks [get_ports {clk apb_clk}]
set table {}
foreach port [get_ports *] {
  if {$port in $clocks} continue
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    dict set table $name [list [worst max -from $port] [worst min -from $port]]
  } else {
    dict set table $name [list [worst max -to $port] [worst min -to $port]]
  }
}

set out [open $check_dir/ports_${mode}_${part}_$corner.txt w]
dict for {name slacks} $table {
  puts $out "$name $slacks"
}
close $out
if {$part eq "flat"} {
  exit 0
}

# model against flat timing
set flat_in [open $check_dir/ports_${mode}_flat_$corner.txt]
set flat {}
foreach line [split [read $flat_in] \n] {
  if {[llength $line] == 3} {
    dict set flat [lindex $line 0] [lrange $line 1 2]
  }
}
close $flat_in

# The model must never be more than the tolerance more optimistic than
# flat timing, and no more than the allowance more pessimistic. The top
# applies the reset bound of the operating mode to its own reset ports here,
# as the block does, and the reset ports are listed as well.
set tolerance 2.0
set allowance 20.0
set reset_ports {rst_n apb_rst_n}
set faults 0
set compared 0
set optimism 0.0
set pessimism 0.0
foreach name [lsort -dictionary [dict keys $table]] {
  if {![dict exists $flat $name]} {
    puts "fault: $name is not timed flat"
    incr faults
    continue
  }
  foreach side {max min} model [dict get $table $name] reference [dict get $flat $name] {
    if {$model eq "" && $reference eq ""} continue
    if {$model eq "" || $reference eq ""} {
      puts "fault: $name has $side slack [expr {$model eq "" ? "none" : $model}] in the model and [expr {$reference eq "" ? "none" : $reference}] flat"
      incr faults
      continue
    }
    set gap [expr {$model - $reference}]
    set line [format "%s %s slack %.2f in the model, %.2f flat" $name $side $model $reference]
    if {$name in $reset_ports} {
      puts "reset port: $line"
    }
    incr compared
    set optimism [expr {max($optimism, $gap)}]
    set pessimism [expr {max($pessimism, -$gap)}]
    if {$gap > $tolerance || -$gap > $allowance} {
      puts "fault: $line"
      incr faults
    } elseif {abs($gap) > $tolerance} {
      puts "pessimistic: $line"
    }
  }
}
puts [format "%d port slacks compared in mode %s at %s, model at most %.2f ps optimistic and %.2f ps pessimistic" \
  $compared $mode $corner $optimism $pessimism]
if {$faults} {
  puts "MODEL FAIL: $faults faults"
  exit 1
}
puts "MODEL PASS"

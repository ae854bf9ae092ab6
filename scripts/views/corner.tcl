set odb_file $::env(VIEWS_ODB)
set sdc_file $::env(VIEWS_SDC)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out_dir $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set bounded_ports $::env(VIEWS_RESET_PORTS)
set design plumbline
# the library that holds the cell: the configuration's name
set library $::env(VIEWS_LIBRARY)

source [file join [file dirname [info script]] libraries.tcl]

read_db $odb_file
set block [ord::get_db_block]

# every master with logic needs a timing view
set missing {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins && [llength [get_lib_cells -quiet */$name]] == 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "no timing view at $corner for [join $missing {, }]"
}

# parasitics, extracted once for each corner
set spef $out_dir/${design}_$corner.spef
if {$::env(VIEWS_EXTRACT)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  if {[file size $spef] == 0} {
    error "$spef is empty"
  }
}
read_spef $spef

# Port budgets count from the mean clock arrival, which the constraints
# find only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set lib $out_dir/${design}_${mode}_$corner.lib
write_timing_model -library_name ${library}_${mode}_$corner -cell_name $design $lib

proc read_text {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

# the group that opens with the given text, up to its closing brace
proc group_span {text opening} {
  set start [string first $opening $text]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set at [expr {$start + [string length $opening] - 1}]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $at]
        }
      }
    }
  }
  return {}
}

# The reset ports are bounded by a maximum delay that ignores clock latency,
# and the model takes the latency off their setup arcs. A second model is
# written with the first synchronizer stages clocked as ideal at zero, and
# its reset pins replace those of the first, which keeps the first model's
# clock tree arcs (an ideal sink would set their minimum to zero).
if {[llength $bounded_ports]} {
  set sinks {}
  foreach port $bounded_ports {
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max \
                        -group_path_count 100 -endpoint_path_count 1] {
      set clock_pins [get_pins -quiet -of_objects [[get_property $path_end endpoint] instance] \
                        -filter "is_clock == 1"]
      lappend sinks {*}$clock_pins
    }
  }
  if {![llength $sinks]} {
    error "no register takes $bounded_ports"
  }
  puts "reset stages clocked as ideal: [lmap pin $sinks { get_full_name $pin }]"
  set_clock_latency 0 $sinks
  set reset_lib $out_dir/work/${design}_${mode}_${corner}_reset.lib
  write_timing_model -library_name ${library}_${mode}_$corner -cell_name $design $reset_lib

  set text [read_text $lib]
  set reset_text [read_text $reset_lib]
  foreach port $bounded_ports {
    set opening "pin(\"$port\") \{"
    set span [group_span $text $opening]
    set reset_span [group_span $reset_text $opening]
    if {![llength $span] || ![llength $reset_span]} {
      error "no pin $port in $lib or $reset_lib"
    }
    set group [string range $reset_text {*}$reset_span]
    foreach template [lsort -unique [regexp -all -inline {template_\d+} $group]] {
      set template_opening "lu_table_template($template) \{"
      set ours [group_span $text $template_opening]
      set theirs [group_span $reset_text $template_opening]
      if {![llength $ours] || [string range $text {*}$ours] ne [string range $reset_text {*}$theirs]} {
        error "$template differs between $lib and $reset_lib"
      }
    }
    if {![regexp {timing_type : setup_rising;} $group]} {
      error "$port has no setup arc in $reset_lib"
    }
    set text [string replace $text {*}$span $group]
  }
  set lib_out [open $lib w]
  puts -nonewline $lib_out $text
  close $lib_out
}

# every port and both clocks in the model
set text [read_text $lib]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    set pattern "pg_pin(\"$name\")"
  } else {
    set pattern "pin(\"$name\")"
  }
  if {[string first $pattern $text] < 0} {
    error "$lib lacks $name"
  }
}
foreach clock {clk apb_clk} {
  if {![regexp "pin\\(\"$clock\"\\) \{\\s+direction : input;\\s+clock : true;" $text]} {
    error "$lib does not model $clock as a clock"
  }
}
if {[regexp {min_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("0\.0+"\)} $text]} {
  error "$lib has a clock tree of zero delay"
}
puts "wrote $lib"

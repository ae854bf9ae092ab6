set odb_file $::env(VIEWS_ODB)
set sdc_file $::env(VIEWS_SDC)
set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set design plumbline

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

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out_dir/${design}_$corner.spef
write_spef $spef
read_spef $spef

# Port budgets count from the mean clock arrival, which the constraints
# find only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set lib $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib

# every port and both clocks in the model
set lib_in [open $lib]
set text [read $lib_in]
close $lib_in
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
if {[file size $spef] == 0} {
  error "$spef is empty"
}
puts "wrote $spef and $lib"

# Drivers without parasitics whose net has a load. Open outputs, such as
# unused spares and the adders' carry outputs, have no wire to annotate.
proc loaded_open_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no parasitic annotation report"
  }
  set loaded 0
  set listing 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match "Found * unannotated drivers*" $name]} {
      set listing 1
      continue
    }
    if {[string match Found* $name]} {
      set listing 0
      continue
    }
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    } else {
      error "unannotated driver $name not found"
    }
    if {$loads > 0} {
      incr loaded
    }
  }
  return [list $unannotated $loaded]
}

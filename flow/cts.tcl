# The platform estimates clock wires far above M5, where the trunk runs.
set_wire_rc -clock -layer M5

# Port buffering passes over the ports under case analysis, and the scan
# outputs are stitched after it, so those ports get their buffers here.
# Repair would later take port buffers out or hang logic on the port nets,
# so both are held.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_cells {bterm} {
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells [port_cells $bterm]
  if {[llength $cells] == 0} {
    continue
  }
  if {[llength $cells] != 1 || ![regexp {^(BUF|HB|INV)} [[[lindex $cells 0] getMaster] getName]]} {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_buffer -net_name port_net
    incr buffered
    set cells [port_cells $bterm]
  }
  [$bterm getNet] setDoNotTouch 1
  [lindex $cells 0] setDoNotTouch 1
}
utl::info FLW 941 "$buffered ports buffered"

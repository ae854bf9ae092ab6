set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en drives nothing"
}

proc plain_register {name} {
  foreach pattern $::env(SCAN_PLAIN_REGISTERS) {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      return 1
    }
  }
  return 0
}

# ASAP7 has no scan twin of a flop with Q, and SDFH has only QN, so a DFFHQN
# takes the scan flop of its own drive and threshold voltage with the same pins.
set swapped 0
set kept 0
set cleared 0
set unswappable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]

  # No scan flop has an asynchronous clear, so a register with one stays off
  # the chains.
  if {[string match DFFASRHQN* [$master getName]]} {
    incr cleared
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
    if {![string match ICG* [$master getName]]} {
      lappend unswappable $name
    }
    continue
  }
  if {[plain_register $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Exceptions on the replaced registers were dropped with them, so the
# constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

utl::info FLW 922 "scan flops $swapped, plain flops kept $kept, flops with an asynchronous clear $cleared"
if {[llength $unswappable] > 0} {
  utl::error FLW 923 "no scan flop for [llength $unswappable] registers, such as [lindex $unswappable 0]"
}

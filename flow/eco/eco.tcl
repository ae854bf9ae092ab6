read_lef $::env(TECH_LEF)
foreach lef [lsort -unique [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(ECO_DIR)

source $::env(FLOW_DIR)/scan_procs.tcl

# A DEF carries no dont-touch, so the flow's holds are set again: spares and
# every flop.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# the patch
proc registers {pattern pin prefix} {
  set ::patch_registers [list $pattern $pin $prefix]
}
proc gate {name kind pins} {
  lappend ::patch_gates [list $name $kind $pins]
}
proc connect {bit pin net} {
  lappend ::patch_connects [list $bit $pin $net]
}
set patch_gates {}
set patch_connects {}
source $::env(ECO_PATCH)
lassign $patch_registers pattern data_pin prefix

# registers of each unit that the patch edits
set units {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [string map {\\ ""} [$inst getName]] -> unit bit]} {
    dict set units $unit $bit $inst
  }
}
if {[dict size $units] == 0} {
  utl::error FLW 961 "no register matches the patch"
}

# free spares by kind, those whose output is open
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      dict lappend spares $kind $inst
    }
  }
}

proc take_spare {kind x y} {
  global spares
  if {![dict exists $spares $kind] || [llength [dict get $spares $kind]] == 0} {
    utl::error FLW 962 "no free spare $kind left"
  }
  set best -1
  set index 0
  foreach inst [dict get $spares $kind] {
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set chosen $index
    }
    incr index
  }
  set inst [lindex [dict get $spares $kind] $chosen]
  dict set spares $kind [lreplace [dict get $spares $kind] $chosen $chosen]
  return [list $inst $best]
}

# Each gate takes the nearest free spare of its kind to the unit's first
# register. Only the instances edited lose dont-touch.
set touched {}
set edited {}
set log [open $out_dir/eco_patch.txt w]
foreach unit [lsort [dict keys $units]] {
  set registers [dict get $units $unit]
  set nets {}
  dict for {bit inst} $registers {
    dict set nets $prefix$bit [[$inst findITerm $data_pin] getNet]
  }
  set tag [string trim [regsub -all {[^A-Za-z0-9]+} $unit _] _]
  lassign [center [dict get $registers 0]] x y

  foreach item $patch_gates {
    lassign $item name kind pins
    lassign [take_spare $kind $x $y] spare distance
    $spare setDoNotTouch 0
    lappend edited $spare
    set output [odb::dbNet_create $block eco_${tag}_$name]
    foreach {pin net_name} $pins {
      set iterm [$spare findITerm $pin]
      lappend touched [$iterm getNet]
      $iterm disconnect
      $iterm connect [dict get $nets $net_name]
      lappend touched [dict get $nets $net_name]
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    dict set nets $name $output
    lappend touched $output
    puts $log [format "%-44s %-10s %-5s %-28s %6.1f um" $unit $name $kind [$spare getName] [expr {double($distance) / $dbu}]]
  }

  foreach item $patch_connects {
    lassign $item bit pin net_name
    set inst [dict get $registers $bit]
    $inst setDoNotTouch 0
    lappend edited $inst
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $net_name]
    puts $log [format "%-44s %-10s %-5s %s/%s" $unit $net_name connect [$inst getName] $pin]
  }
}
close $log

# The touched nets lose their wires and are routed again.
set touched [lsort -unique $touched]
set names {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
set channel [open $out_dir/touched_nets.txt w]
puts $channel [join [lsort $names] \n]
close $channel
utl::info FLW 963 "[llength $edited] instances edited, [llength $touched] nets to route"
write_def $out_dir/patched.def

# Every other net keeps its wiring as fixed special wiring, so that the
# router can neither move it nor route it. The router would otherwise move
# neighbours and clock trunks as well.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 964 "$held nets held as they are"

# the touched nets alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
write_def $out_dir/routed.def

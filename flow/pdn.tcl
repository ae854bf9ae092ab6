# Power grid. doc/plan.rst "Power grid" derives the straps; the settings
# below come from flow/config.mk (PDN_M5 to PDN_M9), so that a trial grid
# can run beside the main layout with a configuration of its own.
#
# Each strap setting is "width spacing pitch": the width of one strap, the
# space between the VDD and the VSS strap of a pair, and the pitch of the
# pairs, in um. PDN_M9 also gives the offset, because the M9 straps are the
# block's supply pins and keep their places.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

proc strap_setting {name} {
  if {![info exists ::env($name)] || [llength $::env($name)] < 3} {
    utl::error FLW 931 "$name must give width, spacing and pitch of the straps"
  }
  return $::env($name)
}

# Offset that centres the pairs on the core, so that each net has a strap
# within half a pitch of both core edges on every layer.
proc centred_offset {span width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set pairs [expr {int(floor(($span - $pair) / $pitch)) + 1}]
  set used [expr {($pairs - 1) * $pitch + $pair}]
  set offset [expr {($span - $used) / 2.0}]
  # to the manufacturing grid of 1 nm
  return [format %.3f $offset]
}

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps: M5 and M7 vertical, M6 and M8 horizontal, centred on the core
foreach {layer span} [list M5 $core_width M6 $core_height M7 $core_width M8 $core_height] {
  lassign [strap_setting PDN_$layer] width spacing pitch
  set offset [centred_offset $span $width $spacing $pitch]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  utl::report "grid: $layer straps $width um wide, pairs at $pitch um from offset $offset um"
}

# M9: the supply pins, at the places the integration notes give
lassign [strap_setting PDN_M9] width spacing pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
utl::report "grid: M9 straps $width um wide, pairs at $pitch um from offset $offset um"

# The vias between the upper straps get wider cut pitches, because the
# default arrays fail the V6 spacing rule and the GDS check at V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories: the M5 straps cross their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

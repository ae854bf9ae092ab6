# the clock port behind a clock pin, through buffers and clock gates
proc clock_source {net} {
  global clock_cache
  set start [$net getName]
  if {[info exists clock_cache($start)]} {
    return $clock_cache($start)
  }
  set source ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  set clock_cache($start) $source
  return $source
}

# the net after the port's own input buffer, or after its pair of inverters
# where the repair has made one, if it has either
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set middle [[$inst findITerm Y] getNet]
      set second_loads [$middle getITerms]
      if {[llength $second_loads] == 2} {
        foreach iterm $second_loads {
          set second [$iterm getInst]
          if {$second ne $inst && [string match INV* [[$second getMaster] getName]]} {
            return [[$second findITerm Y] getNet]
          }
        }
      }
    }
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The driver of a net behind buffers and pairs of inverters: {inst} when the
# polarity is kept, "" when an odd number of inverters lies between.
proc through_repeaters {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        return [expr {$inversions % 2 == 0 ? [list PORT [$bterm getName]] : ""}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$driver findITerm A] getNet]
    } else {
      return [expr {$inversions % 2 == 0 ? [list INST $driver] : ""}]
    }
  }
  return ""
}

# The chain-side input of the AND gate that drives scan_out[index], found by
# connectivity: the repairs after placement may rename the gate, swap its
# inputs, or buffer its output and its test_mode input.
proc scan_output_input {index} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set source [through_repeaters [$port getNet]]
  if {[lindex $source 0] ne "INST"} {
    return ""
  }
  set gate [lindex $source 1]
  if {![string match AND2* [[$gate getMaster] getName]]} {
    return ""
  }
  set chain_inputs {}
  set test_inputs 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[through_repeaters [$iterm getNet]] eq {PORT test_mode}} {
      incr test_inputs
    } else {
      lappend chain_inputs $iterm
    }
  }
  if {$test_inputs == 1 && [llength $chain_inputs] == 1} {
    return [lindex $chain_inputs 0]
  }
  return ""
}

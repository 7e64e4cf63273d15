# ----------------------------------------------------------------------
# handoff_readback.tcl
# Read-back of a level's LEF and one Liberty view
# ----------------------------------------------------------------------

set top    $::env(READBACK_TOP)
set failed 0

proc fail {message} {
  puts "READBACK FAIL $message"
  set ::failed 1
}

# Bus ports are left out, so that only their bits are compared.
proc bit_names {names} {
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      set is_bus($bus) 1
    }
  }
  set bits {}
  foreach name $names {
    if {![info exists is_bus($name)]} {
      lappend bits $name
    }
  }
  return [lsort -unique $bits]
}

proc compare_ports {view names} {
  set names   [bit_names $names]
  set missing {}
  set extra   {}
  foreach port $::ports {
    if {$port ni $names} {
      lappend missing $port
    }
  }
  foreach name $names {
    if {$name ni $::ports} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "$view pins differ from the layout's ports: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  } else {
    puts "READBACK $view pins: [llength $names], as in the layout"
  }
}

# Ports and die of the layout
set ports {}
set die   {}
set file  [open $::env(READBACK_PORTS)]
foreach line [split [read $file] "\n"] {
  switch -- [lindex $line 0] {
    die  { set die [lrange $line 1 2] }
    port { lappend ports [lindex $line 1] }
  }
}
close $file
set ports [lsort -unique $ports]
if {[llength $ports] == 0 || [llength $die] != 2} {
  puts "READBACK FAIL no ports or die in $::env(READBACK_PORTS)"
  exit 1
}

# LEF
if {$::env(READBACK_LEF) ne ""} {
  read_lef $::env(READBACK_TECH_LEF)
  if {[catch {read_lef $::env(READBACK_LEF)} message]} {
    puts "READBACK FAIL LEF $::env(READBACK_LEF) not read: $message"
    exit 1
  }
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    fail "LEF $::env(READBACK_LEF) has no macro $top"
  } else {
    set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    lassign $die die_width die_height
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
      fail "LEF size $width x $height differs from the die $die_width x $die_height"
    }
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend names [$mterm getName]
      }
    }
    compare_ports LEF $names
  }
}

# Liberty
if {[catch {read_liberty $::env(READBACK_LIB)} message]} {
  puts "READBACK FAIL Liberty $::env(READBACK_LIB) not read: $message"
  exit 1
}
set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
  fail "Liberty $::env(READBACK_LIB) has no cell $top"
} else {
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend names [get_name $pin]
  }
  compare_ports Liberty $names
}

# One instance of the level, linked to its views
read_verilog $::env(READBACK_WRAPPER)
if {[catch {link_design handoff_wrapper} message]} {
  fail "link of one $top instance: $message"
} elseif {[llength [get_lib_cells -quiet -of_objects [get_cells view]]] != 1} {
  fail "the $top instance is not linked to its Liberty cell"
}

if {$failed} {
  exit 1
}
puts "READBACK PASS"

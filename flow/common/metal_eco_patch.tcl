# Metal-only ECO: the change list on a copy of the routed database
#
# The list (changes.txt) holds one connection a line, and # starts a comment:
#   disconnect INSTANCE PIN
#   connect INSTANCE PIN NET
# It is read as plain words, so names keep their brackets and dollar signs.
# connect creates a net that does not exist yet. Every net that gains or loses
# a pin loses its wires, and is routed again by metal_eco_route.tcl.

set results $::env(RESULTS_DIR)
read_db $results/base.odb
set block [ord::get_db_block]
set changed {}

# Names may be given as the netlist prints them or as the database holds them,
# with the brackets of bus bits escaped.
proc find_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc find_pin {instance pin} {
  set inst [find_object Inst $instance]
  if {$inst eq "NULL"} {
    error "metal ECO: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal ECO: $instance ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Clock and supply nets keep their wiring, so the list may not touch them
proc changed_net {net} {
  if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial]} {
    error "metal ECO: net [$net getName] is a [string tolower [$net getSigType]] net, which a metal ECO leaves alone"
  }
  lappend ::changed [$net getName]
}

# The revision ties and their nets are dont_touch, and odb refuses to connect
# or disconnect a pin of a dont_touch cell (ODB-0370). It is lifted for the one
# edit and set again.
proc untouched {objects script} {
  set kept {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  uplevel 1 $script
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

proc disconnect {instance pin} {
  set iterm [find_pin $instance $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "metal ECO: $instance/$pin is not connected"
  }
  changed_net $net
  untouched [list [$iterm getInst] $net] {$iterm disconnect}
  puts "metal ECO: $instance/$pin off [$net getName]"
}

proc connect {instance pin name} {
  set iterm [find_pin $instance $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal ECO: $instance/$pin is on [[$iterm getNet] getName], disconnect it first"
  }
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    puts "metal ECO: new net $name"
  }
  changed_net $net
  untouched [list [$iterm getInst] $net] {$iterm connect $net}
  puts "metal ECO: $instance/$pin on [$net getName]"
}

set stream [open $results/changes.txt]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  switch -- [lindex $words 0]/[llength $words] {
    /0 {}
    disconnect/3 {
      disconnect {*}[lrange $words 1 end]
    }
    connect/4 {
      connect {*}[lrange $words 1 end]
    }
    default {
      error "metal ECO: changes.txt line $number is neither disconnect INSTANCE PIN nor connect INSTANCE PIN NET: $line"
    }
  }
}
close $stream
set changed [lsort -unique $changed]
if {![llength $changed]} {
  error "metal ECO: the change list changes no net"
}

# Drivers of the changed nets
# A net that keeps a load must keep exactly one driver. connect creates any
# net that it does not find, so a misspelt net name would otherwise leave the
# old net's loads floating and still route.
foreach name $changed {
  set net [$block findNet $name]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    } else {
      incr loads
    }
  }
  if {$loads && [llength $drivers] != 1} {
    error "metal ECO: net $name has $loads loads and [llength $drivers] drivers ([join $drivers {, }]) after the change list"
  }
}

# Old wiring of the changed nets
# A net left without pins is removed, so that the netlist holds no dangling net.
set routed {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "metal ECO: net $name has no pins left and is removed"
    odb::dbNet_destroy $net
    continue
  }
  lappend routed $name
}

write_db $results/patched.odb
write_def $results/patched.def
set stream [open $results/changed_nets.txt w]
puts $stream [join $routed "\n"]
close $stream
puts "metal ECO: [llength $routed] nets to route: [join $routed { }]"

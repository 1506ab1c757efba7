# Spare cell ECO

source flow/settings.tcl
source flow/eco_settings.tcl
set_thread_count $thread_count

set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_BASE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "spare_eco: FAIL $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# Read the mapped spare logic
# Each gate of the netlist is a spare type, with its pins on the logic's
# ports or on its own wires.
set channel [open $eco_dir/spare_logic.v]
set text [read $channel]
close $channel
set gates {}
foreach {match master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_R)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
    dict set pins $pin [string trim $net]
  }
  lappend gates [list $name $master $pins]
}
puts "spare_eco: [llength $gates] gates in $eco_dir/spare_logic.v"
if {[llength $gates] == 0} {
  fail "the mapped spare logic has no gates"
}

# Find the registers that the logic taps
# Each logic port names a layout net. The held addresses and the late reset
# give their inverted outputs, and the read data register its D input.
proc register {name} {
  set found {}
  set prefix "$::eco_slave.[string map {\[ \\\[ \] \\\]} $name]\$"
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "found [llength $found] registers named $::eco_slave.$name"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no connected QN output"
  }
  return [$iterm getNet]
}

set logic_nets {}
set sources {}
for {set bit 0} {$bit < 10} {incr bit} {
  foreach {port name} [list read_address_n $eco_read_address write_address_n $eco_write_address] {
    set inst [register "$name\[$bit\]"]
    dict set logic_nets "$port\[$bit\]" [output_net $inst]
    dict set sources "$port\[$bit\]" $inst
  }
}
set late_reset [register $eco_late_reset]
dict set logic_nets late_rst [output_net $late_reset]
dict set sources late_rst $late_reset
set read_data [register $eco_read_data]
set data_iterm [$read_data findITerm D]
if {[$data_iterm getNet] eq "NULL"} {
  fail "[$read_data getName]/D is not connected"
}
dict set logic_nets read_data_0_old [$data_iterm getNet]
dict set sources read_data_0_old $read_data
puts "spare_eco: [$read_data getName]/D is on [[$data_iterm getNet] getName]"

# Find the response ports
# In release 2.1 each response bit is a port buffer on a tie net, so the
# buffer's input is what the ECO drives.
set tie_masters [list $spare_tie_high $spare_tie_low]
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} {
      return 1
    }
  }
  return 0
}

set port_inputs {}
foreach {port pin} $eco_ports {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $pin"
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    fail "port $pin is not driven by a buffer"
  }
  set input [$driver findITerm A]
  if {[$input getNet] eq "NULL" || ![tie_net [$input getNet]]} {
    fail "the buffer [$driver getName] of $pin is not on a tie net, so $pin is not constant"
  }
  dict set port_inputs $port $input
  puts "spare_eco: $pin is driven by [$driver getName] from tie net [[$input getNet] getName]"
}

# Find the free spares by type
# A spare is free while every input is on a tie net and its output is open.
set kinds {}
foreach {kind master pins} $spare_cells {
  if {$kind in $eco_spare_kinds} {
    dict set kinds $master $kind
  }
}
set free {}
set free_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} continue
  set open 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set open 0
      }
    } elseif {$net eq "NULL" || ![tie_net $net]} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $master $inst
    incr free_count
  }
}
puts "spare_eco: $free_count free combinational spares of [dict size $free] types"

# Choose the spares
# The gates are taken in order of their inputs, and each takes the free spare
# of its master nearest to the mean place of the cells that drive it. Each
# port's buffer is the free spare nearest to the port buffer at its pin.
proc take {master x y} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $master] {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare of $master is left"
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  list $best $best_distance
}

foreach {kind master pins} $spare_cells {
  if {$kind eq $eco_port_buffer_kind} {
    set port_buffer_master $master
  }
}
set outputs {}
foreach gate $gates {
  lassign $gate name master pins
  dict for {pin net} $pins {
    if {$pin eq "Y"} {
      dict set outputs $net $name
    }
  }
}
set chosen {}
set remaining $gates
while {[llength $remaining] > 0} {
  set progress 0
  set later {}
  foreach gate $remaining {
    lassign $gate name master pins
    set points {}
    set ready 1
    dict for {pin net} $pins {
      if {$pin eq "Y"} continue
      if {[dict exists $sources $net]} {
        lappend points [centre [dict get $sources $net]]
      } elseif {[dict exists $outputs $net] && [dict exists $chosen [dict get $outputs $net]]} {
        lappend points [centre [lindex [dict get $chosen [dict get $outputs $net]] 0]]
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend later $gate
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0] / double([llength $points])}]
      set y [expr {$y + [lindex $point 1] / double([llength $points])}]
    }
    lassign [take $master $x $y] inst distance
    dict set chosen $name [list $inst $distance $pins]
    incr progress
  }
  if {!$progress} {
    fail "the spare logic has a loop or an undriven wire"
  }
  set remaining $later
}
set buffers {}
dict for {port input} $port_inputs {
  lassign [centre [$input getInst]] x y
  lassign [take $port_buffer_master $x $y] inst distance
  dict set buffers $port [list $inst $distance]
}

# Report each spare used
set report [open $eco_dir/spares_used.txt w]
puts $report "# gate spare master cluster x y distance (um from the mean place of its drivers, or from the port buffer)"
set used {}
dict for {name choice} $chosen {
  lassign $choice inst distance
  regexp "^${spare_prefix}(\[^_\]+)_" [$inst getName] match cluster
  lassign [centre $inst] x y
  puts $report "$name [$inst getName] [[$inst getMaster] getName] $cluster [um $x] [um $y] [um $distance]"
  lappend used $inst
}
dict for {port choice} $buffers {
  lassign $choice inst distance
  regexp "^${spare_prefix}(\[^_\]+)_" [$inst getName] match cluster
  lassign [centre $inst] x y
  puts $report "$port [$inst getName] [[$inst getMaster] getName] $cluster [um $x] [um $y] [um $distance]"
  lappend used $inst
}
close $report
set clusters [lsort -unique [lmap inst $used {regexp -inline "^${spare_prefix}\[^_\]+" [$inst getName]}]]
puts "spare_eco: [llength $used] spares used from [llength $clusters] clusters, listed in $eco_dir/spares_used.txt"

# Note the nets before the change
# A net changes when it is new or when its pins change, and only those are
# routed again.
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  lsort $pins
}
set touched {}
proc touch {net} {
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [pins_of $net]
  }
}

# Free the chosen spares
# Only the spares taken and the tie nets that they leave lose dont-touch,
# and both get it back once the logic is joined.
set freed_nets {}
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend freed_nets $net
    }
  }
}
foreach input [dict values $port_inputs] {
  set net [$input getNet]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend freed_nets $net
  }
}

# Join the logic
proc net_for {name} {
  if {[dict exists $::logic_nets $name]} {
    return [dict get $::logic_nets $name]
  }
  set net_name eco_[string trim [string map {\[ _ \] {}} $name] _]
  if {[regexp {^_[0-9]+_$} $name]} {
    set net_name eco_wire[string trim $name _]
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
  }
  dict set ::logic_nets $name $net
  return $net
}

proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

dict for {name choice} $chosen {
  lassign $choice inst distance pins
  dict for {pin wire} $pins {
    set net [net_for $wire]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
    }
    join_pin $iterm $net
  }
}
join_pin $data_iterm [net_for read_data_0]
dict for {port choice} $buffers {
  set inst [lindex $choice 0]
  join_pin [$inst findITerm A] [net_for $port]
  join_pin [$inst findITerm Y] [net_for ${port}_buffered]
  join_pin [dict get $port_inputs $port] [net_for ${port}_buffered]
}

# Restore dont-touch
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net $freed_nets {
  $net setDoNotTouch 1
}

# List the changed nets
# The pins of each touched net are compared with those it had, so that a net
# whose pins end as they began is left alone.
set changed {}
dict for {name before} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name is gone"
  }
  if {[pins_of $net] ne $before} {
    lappend changed $net
  }
}
set channel [open $eco_dir/changed_nets.txt w]
foreach net $changed {
  puts $channel [$net getName]
}
close $channel
set new_count [llength [lsearch -all -glob [lmap net $changed {$net getName}] eco_*]]
puts "spare_eco: [llength $changed] nets changed, $new_count of them new, listed in $eco_dir/changed_nets.txt"

# Free the changed nets' wires
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# List the dont-touch cells and nets
# The ECO layout is read back from its routed DEF, which holds no dont-touch,
# so the final stage sets it again from this list.
set channel [open $eco_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net [$net getName]"
  }
}
close $channel

# Write the edited layout
write_db $eco_dir/1_edit.odb
write_def $eco_dir/1_edit.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $eco_dir/1_edit.v
puts "spare_eco: wrote $eco_dir/1_edit.def"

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
# In release 2.1 each response bit is driven by a port buffer on a tie net.
# The ECO moves the port to a spare buffer and leaves the old one with its
# input tied and its output open.
set tie_masters [list $spare_tie_high $spare_tie_low]
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} {
      return 1
    }
  }
  return 0
}

set port_drivers {}
foreach {port pin} $eco_ports {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $pin"
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    fail "port $pin is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  if {[$input getNet] eq "NULL" || ![tie_net [$input getNet]]} {
    fail "the buffer [[$driver getInst] getName] of $pin is not on a tie net, so $pin is not constant"
  }
  dict set port_drivers $port $driver
  puts "spare_eco: $pin is driven by [[$driver getInst] getName] from tie net [[$input getNet] getName]"
}

# Find the free spares by kind
# A spare is free while every input is on a tie net and its output is open.
# Its kind is the part of its name after the cluster.
set free {}
set free_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}\[^_\]+_(.+)\$" $name match kind]} continue
  if {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm CLK] ne "NULL"} continue
  set open 1
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set open 0
      }
    } elseif {$net eq "NULL" || ![tie_net $net]} {
      set open 0
    } else {
      incr inputs
    }
  }
  if {$open && $inputs > 0} {
    dict lappend free $kind $inst
    incr free_count
  }
}
puts "spare_eco: $free_count free combinational spares of [dict size $free] kinds"

# Procedures of the planning
proc depth_to_port {name} {
  if {[dict exists $::depths $name]} {
    return [dict get $::depths $name]
  }
  set depth -1
  set net [dict get [lindex [lsearch -inline -index 0 $::gates $name] 2] Y]
  if {[dict exists $::eco_ports $net]} {
    set depth 1
  }
  if {[dict exists $::loads $net]} {
    foreach load [dict get $::loads $net] {
      set below [depth_to_port $load]
      if {$below >= 0} {
        set depth [expr {max($depth, $below + 1)}]
      }
    }
  }
  dict set ::depths $name $depth
  return $depth
}

proc depth_from_inputs {name} {
  set depth 1
  dict for {pin net} [lindex [lsearch -inline -index 0 $::gates $name] 2] {
    if {$pin ne "Y" && [dict exists $::outputs $net]} {
      set depth [expr {max($depth, [depth_from_inputs [dict get $::outputs $net]] + 1)}]
    }
  }
  return $depth
}

proc take {options x y} {
  set best ""
  foreach {kind pin_map} $options {
    if {![dict exists $::free $kind]} continue
    set rank [expr {$best eq "" ? 0 : 1}]
    foreach inst [dict get $::free $kind] {
      lassign [centre $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y) + $rank * $::dbu}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_kind $kind
        set best_map $pin_map
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare of the kinds [dict keys $options] is left"
  }
  dict set ::free $best_kind [lsearch -all -inline -not -exact [dict get $::free $best_kind] $best]
  list $best $best_kind $best_map
}

proc node_place {node} {
  centre [lindex [dict get $::assigned $node] 0]
}

proc wire_length {wire} {
  set points {}
  if {[dict exists $::wire_driver $wire]} {
    lappend points [node_place [dict get $::wire_driver $wire]]
  }
  if {[dict exists $::wire_loads $wire]} {
    foreach load [dict get $::wire_loads $wire] {
      lappend points [node_place $load]
    }
  }
  if {[dict exists $::fixed_places $wire]} {
    lappend points [dict get $::fixed_places $wire]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

proc stage_delay {node wire} {
  set master [[lindex [dict get $::assigned $node] 0] getMaster]
  set weak [string match *x1_* [$master getName]]
  lassign [expr {$weak ? {45 2.0} : {40 1.0}}] fixed per_um
  expr {$fixed + $per_um * [wire_length $wire]}
}

proc arrival {wire} {
  if {[dict exists $::arrivals $wire]} {
    return [dict get $::arrivals $wire]
  }
  if {![dict exists $::wire_driver $wire]} {
    set time [expr {100 + 2.0 * [wire_length $wire]}]
  } else {
    set node [dict get $::wire_driver $wire]
    set time 0
    foreach input [dict get $::node_inputs $node] {
      set time [expr {max($time, [arrival $input])}]
    }
    set time [expr {$time + [stage_delay $node $wire]}]
  }
  dict set ::arrivals $wire $time
  return $time
}

proc weak_driver {wire} {
  if {![dict exists $::wire_driver $wire]} {
    return 1
  }
  set master [[lindex [dict get $::assigned [dict get $::wire_driver $wire]] 0] getMaster]
  string match *x1_* [$master getName]
}
proc cost {} {
  set ::arrivals {}
  set worst 0
  foreach {port pin} $::eco_ports {
    set worst [expr {max($worst, [arrival ${port}_buffered])}]
  }
  foreach wire [dict keys $::wire_loads] {
    set slew [expr {[wire_length $wire] * ([weak_driver $wire] ? 3.0 : 1.5)}]
    if {$slew > $::eco_slew_limit} {
      set worst [expr {$worst + 20 * ($slew - $::eco_slew_limit)}]
    }
  }
  set data [arrival read_data_0]
  set length 0
  dict for {wire driver} $::wire_driver {
    set length [expr {$length + [wire_length $wire]}]
  }
  list [expr {$worst + max(0, $data - 2 * $worst)}] $length
}

# Plan each mapping
# The logic is mapped with several sets of functions, since a mapping that
# leans on one type spreads over as many clusters. Each is planned in full,
# and the one with the earliest estimated arrival at the ports is joined.
set free_start $free
set variant_files [lsort [glob -nocomplain $eco_dir/spare_logic_*.v]]
if {[llength $variant_files] == 0} {
  fail "no mapped spare logic in $eco_dir"
}
set best_plan ""
foreach variant_file $variant_files {
  set free $free_start
  # Read the mapped logic
  # Each gate of the netlist is a function that some spares stand in for, with
  # its pins on the logic's ports or on its own wires.
  set channel [open $variant_file]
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
  puts "spare_eco: [llength $gates] gates in $variant_file"
  if {[llength $gates] == 0} {
    fail "the mapped spare logic has no gates"
  }

  # Order the gates
  # The gates on the response paths come first, those of the longest path
  # ahead, and the read data gates last, as that path has a whole cycle.
  set outputs {}
  set loads {}
  foreach gate $gates {
    lassign $gate name master pins
    dict for {pin net} $pins {
      if {$pin eq "Y"} {
        dict set outputs $net $name
      } else {
        dict lappend loads $net $name
      }
    }
  }
  set depths {}
  set order {}
  foreach gate $gates {
    set name [lindex $gate 0]
    set to_port [depth_to_port $name]
    set length [expr {$to_port < 0 ? -1 : $to_port + [depth_from_inputs $name] - 1}]
    lappend order [list $name $length [depth_from_inputs $name]]
  }
  set order [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $order]]

  # Choose the spares
  # Every gate first takes the free spare nearest to the slave, the mean place
  # of the held addresses and the two port buffers, that can stand in for it,
  # its own type first where a cluster offers both. Each port's buffer is the
  # free buffer nearest to the port buffer at its pin.
  set x 0
  set y 0
  set places [concat [dict values $sources] [lmap driver [dict values $port_drivers] {$driver getInst}]]
  foreach inst $places {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x / double([llength $places])}]
    set y [expr {$y + $inst_y / double([llength $places])}]
  }
  set slave [list $x $y]
  puts "spare_eco: spares taken nearest to ([um $x], [um $y]) um"

  set buffer_options {}
  foreach kind $eco_port_buffer_kinds {
    lappend buffer_options $kind {A A}
  }
  set options {}
  set assigned {}
  foreach entry $order {
    set name [lindex $entry 0]
    set master [lindex [lsearch -inline -index 0 $gates $name] 1]
    if {![dict exists $eco_functions $master]} {
      fail "gate $name is a $master, which no spare stands in for"
    }
    dict set options $name [dict get $eco_functions $master]
    dict set assigned $name [take [dict get $options $name] {*}$slave]
  }
  foreach {port pin} $eco_ports {
    dict set options $port $buffer_options
    lassign [centre [[dict get $port_drivers $port] getInst]] x y
    dict set assigned $port [take $buffer_options $x $y]
  }

  # Estimate the delays
  # Each stage costs a fixed delay and a share of the half perimeter of the
  # wire that it drives, the more for a spare of the smallest drive, and a
  # wire whose estimated slew passes the bound costs the more. The
  # registers launch the held addresses, and the ports and the read data
  # register's D input end the paths.
  set wire_driver {}
  set wire_loads {}
  foreach gate $gates {
    lassign $gate name master pins
    dict for {pin wire} $pins {
      if {$pin eq "Y"} {
        dict set wire_driver $wire $name
      } else {
        dict lappend wire_loads $wire $name
      }
    }
  }
  foreach {port pin} $eco_ports {
    dict lappend wire_loads $port $port
    dict set wire_driver ${port}_buffered $port
  }
  set fixed_places {}
  dict for {wire inst} $sources {
    dict set fixed_places $wire [centre $inst]
  }
  dict set fixed_places read_data_0 [centre $read_data]
  foreach {port pin} $eco_ports {
    dict set fixed_places ${port}_buffered [centre [[dict get $port_drivers $port] getInst]]
  }
  set node_wire {}
  dict for {wire driver} $wire_driver {
    dict set node_wire $driver $wire
  }
  set node_inputs {}
  dict for {wire loads} $wire_loads {
    foreach load $loads {
      dict lappend node_inputs $load $wire
    }
  }

  # Improve the choice
  # Each gate in turn moves to the free spare, among those that can stand in
  # for it, that lowers the estimated arrival at the ports the most, or else
  # the wire length, and then pairs of gates trade spares where that helps.
  # The port buffers stay in the cluster nearest their pins. The rounds stop
  # when no move helps.
  lassign [cost] worst length
  puts [format "spare_eco: nearest choice, %.0f ps estimated to the ports, %.0f um of wire" $worst $length]
  for {set round 1} {$round <= 20} {incr round} {
    set moves 0
    foreach node [dict keys $assigned] {
      if {[dict exists $eco_ports $node]} continue
      lassign [dict get $assigned $node] old_inst old_kind old_map
      set best [list $old_inst $old_kind $old_map]
      set best_cost [list $worst $length]
      foreach {kind pin_map} [dict get $options $node] {
        if {![dict exists $free $kind]} continue
        foreach inst [dict get $free $kind] {
          dict set assigned $node [list $inst $kind $pin_map]
          lassign [cost] new_worst new_length
          lassign $best_cost best_worst best_length
          if {$new_worst < $best_worst - 0.5 || ($new_worst < $best_worst + 0.5 && $new_length < $best_length - 0.5)} {
            set best [list $inst $kind $pin_map]
            set best_cost [list $new_worst $new_length]
          }
        }
      }
      dict set assigned $node $best
      if {[lindex $best 0] ne $old_inst} {
        dict lappend free $old_kind $old_inst
        set new_kind [lindex $best 1]
        dict set free $new_kind [lsearch -all -inline -not -exact [dict get $free $new_kind] [lindex $best 0]]
        lassign $best_cost worst length
        incr moves
      }
    }
    # swap two gates whose spares can stand in for each other
    set nodes [lmap node [dict keys $assigned] {expr {[dict exists $eco_ports $node] ? [continue] : $node}}]
    foreach first $nodes {
      foreach second $nodes {
        if {$first >= $second} continue
        lassign [dict get $assigned $first] first_inst first_kind
        lassign [dict get $assigned $second] second_inst second_kind
        if {![dict exists [dict get $options $first] $second_kind] || ![dict exists [dict get $options $second] $first_kind]} continue
        set before [list [dict get $assigned $first] [dict get $assigned $second]]
        dict set assigned $first [list $second_inst $second_kind [dict get [dict get $options $first] $second_kind]]
        dict set assigned $second [list $first_inst $first_kind [dict get [dict get $options $second] $first_kind]]
        lassign [cost] new_worst new_length
        if {$new_worst < $worst - 0.5 || ($new_worst < $worst + 0.5 && $new_length < $length - 0.5)} {
          set worst $new_worst
          set length $new_length
          incr moves
        } else {
          dict set assigned $first [lindex $before 0]
          dict set assigned $second [lindex $before 1]
        }
      }
    }
    puts [format "spare_eco: round %d, %d moves, %.0f ps estimated to the ports, %.0f um of wire" $round $moves $worst $length]
    if {$moves == 0} break
  }

  lassign [cost] worst length
  puts [format "spare_eco: %s, %d gates, %.0f ps estimated to the ports, %.0f um of wire" \
    [file tail $variant_file] [llength $gates] $worst $length]
  if {$best_plan eq "" || $worst < [lindex $best_plan 0]} {
    set best_plan [list $worst $length $variant_file $gates $assigned $free]
  }
}
lassign $best_plan worst length variant_file gates assigned free
puts [format "spare_eco: joining %s, %.0f ps estimated to the ports, %.0f um of wire" [file tail $variant_file] $worst $length]
file copy -force $variant_file $eco_dir/spare_logic.v

set chosen {}
foreach gate $gates {
  lassign $gate name master pins
  lassign [dict get $assigned $name] inst kind pin_map
  set spare_pins [dict create Y [dict get $pins Y]]
  foreach {pin spare_pin} $pin_map {
    dict set spare_pins $spare_pin [dict get $pins $pin]
  }
  dict set chosen $name [list $inst $spare_pins]
}
set buffers {}
foreach {port pin} $eco_ports {
  dict set buffers $port [lindex [dict get $assigned $port] 0]
}

# Report each spare used
# The distance is from the spare to the mean place of the cells that it
# joins, its drivers and its loads.
proc place_of {net} {
  if {[dict exists $::sources $net]} {
    return [list [centre [dict get $::sources $net]]]
  }
  set found {}
  dict for {name choice} $::chosen {
    lassign $choice inst pins
    dict for {pin wire} $pins {
      if {$wire eq $net} {
        lappend found [centre $inst]
      }
    }
  }
  return $found
}
set report [open $eco_dir/spares_used.txt w]
puts $report "# gate spare master cluster x y distance (um from the mean place of the cells that it joins)"
set used {}
set distances {}
dict for {name choice} $chosen {
  lassign $choice inst pins
  set points {}
  dict for {pin wire} $pins {
    foreach point [place_of $wire] {
      if {$point ne [centre $inst]} {
        lappend points $point
      }
    }
  }
  lassign [centre $inst] spare_x spare_y
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double(max(1, [llength $points]))}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double(max(1, [llength $points]))}]
  set distance [expr {abs($spare_x - $mean_x) + abs($spare_y - $mean_y)}]
  regexp "^${spare_prefix}(\[^_\]+)_" [$inst getName] match cluster
  puts $report "$name [$inst getName] [[$inst getMaster] getName] $cluster [um $spare_x] [um $spare_y] [um $distance]"
  lappend used $inst
  lappend distances $distance
}
dict for {port inst} $buffers {
  lassign [centre $inst] spare_x spare_y
  lassign [centre [[dict get $port_drivers $port] getInst]] x y
  set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
  regexp "^${spare_prefix}(\[^_\]+)_" [$inst getName] match cluster
  puts $report "$port [$inst getName] [[$inst getMaster] getName] $cluster [um $spare_x] [um $spare_y] [um $distance]"
  lappend used $inst
  lappend distances $distance
}
close $report
set clusters [lsort -unique [lmap inst $used {regexp -inline "^${spare_prefix}\[^_\]+" [$inst getName]}]]
puts "spare_eco: [llength $used] spares used from [llength $clusters] clusters ([join $clusters {, }]), at most [um [tcl::mathfunc::max {*}$distances]] um from the cells that each joins, listed in $eco_dir/spares_used.txt"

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
set freed_others {}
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

foreach driver [dict values $port_drivers] {
  foreach object [list [$driver getInst] [$driver getNet]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend freed_others $object
    }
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
  lassign $choice inst pins
  dict for {pin wire} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
    }
    join_pin $iterm [net_for $wire]
  }
}
join_pin $data_iterm [net_for read_data_0]
dict for {port inst} $buffers {
  set driver [dict get $port_drivers $port]
  set port_net [$driver getNet]
  join_pin [$inst findITerm A] [net_for $port]
  touch $port_net
  $driver disconnect
  join_pin [$inst findITerm Y] $port_net
}

# Restore dont-touch
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach object [concat $freed_nets $freed_others] {
  $object setDoNotTouch 1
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

# Spare cells of a netlist
# usage: tclsh count_spares.tcl NETLIST PREFIX [LIST [USED_LIST]]

lassign $argv netlist prefix list_file used_file

set file [open $netlist r]
set text [read $file]
close $file

# count the instances by prefix
# Each instance line of the netlist reads "MASTER NAME (", and the spares
# stay in the proof, so that a spare that drove a port would show there.
set found {}
foreach {line master name} [regexp -all -inline -line "^\\s*(\\S+)\\s+(${prefix}\\S*)\\s*\\(" $text] {
    dict set found $name $master
}

# hold them to the list from before the clock tree
# A netlist from before the spares stage has none, and no list is given.
if {$list_file ne "" && [file exists $list_file] && [dict size $found] > 0} {
    set listed {}
    set file [open $list_file r]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match #* $line]} continue
        dict set listed {*}$line
    }
    close $file
    set missing [lmap name [dict keys $listed] {
        if {[dict exists $found $name]} continue
        set name
    }]
    if {[llength $missing] > 0 || [dict size $found] != [dict size $listed]} {
        puts stderr "count_spares: $netlist holds [dict size $found] spare cells, $list_file lists [dict size $listed]"
        exit 1
    }
}
set flops [llength [lmap {name master} $found {expr {[string match SDF* $master] ? $name : [continue]}}]]
puts "count_spares: $netlist holds [dict size $found] spare cells ($prefix*), $flops of them flops, proved with the rest"

# sort out the used spares
# An ECO names the spares that it took into the logic in the second column
# of its list. They keep their names, so each must be in the netlist.
if {$used_file ne ""} {
    set used {}
    set file [open $used_file r]
    foreach line [split [read $file] \n] {
        if {[llength $line] < 2 || [string match #* $line]} continue
        dict set used [lindex $line 1] 1
    }
    close $file
    set absent [lmap name [dict keys $used] {
        if {[dict exists $found $name]} continue
        set name
    }]
    if {[llength $absent] > 0} {
        puts stderr "count_spares: $netlist lacks [llength $absent] of the [dict size $used] used spares of $used_file, such as [lindex $absent 0]"
        exit 1
    }
    puts "count_spares: [dict size $used] of them used by the ECO, [expr {[dict size $found] - [dict size $used]}] free"
}

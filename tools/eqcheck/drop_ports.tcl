# Netlist without some output ports

lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source r]
set text [read $file]
close $file

# split off the module header
set header_end [string first ");" $text]
set header [string range $text 0 $header_end+1]
set body [string range $text $header_end+2 end]

# take each port out of the header and turn its declaration into a wire
foreach port $ports {
    set header [regsub -all "\\s*,\\s*$port\\M" $header ""]
    set header [regsub -all "\\m$port\\s*,\\s*" $header ""]
    set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]
    if {$count != 1} {
        puts stderr "drop_ports: no output declaration of $port in $source"
        exit 1
    }
    puts "drop_ports: $port is now an inner wire"
}

set file [open $target w]
puts -nonewline $file $header$body
close $file

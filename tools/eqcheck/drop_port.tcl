# Drop an output port from a flat netlist

lassign $argv source target port
set channel [open $source r]
set text [read $channel]
close $channel

# Find the module header
set header_end [string first ";" $text [string first "module mlsd" $text]]
if {$header_end < 0} {
    error "drop_port: no module mlsd in $source"
}
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]

# Remove the port from the port list
set pattern [string map {\[ \\\[ \] \\\]} $port]
set before [string length $header]
regsub -all "(,\\s*)${pattern}(\\s*\[,)\])" $header {\2} header
regsub -all "(\\(\\s*)${pattern}\\s*,\\s*" $header {\1} header
if {[string length $header] == $before} {
    error "drop_port: $port is not in the port list of $source"
}

# Turn its declaration into a wire
set count [regsub -all -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)${pattern}\\s*;" $body "\\1wire\\2$port;" body]
if {$count != 1} {
    error "drop_port: found $count output declarations of $port in $source"
}

set channel [open $target w]
puts -nonewline $channel "$header$body"
close $channel
puts "drop_port: wrote $target without output $port"

# ----------------------------------------------------------------------------
# strip_ports.tcl : turns top-level outputs of a flat netlist into wires
# ----------------------------------------------------------------------------

# Usage: tclsh strip_ports.tcl PORT... < netlist.v > stripped.v
set ports $argv
set text [read stdin]

# Port list of the module header
set start [string first "(" $text [string first "module " $text]]
set end   [string first ")" $text $start]
set names [lmap name [split [string range $text [expr {$start + 1}] [expr {$end - 1}]] ,] {string trim $name}]

set kept {}
foreach name $names {
    if {$name ni $ports} {
        lappend kept $name
    }
}
if {[llength $kept] + [llength $ports] != [llength $names]} {
    puts stderr "strip_ports: not every port of '$ports' is in the module header"
    exit 1
}
set text [string replace $text [expr {$start + 1}] [expr {$end - 1}] [join $kept ",\n    "]]

# Declarations
foreach port $ports {
    set pattern "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
    if {[regsub -line $pattern $text "\\1wire\\2 $port;" text] != 1} {
        puts stderr "strip_ports: no output declaration of $port"
        exit 1
    }
}

puts -nonewline $text

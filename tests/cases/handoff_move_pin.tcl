# Abstract with one pin moved

if {[llength $argv] != 5 || ![string is double -strict [lindex $argv 3]] || ![string is double -strict [lindex $argv 4]]} {
    puts "usage: tclsh tests/cases/handoff_move_pin.tcl SOURCE OUTPUT PORT DX DY"
    exit 2
}
lassign $argv source output port dx dy

# Copy the abstract, each shape of the pin shifted by DX and DY um
set input [open $source]
set result [open $output w]
set pins 0
set moved 0
set in_pin 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $name eq $port} {
        set in_pin 1
        incr pins
    } elseif {$in_pin && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $port} {
        set in_pin 0
    } elseif {$in_pin && [regexp {^(\s*RECT\s+)([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(.*)$} $line -> head xa ya xb yb tail]} {
        set line [format "%s%g %g %g %g%s" $head [expr {$xa + $dx}] [expr {$ya + $dy}] [expr {$xb + $dx}] [expr {$yb + $dy}] $tail]
        incr moved
    }
    puts $result $line
}
close $input
close $result
if {$pins != 1 || !$moved} {
    puts "FAIL $source holds $pins pins named $port with $moved shapes"
    exit 1
}
puts "bad case: $output is $source with $port moved by $dx, $dy um ($moved shapes)"

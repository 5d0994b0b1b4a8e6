# Hand-off view with one port taken out

# tclsh tests/cases/handoff_drop_port.tcl liberty|lef SOURCE OUTPUT PORT
# Copies a Liberty view or the abstract LEF without the pin of PORT, for the check to fail on.
if {[llength $argv] != 4 || [lindex $argv 0] ni {liberty lef}} {
    puts "usage: tclsh tests/cases/handoff_drop_port.tcl liberty|lef SOURCE OUTPUT PORT"
    exit 2
}
lassign $argv kind source output port

set input [open $source]
set result [open $output w]
set removed 0
set depth 0
set skip_until -1
while {[gets $input line] >= 0} {
    if {$kind eq "liberty"} {

        # Skip the pin group, braces counted
        if {$skip_until < 0 && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] && $name eq $port} {
            set skip_until $depth
            incr removed
        }
        incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
        if {$skip_until >= 0} {
            if {$depth <= $skip_until} { set skip_until -1 }
            continue
        }
    } else {

        # Skip from PIN to its END
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $name eq $port} {
            set skip_until 1
            incr removed
        }
        if {$skip_until > 0} {
            if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $port} { set skip_until -1 }
            continue
        }
    }
    puts $result $line
}
close $input
close $result
if {$removed != 1} {
    puts "FAIL $source holds $removed pins named $port"
    exit 1
}
puts "bad case: $output is $source without the pin of $port"

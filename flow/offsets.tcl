# Porrima scheduled clock offsets

# Read the offset table
set offset_rows {}
set reader [open $::env(OFFSET_TABLE)]
while {[gets $reader line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "pin_pattern,*" $line]} {
        continue
    }
    lappend offset_rows [lrange [split $line ,] 0 1]
}
close $reader
if {![llength $offset_rows]} {
    puts "offsets: the table lists none, nothing applied"
    return
}
error "offsets: the table lists [llength $offset_rows] rows, and this script builds none: add the insertion before listing one"

lassign $argv path pattern replacement wanted
if {$wanted eq ""} {
    set wanted 1
}
set channel [open $path]
set text [read $channel]
close $channel

# every match, which must be as many as asked for (one by default)
set count [regsub -all -- $pattern $text $replacement edited]
if {$count != $wanted} {
    puts "BAD INPUT NOT MADE: $count matches of /$pattern/ in $path, not $wanted"
    exit 1
}

set channel [open $path w]
puts -nonewline $channel $edited
close $channel

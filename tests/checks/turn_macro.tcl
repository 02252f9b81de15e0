read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set prefix $::env(BAD_MACRO)

# the easternmost memory of the group
set chosen ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string first $prefix [$inst getName]] != 0} continue
    if {$chosen eq "" || [[$inst getBBox] xMin] > [[$chosen getBBox] xMin]} {
        set chosen $inst
    }
}
if {$chosen eq ""} {
    puts "BAD INPUT NOT MADE: no memory name begins with $prefix"
    exit 1
}

# Mirrored about its vertical axis on the same box, so that its pin side turns away from its cells.
set before [$chosen getOrient]
set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} $before]
set box [$chosen getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$chosen getPlacementStatus]
$chosen setPlacementStatus PLACED
$chosen setOrient $mirrored
$chosen setLocation $x $y
$chosen setPlacementStatus $status
set box [$chosen getBBox]
if {[$box xMin] != $x || [$box yMin] != $y || [$chosen getOrient] ne $mirrored} {
    puts "BAD INPUT NOT MADE: [$chosen getName] did not stay in place when turned"
    exit 1
}

write_db $::env(BAD_OUTPUT)
puts "BAD INPUT: memory [$chosen getName] turned from $before to $mirrored in place"
puts "TURNED MACRO [$chosen getName]"

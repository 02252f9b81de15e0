# The copy must still parse and hold its memory's cell.
set file $::env(LIBERTY_FILE)
set cell $::env(LIBERTY_CELL)
read_liberty $file
if {![llength [get_lib_cells -quiet */$cell]]} {
    error "$file holds no cell $cell"
}
puts "$file: cell $cell read"

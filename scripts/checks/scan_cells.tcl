yosys -import

set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "zalau_dce"}]
source flow/lib/kit.tcl
source flow/$block/setup.tcl

# Functions do not change with the corner, so the typical views serve. The clock gates have no function in the
# views and are left out; their model comes with the bench models.
foreach lib [kit_cell_libs TT $flavours] {
    read_liberty -ignore_miss_func -ignore_miss_data_latch $lib
}
write_verilog -noattr $::env(CHECK_CELLS)

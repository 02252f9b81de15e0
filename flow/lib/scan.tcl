# Each flop of the given masters becomes its scan twin under the same name, with SE on the enable port.
# Until the chains are stitched each scan input takes the flop's own inverted output, so a flop toggles in shift.
proc swap_scan_flops {pairs enable_port} {
    set block [block_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set flops [lmap inst [$block getInsts] {
        expr {[dict exists $pairs [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    foreach inst $flops {
        set master [[ord::get_db] findMaster [dict get $pairs [[$inst getMaster] getName]]]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        if {[dict get $nets QN] ne "NULL"} {
            [$scan findITerm SI] connect [dict get $nets QN]
        } else {
            [$scan findITerm SI] connect [dict get $nets D]
        }
    }
    puts "scan: [llength $flops] flops swapped"
    return [llength $flops]
}

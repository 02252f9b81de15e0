read_db $::env(BAD_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set fault $::env(BAD_FAULT)

proc stop {message} {
    puts "BAD INPUT NOT MADE: $message"
    exit 1
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no net on the port $name"
    }
    return [$bterm getNet]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        stop "no cell $name"
    }
    return $master
}

# The moved pins join the port's net, whose routed wire would not reach them, so that wire goes: the net is then
# timed from its pin loads alone.
proc move_clock_pins {instances net} {
    foreach inst $instances {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $net
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

switch $fault {
    late {
        # Three hold buffers and a buffer between each clock pin and its tree, so that every register of both
        # clocks is clocked later by the same time and no skew changes.
        set hold [find_master HB4xp67_ASAP7_75t_L]
        set buffer [find_master BUFx12_ASAP7_75t_L]
        foreach clock {clk hclk} {
            set net [port_net $clock]
            set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {![llength $sinks]} {
                stop "nothing on the net of $clock"
            }
            lassign [[[lindex $sinks 0] getInst] getLocation] x y
            foreach iterm $sinks {
                $iterm disconnect
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set index 0
            foreach master [list $hold $hold $hold $buffer] {
                set cell [odb::dbInst_create $block $master bad_input_late_${clock}_$index]
                set output [odb::dbNet_create $block bad_input_late_${clock}_net_$index]
                $output setSigType CLOCK
                [$cell findITerm A] connect $net
                [$cell findITerm Y] connect $output
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                set net $output
                incr index
            }
            foreach iterm $sinks {
                $iterm connect $net
            }
        }
        puts "BAD INPUT: three HB4xp67 and a BUFx12 between each of clk and hclk and its tree"
    }
    spread {
        # Registers that take no port and sit near the clock pin are moved to the pin's own net, so that they are
        # clocked long before the rest while the latest register and the port registers stay where they were. Far
        # registers would load the pin's net with a long estimated wire before routing and delay the whole tree, so
        # the nearest are taken, and one for hclk, whose insertion delay at FF lies within 4 ps of its limit.
        set groups {clk {^framer\.middle_[iq]_2} 8 hclk {^registers\.[a-z_]+_synchronizer\.stage1} 1}
        set moved {}
        foreach {clock pattern count} $groups {
            set pin_box [[lindex [[[ord::get_db_block] findBTerm $clock] getBPins] 0] getBBox]
            set chosen {}
            foreach inst [$block getInsts] {
                if {[regexp $pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
                    lassign [$inst getLocation] x y
                    lappend chosen [list [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}] [$inst getName] $inst]
                }
            }
            set chosen [lmap entry [lrange [lsort -integer -index 0 [lsort -index 1 $chosen]] 0 $count-1] { lindex $entry 2 }]
            if {[llength $chosen] < $count} {
                stop "fewer than $count registers match $pattern"
            }
            move_clock_pins $chosen [port_net $clock]
            foreach inst $chosen {
                lappend moved [$inst getName]
            }
        }
        puts "BAD INPUT: the clock pins of [llength $moved] registers that take no port moved to the nets of the clk and hclk pins"
        foreach name $moved {
            puts "EARLY REGISTER $name"
        }
    }
    port {
        # The registers that take smp_i[0] to [3] at the west edge, found forward through buffers and inverters, are
        # moved to the clk pin's own net.
        set chosen {}
        foreach port {smp_i[0] smp_i[1] smp_i[2] smp_i[3]} {
            set nets [list [port_net $port]]
            set found ""
            for {set depth 0} {$depth < 8 && $found eq "" && [llength $nets]} {incr depth} {
                set next {}
                foreach net $nets {
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set inst [$iterm getInst]
                        set master [[$inst getMaster] getName]
                        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                            set found $inst
                        } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                            lappend next [[$inst findITerm Y] getNet]
                        }
                    }
                }
                set nets $next
            }
            if {$found eq ""} {
                stop "no register takes $port"
            }
            lappend chosen $found
        }
        move_clock_pins $chosen [port_net clk]
        puts "BAD INPUT: the clock pins of the registers of smp_i\[0\] to \[3\] moved to the net of the clk pin"
        foreach inst $chosen {
            puts "PORT REGISTER [$inst getName]"
        }
    }
    default {
        stop "no clock fault $fault"
    }
}

write_db $::env(BAD_OUTPUT)

# Deliberate test bug: damages the SRAM clock gates of a copy of the ECO
# layout, in place, for the faults of the SRAM gate check
#   DAMAGE=enable_moved  the packet buffer bank 0 gate takes bank 1's chip enable
#   DAMAGE=unit_gate     the traceback unit's gate feeds the survivor SRAM's gate

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/platform.tcl
platform_read_lefs
read_db $::env(LAYOUT)
set block [ord::get_db_block]

proc inst {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        puts "damage: no instance $name"
        exit 1
    }
    return $inst
}

switch $::env(DAMAGE) {
    enable_moved {
        set gate [inst sample_buffer.gen_bank[0].memory.sram_gate]
        set other [[[inst sample_buffer.gen_bank[1].memory.memory] findITerm ce_in] getNet]
        $gate setDoNotTouch 0
        [$gate findITerm ENA] disconnect
        [$gate findITerm ENA] connect $other
        puts "damage: [$gate getName]/ENA moved to [$other getName]"
    }
    unit_gate {
        set gate [inst survivor_memory.memory.sram_gate]
        set unit_clock [[[inst traceback.block_gate.gate] findITerm GCLK] getNet]
        $gate setDoNotTouch 0
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $unit_clock
        puts "damage: [$gate getName]/CLK moved behind traceback.block_gate.gate"
    }
    default {
        puts "damage: unknown damage $::env(DAMAGE)"
        exit 1
    }
}
write_db $::env(LAYOUT)

# ------------------------------------------------------------------
# eco_patch.tcl  Saturating lane error counts on spare cells
# ------------------------------------------------------------------

read_spare_groups
set eco_gates {}

# ================================================================
# Count registers as synthesis left them
# ================================================================
# Each bit's next state is load AND value OR hold AND the bit, with
# load the lane port's open flag and hold its complement gated by the
# clear. Synthesis built it either as an inverter after an AOI22, or
# as an OAI21 whose OR takes the complements of load and value and
# whose third input is a NAND of the bit and hold. Load and hold are
# the same signals, through buffers and inverters, in every bit.
proc count_bits {name} {
    set bits {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set found [find_inst_like "[glob_escape "${name}\\\[$bit\\\]"]\$_DFFE_*"]
        if {[llength $found] != 1} {
            error "bit $bit of $name: [llength $found] flip-flops found"
        }
        set flop   [lindex $found 0]
        set q      [net_of $flop Q]
        set driver [[driver_of [net_of $flop D]] getInst]
        set hold   {}
        set pins   {}
        switch -- [master_kind $driver] {
            inv {
                set aoi [[driver_of [net_of $driver A]] getInst]
                if {[master_kind $aoi] ne "a22oi"} {
                    error "bit $bit of $name: the inverter at D follows [[$aoi getMaster] getName], not an AOI22"
                }
                foreach product {{A1 A2} {B1 B2}} {
                    set other {}
                    foreach pin $product partner [lreverse $product] {
                        if {[[net_of $aoi $pin] getName] eq [$q getName]} {
                            set hold [pin_of $aoi $partner]
                        } else {
                            lappend other $pin
                        }
                    }
                    if {[llength $other] == 2} {
                        set pins [lmap pin $other {pin_of $aoi $pin}]
                    }
                }
                set inverted 0
            }
            o21ai {
                set nand [[driver_of [net_of $driver B1]] getInst]
                if {[master_kind $nand] ne "nand2"} {
                    error "bit $bit of $name: B1 of the OAI21 at D follows [[$nand getMaster] getName], not a NAND2"
                }
                foreach pin {A B} partner {B A} {
                    if {[[net_of $nand $pin] getName] eq [$q getName]} {
                        set hold [pin_of $nand $partner]
                    }
                }
                set pins     [list [pin_of $driver A1] [pin_of $driver A2]]
                set inverted 1
            }
            default {
                error "bit $bit of $name: D is driven by [[$driver getMaster] getName]"
            }
        }
        if {$hold eq {} || [llength $pins] != 2} {
            error "bit $bit of $name: no product of [$driver getName] holds the bit"
        }
        lappend bits [dict create flop $flop q $q hold $hold pins $pins inverted $inverted]
    }

    # The load signal is the one that every bit shares, in the polarity
    # that its pin takes.
    set signals {}
    foreach bit $bits {
        set entry {}
        foreach iterm [dict get $bit pins] {
            lassign [signal_root [$iterm getNet]] root parity
            lappend entry [list $root [expr {$parity ^ [dict get $bit inverted]}]]
        }
        lappend signals $entry
    }
    set shared {}
    foreach signal [lindex $signals 0] {
        set everywhere 1
        foreach entry $signals {
            if {[lsearch -exact $entry $signal] < 0} {
                set everywhere 0
            }
        }
        if {$everywhere} {
            lappend shared $signal
        }
    }
    if {[llength $shared] != 1} {
        error "$name: [llength $shared] load signals shared by all bits"
    }
    set hold_root [signal_root [[dict get [lindex $bits 0] hold] getNet]]

    set result {}
    foreach bit $bits entry $signals {
        set index [lsearch -exact $entry [lindex $shared 0]]
        dict set bit load  [lindex [dict get $bit pins] $index]
        dict set bit value [lindex [dict get $bit pins] [expr {1 - $index}]]
        if {[signal_root [[dict get $bit hold] getNet]] ne $hold_root} {
            error "$name: the hold signals of the bits differ"
        }
        lappend result $bit
    }
    set oai_bits {}
    for {set bit 0} {$bit < 8} {incr bit} {
        if {[dict get [lindex $result $bit] inverted]} {
            lappend oai_bits $bit
        }
    }
    puts "Count $name: load [lindex $shared 0], hold $hold_root, OAI21 in bits [join $oai_bits {, }]"
    return $result
}

set code_errors [count_bits status_code_errors]
set overflows   [count_bits status_overflows]

proc bit_get {bits bit key} {
    return [dict get [lindex $bits $bit] $key]
}

# Load in both polarities, from any bit's load pin
proc load_nets {bits} {
    set net [[bit_get $bits 0 load] getNet]
    if {[bit_get $bits 0 inverted]} {
        return [list [complement_of $net] $net]
    }
    return [list $net [complement_of $net]]
}

# The new load and hold onto every bit from FIRST up, in the polarity
# that each load pin takes
proc move_load_and_hold {bits first new_load new_load_inverted new_hold} {
    for {set bit 0} {$bit < 8} {incr bit} {
        if {$bit >= $first} {
            if {[bit_get $bits $bit inverted]} {
                move_pin [bit_get $bits $bit load] $new_load_inverted
            } else {
                move_pin [bit_get $bits $bit load] $new_load
            }
        }
        move_pin [bit_get $bits $bit hold] $new_hold
    }
}

# ================================================================
# Overflow count: hold at 255
# ================================================================
# With all eight bits set, load drops and hold takes its place. A clear
# comes only while the port is closed, when load is low already, so
# hold can follow the full flag whenever load is high.
set bits       $overflows
set cells      [lmap entry $bits {dict get $entry flop}]
lassign [load_nets $bits] load not_load
set hold       [[bit_get $bits 0 hold] getNet]

set pair10     [eco_gate overflows_and10 sg13g2_nand2_1 [list A [bit_get $bits 1 q] B [bit_get $bits 0 q]]]
set pair32     [eco_gate overflows_and32 sg13g2_nand2_1 [list A [bit_get $bits 3 q] B [bit_get $bits 2 q]]]
set pair54     [eco_gate overflows_and54 sg13g2_nand2_1 [list A [bit_get $bits 5 q] B [bit_get $bits 4 q]]]
set pair76     [eco_gate overflows_and76 sg13g2_nand2_1 [list A [bit_get $bits 7 q] B [bit_get $bits 6 q]]]
set low_half   [eco_gate overflows_and3_0 sg13g2_nor2_1 [list A $pair10 B $pair32]]
set high_half  [eco_gate overflows_and7_4 sg13g2_nor2_1 [list A $pair54 B $pair76]]
set new_load   [eco_gate overflows_load sg13g2_a21oi_1 [list A1 $low_half A2 $high_half B1 $not_load] $cells]
set new_load_n [eco_gate overflows_not_load sg13g2_inv_1 [list A $new_load] $cells]
set not_full   [eco_gate overflows_not_full sg13g2_nand2_1 [list A $low_half B $high_half]]
set full       [eco_gate overflows_full sg13g2_inv_1 [list A $not_full]]
set new_hold   [eco_gate overflows_hold sg13g2_mux2_1 [list S $load A0 $hold A1 $full] $cells]

move_load_and_hold $bits 0 $new_load $new_load_n $new_hold

# ================================================================
# Symbol error count: hold at 255
# ================================================================
# The sum of the two error counters can step from 254 past 255. With
# bits 7:1 set, load drops for those bits and hold takes its place in
# all, while bit 0 loads its next value OR NOT bit 7 of the sum, so a
# sum that wrapped below 128 sets it.
set bits       $code_errors
set cells      [lmap entry $bits {dict get $entry flop}]
lassign [load_nets $bits] load not_load
set hold       [[bit_get $bits 0 hold] getNet]
if {[bit_get $bits 0 inverted] || [bit_get $bits 7 inverted]} {
    error "bit 0 or 7 of status_code_errors takes its value inverted, which this step does not map"
}
set sum0       [[bit_get $bits 0 value] getNet]
set sum7       [[bit_get $bits 7 value] getNet]

set pair76     [eco_gate code_errors_and76 sg13g2_nand2_1 [list A [bit_get $bits 7 q] B [bit_get $bits 6 q]]]
set pair54     [eco_gate code_errors_and54 sg13g2_nand2_1 [list A [bit_get $bits 5 q] B [bit_get $bits 4 q]]]
set pair32     [eco_gate code_errors_and32 sg13g2_nand2_1 [list A [bit_get $bits 3 q] B [bit_get $bits 2 q]]]
set not_bit1   [eco_gate code_errors_not_bit1 sg13g2_inv_1 [list A [bit_get $bits 1 q]]]
set high_half  [eco_gate code_errors_and7_4 sg13g2_nor2_1 [list A $pair76 B $pair54]]
set low_half   [eco_gate code_errors_and3_1 sg13g2_nor2_1 [list A $pair32 B $not_bit1]]
set new_load   [eco_gate code_errors_load sg13g2_a21oi_1 [list A1 $high_half A2 $low_half B1 $not_load] $cells]
set new_load_n [eco_gate code_errors_not_load sg13g2_inv_1 [list A $new_load] $cells]
set not_full   [eco_gate code_errors_not_high sg13g2_nand2_1 [list A $high_half B $low_half]]
set full       [eco_gate code_errors_high sg13g2_inv_1 [list A $not_full]]
set new_hold   [eco_gate code_errors_hold sg13g2_mux2_1 [list S $load A0 $hold A1 $full] $cells]

set bit0       [list [dict get [lindex $bits 0] flop]]
set not_sum0   [eco_gate code_errors_not_sum0 sg13g2_inv_1 [list A $sum0]]
set sum0_full  [eco_gate code_errors_sum0_or_high sg13g2_nand2_1 [list A $not_sum0 B $not_full]]
set new_sum0   [eco_gate code_errors_sum0 sg13g2_mux2_1 [list S $sum7 A0 $sum0_full A1 $sum0] $bit0]

move_load_and_hold $bits 1 $new_load $new_load_n $new_hold
move_pin [bit_get $bits 0 value] $new_sum0

# ================================================================
# Record
# ================================================================
set record [open $eco_dir/spares_used.txt w]
puts $record [format "# %-28s %-26s %s" function spare master]
foreach gate $eco_gates {
    puts $record [format "  %-28s %-26s %s" {*}$gate]
}
close $record
puts "Spares taken        [llength $eco_gates]"
puts "Nets touched        [llength [touched_nets]]"

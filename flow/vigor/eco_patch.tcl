# ------------------------------------------------------------------
# eco_patch.tcl  STATUS.DROPPED and ID 0x5A03 on spare cells
# ------------------------------------------------------------------

read_spare_groups
set eco_gates {}

# ================================================================
# Read data register as synthesis left it
# ================================================================
# Each bit's D input is a NOR2 of the access's write flag and the
# complement of the read value, which a bit that reads 1 must pull low.
proc read_data_bit {bit} {
    set found [find_inst_like "[glob_escape "u_regs.access_rdata\\\[$bit\\\]"]\$_DFF_*"]
    if {[llength $found] != 1} {
        error "bit $bit of u_regs.access_rdata: [llength $found] flip-flops found"
    }
    set flop   [lindex $found 0]
    set driver [[driver_of [net_of $flop D]] getInst]
    if {[master_kind $driver] ne "nor2"} {
        error "bit $bit of u_regs.access_rdata: D is driven by [[$driver getMaster] getName], not a NOR2"
    }
    set value_pin {}
    foreach pin {A B} {
        lassign [signal_root [net_of $driver $pin]] root inverted
        if {$root eq "u_reg_bridge.access_write" && !$inverted} {
            continue
        }
        lappend value_pin [pin_of $driver $pin]
    }
    if {[llength $value_pin] != 1} {
        error "bit $bit of u_regs.access_rdata: the NOR2 at D has no single input beside the write flag"
    }
    return [dict create flop $flop value [lindex $value_pin 0]]
}

# A register's output net, under its plain or its escaped name
proc register_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [[ord::get_db_block] findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "net $name not found"
}

set bit0    [read_data_bit 0]
set bit5    [read_data_bit 5]
set cells   [list [dict get $bit0 flop] [dict get $bit5 flop]]
for {set bit 0} {$bit < 8} {incr bit} {
    set address($bit) [register_net "u_reg_bridge.access_addr\[$bit\]"]
}
for {set bit 0} {$bit < 5} {incr bit} {
    set cause($bit) [register_net "u_regs.causes_seen\[$bit\]"]
}

# ================================================================
# Spares on the critical loads
# ================================================================
# The address bits are flip-flop outputs that also feed the read
# multiplexer, so every gate that loads them takes a spare in the group
# nearest to those flip-flops, one load for most bits. The gates after
# the read value take the spares nearest to their register, because the
# read multiplexer already spends most of the cycle.
set address_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address_flops [[driver_of $address($bit)] getInst]
}
reserve_spare address_zero76 sg13g2_nor2_1  $address_flops
reserve_spare address_zero54 sg13g2_nor2_1  $address_flops
reserve_spare address_zero32 sg13g2_a21oi_1 $address_flops
reserve_spare address_not_three1_0 sg13g2_nand2_1 $address_flops
reserve_spare address_any1_0 sg13g2_mux2_1  $address_flops

foreach {bit last_gate last_master} {0 read0_and_not_id sg13g2_inv_1 5 read5_or_dropped sg13g2_nor2_1} {
    set entry      [set bit$bit]
    set flop       [dict get $entry flop]
    set value_gate [[driver_of [[dict get $entry value] getNet]] getInst]
    reserve_spare $last_gate $last_master [list $flop [[driver_of [net_of $flop D]] getInst]]
}
reserve_spare read0_not_and_not_id sg13g2_nand2_1 [list [dict get $bit0 flop] $eco_reserved(read0_and_not_id)]
reserve_spare read5 sg13g2_inv_1 [list [[driver_of [[dict get $bit5 value] getNet]] getInst] $eco_reserved(read5_or_dropped)]

# ================================================================
# Address decode of ID (0x00) and STATUS (0x03)
# ================================================================
# Bits 3:2 go into an AOI21 with both AND inputs on bit 3, a NOR of
# the two, and bits 1:0 into a MUX2 that selects bit 1 when bit 1 is
# set, their OR: the group by the address flip-flops has two NOR2.
set zero76      [eco_gate address_zero76 sg13g2_nor2_1 [list A $address(7) B $address(6)]]
set zero54      [eco_gate address_zero54 sg13g2_nor2_1 [list A $address(5) B $address(4)]]
set zero32      [eco_gate address_zero32 sg13g2_a21oi_1 [list A1 $address(3) A2 $address(3) B1 $address(2)]]
set not_three   [eco_gate address_not_three1_0 sg13g2_nand2_1 [list A $address(1) B $address(0)]]
set any1_0      [eco_gate address_any1_0 sg13g2_mux2_1 [list S $address(1) A0 $address(0) A1 $address(1)]]
set not_zero7_4 [eco_gate address_not_zero7_4 sg13g2_nand2_1 [list A $zero76 B $zero54]]

# The AOI21 drives two groups over 400 um away, which took its slew past
# the limit, so the group's spare buffer drives them.
set zero32      [eco_gate address_zero32_drive sg13g2_buf_1 [list A $zero32] $address_flops]
set id7_4       [eco_gate address_id7_4 sg13g2_nor2_1 [list A $not_zero7_4 B $any1_0] $cells]
set status7_4   [eco_gate address_status7_4 sg13g2_nor2_1 [list A $not_zero7_4 B $not_three] $cells]
set not_id      [eco_gate address_not_id sg13g2_nand2_1 [list A $id7_4 B $zero32] $cells]
set not_status  [eco_gate address_not_status sg13g2_nand2_1 [list A $status7_4 B $zero32] $cells]

# ================================================================
# DROPPED: any cause bit of DROP_CAUSES
# ================================================================
set none10      [eco_gate causes_none10 sg13g2_nor2_1 [list A $cause(1) B $cause(0)]]
set none32      [eco_gate causes_none32 sg13g2_nor2_1 [list A $cause(3) B $cause(2)]]
set any3_0      [eco_gate causes_any3_0 sg13g2_nand2_1 [list A $none10 B $none32]]
set none        [eco_gate causes_none sg13g2_nor2_1 [list A $any3_0 B $cause(4)] $cells]

# ================================================================
# Read data bits 0 and 5
# ================================================================
# The NOR2 at D takes the complement of the read value, so the new term
# is ANDed with its low level: bit 0 reads 1 at ID, bit 5 reads DROPPED
# at STATUS.
set value0      [[dict get $bit0 value] getNet]
set masked0_n   [eco_gate read0_not_and_not_id sg13g2_nand2_1 [list A $value0 B $not_id]]
set new_value0  [eco_gate read0_and_not_id sg13g2_inv_1 [list A $masked0_n]]
move_pin [dict get $bit0 value] $new_value0

set value5      [[dict get $bit5 value] getNet]
set read5       [eco_gate read5 sg13g2_inv_1 [list A $value5]]
set dropped5    [eco_gate status_dropped sg13g2_nor2_1 [list A $not_status B $none] [list [dict get $bit5 flop]]]
set new_value5  [eco_gate read5_or_dropped sg13g2_nor2_1 [list A $read5 B $dropped5]]
move_pin [dict get $bit5 value] $new_value5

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

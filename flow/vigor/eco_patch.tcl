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

# The read value arrives late, so the gates after it take the spares
# nearest to their register and the gate that drives the value.
foreach {bit_name bit} [list 0 $bit0 5 $bit5] {
    set flop       [dict get $bit flop]
    set value_gate [[driver_of [[dict get $bit value] getNet]] getInst]
    set last       [expr {$bit_name == 0 ? "sg13g2_nor2_1" : "sg13g2_a21oi_1"}]
    set last_name  [expr {$bit_name == 0 ? "read0_or_id" : "read5_or_dropped"}]
    reserve_spare $last_name $last [list $flop [[driver_of [net_of $flop D]] getInst]]
    reserve_spare read$bit_name sg13g2_inv_1 [list $value_gate $eco_reserved($last_name)]
}

# ================================================================
# Address decode of ID (0x00) and STATUS (0x03)
# ================================================================
set zero76      [eco_gate address_zero76 sg13g2_nor2_1 [list A $address(7) B $address(6)]]
set zero54      [eco_gate address_zero54 sg13g2_nor2_1 [list A $address(5) B $address(4)]]
set zero32      [eco_gate address_zero32 sg13g2_nor2_1 [list A $address(3) B $address(2)]]
set high_set    [eco_gate address_not_zero7_4 sg13g2_nand2_1 [list A $zero76 B $zero54]]
set zero10      [eco_gate address_zero10 sg13g2_nor2_1 [list A $address(1) B $address(0)]]
set low_id      [eco_gate address_not_zero3_0 sg13g2_nand2_1 [list A $zero32 B $zero10]]
set is_id       [eco_gate address_id sg13g2_nor2_1 [list A $high_set B $low_id] $cells]
set not_three   [eco_gate address_not_three1_0 sg13g2_nand2_1 [list A $address(1) B $address(0)]]
set three       [eco_gate address_three1_0 sg13g2_inv_1 [list A $not_three]]
set low_status  [eco_gate address_not_status3_0 sg13g2_nand2_1 [list A $zero32 B $three]]
set is_status   [eco_gate address_status sg13g2_nor2_1 [list A $high_set B $low_status] $cells]

# ================================================================
# DROPPED: any cause bit of DROP_CAUSES
# ================================================================
set none10      [eco_gate causes_none10 sg13g2_nor2_1 [list A $cause(1) B $cause(0)]]
set none32      [eco_gate causes_none32 sg13g2_nor2_1 [list A $cause(3) B $cause(2)]]
set any3_0      [eco_gate causes_any3_0 sg13g2_nand2_1 [list A $none10 B $none32]]
set none        [eco_gate causes_none sg13g2_nor2_1 [list A $any3_0 B $cause(4)]]
set dropped     [eco_gate causes_dropped sg13g2_inv_1 [list A $none] $cells]

# ================================================================
# Read data bits 0 and 5
# ================================================================
# The NOR2 at D takes the complement of the read value, so the new term
# is ANDed with its low level: bit 0 reads 1 at ID, bit 5 reads DROPPED
# at STATUS.
set value0      [[dict get $bit0 value] getNet]
set read0       [eco_gate read0 sg13g2_inv_1 [list A $value0] [list [dict get $bit0 flop]]]
set new_value0  [eco_gate read0_or_id sg13g2_nor2_1 [list A $read0 B $is_id] [list [dict get $bit0 flop]]]
move_pin [dict get $bit0 value] $new_value0

set value5      [[dict get $bit5 value] getNet]
set read5       [eco_gate read5 sg13g2_inv_1 [list A $value5] [list [dict get $bit5 flop]]]
set new_value5  [eco_gate read5_or_dropped sg13g2_a21oi_1 [list A1 $is_status A2 $dropped B1 $read5] \
                     [list [dict get $bit5 flop]]]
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

# ------------------------------------------------------------------
# eco_cones.tcl  Changed register cones between two synthesized netlists
# ------------------------------------------------------------------

# OLD_NETLIST and NEW_NETLIST are the two synthesized netlists, PATCH
# the file written here, LIBERTY the cell library and LEFS the cells',
# macros' and partition's abstracts. LAYOUT_NETLIST, if given, is the
# routed netlist that the patch goes into: logic that it already holds
# is then reused rather than copied.
set old_file     $::env(OLD_NETLIST)
set new_file     $::env(NEW_NETLIST)
set patch_file   $::env(PATCH)
set liberty_file $::env(LIBERTY)
set lef_files    $::env(LEFS)
set layout_file  [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : ""}]
interp recursionlimit {} 100000

# Gate and net names of the two netlists are unrelated, and synthesis
# maps unchanged logic differently from run to run, so nets are
# compared by value: every register output, input port and block
# output gets the same random vector of patterns in each netlist, and
# each gate's output is simulated from them. An endpoint (register or
# block input, output port) whose vector differs has changed. An
# endpoint that changed only where no pattern reaches would be left
# unpatched, which the equivalence check of the patched netlist finds.
set patterns 32768
set seed     0x5A02

# ================================================================
# Cell views
# ================================================================
foreach lef_file $lef_files {
    set source [open $lef_file]
    set master ""
    set pin ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
            set pin ""
        } elseif {$master ne "" && [regexp {^\s*CLASS\s+BLOCK} $line]} {
            set is_block($master) 1
        } elseif {$master ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+OUTPUT} $line]} {
            set is_output($master,$pin) 1
        }
    }
    close $source
}

# Sequential cells and the function of every other cell's outputs
set source [open $liberty_file]
set cell ""
set pin ""
while {[gets $source line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set pin ""
    } elseif {$cell ne "" && [regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
        set is_sequential($cell) 1
    } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        set cell_function($cell,$pin) $function
    }
}
close $source

# ================================================================
# Gate models
# ================================================================
set mask [expr {(1 << $patterns) - 1}]

# A proc for each cell output, its arguments the input pins that its
# Liberty function names
proc gate_model {cell pin} {
    set name "model:$cell:$pin"
    if {[info commands $name] ne ""} {
        return $name
    }
    if {![info exists ::cell_function($cell,$pin)]} {
        error "no function for $cell/$pin"
    }
    set function $::cell_function($cell,$pin)
    set inputs {}
    set body ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]} $function] {
        switch -- $token {
            "!" { append body "~" }
            "*" { append body " & " }
            "+" { append body " | " }
            "^" { append body " ^ " }
            "(" - ")" { append body $token }
            "0" { append body "0" }
            "1" { append body "-1" }
            default {
                if {[lsearch -exact $inputs $token] < 0} {
                    lappend inputs $token
                }
                append body "\$$token"
            }
        }
    }
    proc $name $inputs "expr {($body) & \$::mask}"
    set ::model_inputs($name) $inputs
    return $name
}

# Buffers and delay cells pass their input on: repair adds and removes
# them freely, so they never stand for a cone of their own.
foreach {key function} [array get cell_function] {
    lassign [split $key ,] cell pin
    incr outputs_of($cell)
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $function] && ![info exists is_sequential($cell)]} {
        set passes($cell) 1
    }
}
proc is_buffer {cell} {
    return [expr {[info exists ::passes($cell)] && $::outputs_of($cell) == 1}]
}

proc is_boundary {cell} {
    return [expr {[info exists ::is_sequential($cell)] || [info exists ::is_block($cell)]}]
}

# ================================================================
# Netlists
# ================================================================
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        return [string range $text 1 end]
    }
    if {[regexp {^\d+'[bh]([01])$} $text -> value]} {
        return "1'b$value"
    }
    return $text
}

# Bits of a connection, most significant first
proc net_bits {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} {
        return [lmap part [split [string trim $text "\{\} "] ","] {net_name $part}]
    }
    return [list [net_name $text]]
}

# Fills the arrays <tag>_master, _pins and _driver, and the lists
# <tag>_inputs and <tag>_outputs of port bits.
proc read_netlist {tag file_name} {
    upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_driver driver
    upvar #0 ${tag}_inputs inputs ${tag}_outputs outputs
    set inputs {}
    set outputs {}
    set source [open $file_name]
    set text [read $source]
    close $source
    regsub -all {/\*.*?\*/} $text {} text

    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(module|endmodule|wire)\M} $statement]} {
            continue
        }
        if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low port]} {
            set bits [list $port]
            if {$high ne ""} {
                set bits {}
                for {set i $high} {$i >= $low} {incr i -1} {
                    lappend bits "$port\[$i\]"
                }
            }
            foreach bit $bits {
                if {$direction eq "input"} {
                    lappend inputs $bit
                    set driver($bit) [list port $bit]
                } else {
                    lappend outputs $bit
                }
            }
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
            error "$file_name: statement not read: [string range $statement 0 120]"
        }
        set name [net_name $name]
        set master($name) $cell
        set pins($name) {}
        foreach {- pin connection} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
            set connection [string trim $connection]
            if {$connection eq ""} {
                continue
            }
            set bits [net_bits $connection]
            set index [expr {[llength $bits] - 1}]
            foreach bit $bits {
                set pin_name [expr {[string index $connection 0] eq "\{" ? "$pin\[$index\]" : $pin}]
                incr index -1
                lappend pins($name) $pin_name $bit
                if {[info exists ::is_output($cell,$pin_name)]} {
                    if {[info exists driver($bit)]} {
                        error "$file_name: net $bit has two drivers"
                    }
                    set driver($bit) [list cell $name $pin_name]
                }
            }
        }
    }
}

set tags {old new}
read_netlist old $old_file
read_netlist new $new_file
if {$layout_file ne ""} {
    read_netlist layout $layout_file
    lappend tags layout
}

# ================================================================
# Patterns at the cone boundary
# ================================================================
# Registers, ports and block outputs named alike in the netlists get the
# same vector: the keys of all of them are sorted and drawn in order.
proc boundary_keys {tag} {
    upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_inputs inputs
    set keys {}
    foreach port $inputs {
        lappend keys "port $port"
    }
    foreach inst [array names master] {
        if {[is_boundary $master($inst)]} {
            foreach {pin bit} $pins($inst) {
                if {[info exists ::is_output($master($inst),$pin)]} {
                    lappend keys "pin $inst $pin"
                }
            }
        }
    }
    return $keys
}

set keys {}
foreach tag $tags {
    lappend keys {*}[boundary_keys $tag]
}

# Each key's vector is the upper half of the square of a random affine
# value. A plain generator's successive outputs are correlated bit by
# bit, which hid a counter at zero (seven keys in a row) from every
# pattern, so that two different enables looked equal.
proc splitmix {state_name} {
    upvar $state_name state
    set state [expr {($state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF}]
    set z [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
    set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF}]
    return [expr {$z ^ ($z >> 31)}]
}

set width   [expr {$patterns + 64}]
set modulus [expr {(1 << $width) - 1}]
set state   $seed
set words   {}
for {set i 0} {$i < $width / 64} {incr i} {
    lappend words [format %016lx [splitmix state]]
}
set multiplier [expr "(0x[join $words {}] & ~3) | 1"]

# The second half of the patterns is biased block by block, each key
# drawing one of four biases (1/8, 7/8, 1/4, 3/4) for each block, so
# that wide AND and OR terms also take both values.
set blocks      16
set block_size  [expr {$patterns / 2 / $blocks}]
set block_ones  [expr {(1 << $block_size) - 1}]
for {set block 0} {$block < $blocks} {incr block} {
    set block_mask($block) [expr {$block_ones << ($patterns / 2 + $block * $block_size)}]
}
foreach key [lsort -unique $keys] {
    set affine [expr {([splitmix state] * $multiplier + [splitmix state]) & $modulus}]
    set plain  [expr {(($affine * $affine) & $modulus) >> 64}]
    set other  [expr {(($plain >> 8191) | ($plain << ($patterns - 8191))) & $mask}]
    set third  [expr {(($plain >> 16411) | ($plain << ($patterns - 16411))) & $mask}]
    set choice [splitmix state]
    set biased 0
    for {set block 0} {$block < $blocks} {incr block} {
        switch -- [expr {($choice >> (2 * $block)) & 3}] {
            0 { set value [expr {$plain & $other & $third}] }
            1 { set value [expr {$plain | $other | $third}] }
            2 { set value [expr {$plain & $other}] }
            3 { set value [expr {$plain | $other}] }
        }
        set biased [expr {$biased | ($value & $block_mask($block))}]
    }
    set half [expr {(1 << ($patterns / 2)) - 1}]
    set vector($key) [expr {($plain & $half) | $biased}]
}
unset keys words

# ================================================================
# Simulation
# ================================================================
proc net_value {tag net} {
    upvar #0 ${tag}_value memo ${tag}_driver driver ${tag}_master master ${tag}_pins pins
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    if {$net eq "1'b0"} {
        return 0
    } elseif {$net eq "1'b1"} {
        return $::mask
    } elseif {![info exists driver($net)]} {
        # An undriven net reads 0, as the sign-off's equivalence takes it.
        lappend ::undriven($tag) $net
        set memo($net) 0
        return 0
    }
    lassign $driver($net) kind inst pin
    if {$kind eq "port"} {
        set memo($net) $::vector(port $net)
        return $memo($net)
    }
    set cell $master($inst)
    if {[is_boundary $cell]} {
        set memo($net) $::vector(pin $inst $pin)
        return $memo($net)
    }
    # Values are never compared as strings: a vector's decimal form
    # takes far longer to make than the simulation.
    upvar #0 ${tag}_busy busy
    if {[info exists busy($net)]} {
        error "combinational loop through $net in the $tag netlist"
    }
    set busy($net) 1
    set model [gate_model $cell $pin]
    array set connection $pins($inst)
    set arguments {}
    foreach input $::model_inputs($model) {
        lappend arguments [expr {[info exists connection($input)] ? [net_value $tag $connection($input)] : 0}]
    }
    set memo($net) [$model {*}$arguments]
    unset busy($net)
    return $memo($net)
}

# Endpoints: inputs of registers and blocks, and output ports
proc endpoints {tag} {
    upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_outputs outputs
    set found {}
    foreach inst [array names master] {
        set cell $master($inst)
        if {![is_boundary $cell]} {
            continue
        }
        foreach {pin bit} $pins($inst) {
            if {![info exists ::is_output($cell,$pin)]} {
                net_value $tag $bit
                dict set found [list $inst $pin] $bit
            }
        }
    }
    foreach port $outputs {
        net_value $tag $port
        dict set found [list port $port] $port
    }
    return $found
}

set old_ends [endpoints old]
set new_ends [endpoints new]

# ================================================================
# Registers changed and new
# ================================================================
set changed_ends {}
set new_registers {}
set changed_registers {}
set other_ends {}
dict for {end net} $new_ends {
    lassign $end inst pin
    if {[dict exists $old_ends $end]} {
        if {$old_value([dict get $old_ends $end]) == $new_value($net)} {
            continue
        }
        if {$inst ne "port" && [info exists is_sequential($new_master($inst))]} {
            lappend changed_registers $inst
        } else {
            lappend other_ends $end
        }
    } elseif {$inst ne "port" && [info exists is_sequential($new_master($inst))]} {
        lappend new_registers $inst
    } else {
        lappend other_ends $end
    }
    lappend changed_ends $end
}
set new_registers     [lsort -unique $new_registers]
set changed_registers [lsort -unique $changed_registers]

foreach inst [array names old_master] {
    if {[is_boundary $old_master($inst)] && ![info exists new_master($inst)]} {
        error "register or block $inst of release 1.0 is missing from the new netlist"
    }
}

# ================================================================
# Logic of the layout to reuse
# ================================================================
# Nets of the routed netlist that a combinational gate drives, by a
# short key of their vector; constants are left to tie cells.
set reuse {}
if {$layout_file ne ""} {
    foreach net [lsort [array names layout_driver]] {
        lassign $layout_driver($net) kind inst pin
        if {$kind ne "cell" || [is_boundary $layout_master($inst)] || [is_buffer $layout_master($inst)]} {
            continue
        }
        set value [net_value layout $net]
        if {$value == 0 || $value == $mask} {
            continue
        }
        set key [expr {$value % 2305843009213693951}]
        if {![dict exists $reuse $key]} {
            dict set reuse $key $net
        }
    }
}

# Equal random vectors do not prove equal functions: a wide AND (a
# start condition over four lanes) never took the value 1 and matched
# a different enable. A match is therefore proved by simulating both
# cones over every value of their common inputs, and is refused where
# these are more than the patterns can enumerate.
set exhaustive_inputs [expr {int(log($patterns) / log(2))}]
for {set i 0} {$i < $exhaustive_inputs} {incr i} {
    set run [expr {1 << $i}]
    set exhaustive($i) [expr "0b[string repeat [string repeat 1 $run][string repeat 0 $run] [expr {$patterns / (2 * $run)}]]"]
}

# Boundary keys of a cone, or "" once there are too many
proc cone_inputs {tag net limit} {
    upvar #0 ${tag}_driver driver ${tag}_master master ${tag}_pins pins
    set inputs {}
    set seen {}
    set stack [list $net]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net] || [regexp {^1'b[01]$} $net] || ![info exists driver($net)]} {
            continue
        }
        dict set seen $net 1
        lassign $driver($net) kind inst pin
        if {$kind eq "port"} {
            dict set inputs "port $net" 1
        } elseif {[is_boundary $master($inst)]} {
            dict set inputs "pin $inst $pin" 1
        } else {
            foreach {input bit} $pins($inst) {
                if {![info exists ::is_output($master($inst),$input)]} {
                    lappend stack $bit
                }
            }
        }
        if {[dict size $inputs] > $limit} {
            return ""
        }
    }
    return [dict keys $inputs]
}

proc exact_value {tag net} {
    upvar #0 ${tag}_driver driver ${tag}_master master ${tag}_pins pins
    global exact_memo exact_input
    if {[info exists exact_memo($tag,$net)]} {
        return $exact_memo($tag,$net)
    }
    if {$net eq "1'b1"} {
        return $::mask
    } elseif {$net eq "1'b0" || ![info exists driver($net)]} {
        return 0
    }
    lassign $driver($net) kind inst pin
    if {$kind eq "port"} {
        set value $exact_input(port $net)
    } elseif {[is_boundary $master($inst)]} {
        set value $exact_input(pin $inst $pin)
    } else {
        set model [gate_model $master($inst) $pin]
        array set connection $pins($inst)
        set arguments {}
        foreach input $::model_inputs($model) {
            lappend arguments [expr {[info exists connection($input)] ? [exact_value $tag $connection($input)] : 0}]
        }
        set value [$model {*}$arguments]
    }
    set exact_memo($tag,$net) $value
    return $value
}

proc exactly_equal {new_net layout_net} {
    global exact_memo exact_input exhaustive exhaustive_inputs
    set new_inputs [cone_inputs new $new_net $exhaustive_inputs]
    set layout_inputs [cone_inputs layout $layout_net $exhaustive_inputs]
    if {$new_inputs eq "" || $layout_inputs eq ""} {
        return 0
    }
    set inputs [lsort -unique [concat $new_inputs $layout_inputs]]
    if {[llength $inputs] > $exhaustive_inputs} {
        return 0
    }
    array unset exact_memo
    array unset exact_input
    set i 0
    foreach key $inputs {
        set exact_input($key) $exhaustive($i)
        incr i
    }
    return [expr {[exact_value new $new_net] == [exact_value layout $layout_net]}]
}

# Net of the layout with the same function as a net of the new netlist
set refused 0
proc layout_match {net} {
    global reuse new_value layout_value refused
    if {[dict size $reuse] == 0} {
        return ""
    }
    set value [net_value new $net]
    set key [expr {$value % 2305843009213693951}]
    if {![dict exists $reuse $key] || $layout_value([dict get $reuse $key]) != $value} {
        return ""
    }
    if {![exactly_equal $net [dict get $reuse $key]]} {
        incr refused
        return ""
    }
    return [dict get $reuse $key]
}

# ================================================================
# New cones
# ================================================================
# Gates of the new netlist behind the changed endpoints, down to
# registers, ports, block pins, constants and reused nets. Buffers are
# passed through and left to the layout's repair.
proc resolve {net} {
    global new_driver new_master
    while {[info exists new_driver($net)] && [lindex $new_driver($net) 0] eq "cell"
           && [is_buffer $new_master([lindex $new_driver($net) 1])]} {
        set net [input_net new [lindex $new_driver($net) 1]]
    }
    return $net
}

proc input_net {tag inst} {
    upvar #0 ${tag}_master master ${tag}_pins pins
    foreach {pin bit} $pins($inst) {
        if {![info exists ::is_output($master($inst),$pin)]} {
            return $bit
        }
    }
    error "$inst has no input"
}

proc collect_cone {net} {
    global new_driver new_master new_pins cone_gates boundary_nets
    set net [resolve $net]
    if {[dict exists $boundary_nets $net]} {
        return
    }
    if {[regexp {^1'b[01]$} $net] || ![info exists new_driver($net)]} {
        dict set boundary_nets $net [list constant [expr {[net_value new $net] == 0 ? 0 : 1}]]
        return
    }
    lassign $new_driver($net) kind inst pin
    if {$kind eq "port"} {
        dict set boundary_nets $net [list port $net]
        return
    }
    if {[is_boundary $new_master($inst)]} {
        dict set boundary_nets $net [list pin $inst $pin]
        return
    }
    set match [layout_match $net]
    if {$match ne ""} {
        dict set boundary_nets $net [list layout $match]
        return
    }
    if {[dict exists $cone_gates $inst]} {
        return
    }
    dict set cone_gates $inst 1
    foreach {input bit} $new_pins($inst) {
        if {![info exists ::is_output($new_master($inst),$input)]} {
            collect_cone $bit
        }
    }
}

set cone_gates {}
set boundary_nets {}
foreach end $changed_ends {
    collect_cone [dict get $new_ends $end]
}

# ================================================================
# Old gates left dead
# ================================================================
# An old gate stays if an unchanged endpoint or a reused net still
# reads it. The layout's own count of removed cells is the patch's.
proc mark_live {net} {
    global old_driver old_master old_pins live
    if {![info exists old_driver($net)]} {
        return
    }
    lassign $old_driver($net) kind inst
    if {$kind eq "port" || [is_boundary $old_master($inst)] || [info exists live($inst)]} {
        return
    }
    set live($inst) 1
    foreach {pin bit} $old_pins($inst) {
        if {![info exists ::is_output($old_master($inst),$pin)]} {
            mark_live $bit
        }
    }
}

dict for {end net} $old_ends {
    if {[lsearch -exact $changed_ends $end] < 0} {
        mark_live $net
    }
}
set reused_values {}
dict for {net entry} $boundary_nets {
    if {[lindex $entry 0] eq "layout"} {
        dict set reused_values [expr {$new_value($net) % 2305843009213693951}] $new_value($net)
    }
}
foreach net [array names old_driver] {
    lassign $old_driver($net) kind inst
    if {$kind eq "cell" && ![is_boundary $old_master($inst)] && ![info exists live($inst)]} {
        set value [net_value old $net]
        set key [expr {$value % 2305843009213693951}]
        if {[dict exists $reused_values $key] && [dict get $reused_values $key] == $value} {
            mark_live $net
        }
    }
}
set dead_gates {}
foreach inst [array names old_master] {
    if {![is_boundary $old_master($inst)] && ![info exists live($inst)]} {
        lappend dead_gates $inst
    }
}

# ================================================================
# Patch
# ================================================================
# One record a line:
#   register new|changed NAME CELL
#   gate NAME CELL PIN NET ...
#   boundary NET port NAME | pin INST PIN | constant 0|1 | layout NET
#   endpoint INST PIN NET    (INST is port for an output port)
#   dead NAME CELL           (gates of the old netlist, for the count)
set patch [open $patch_file w]
puts $patch "# Generated by scripts/eco_cones.tcl from $old_file and $new_file"
foreach inst $new_registers {
    puts $patch [list register new $inst $new_master($inst)]
}
foreach inst $changed_registers {
    puts $patch [list register changed $inst $new_master($inst)]
}
foreach inst [lsort -dictionary [dict keys $cone_gates]] {
    set connections {}
    foreach {pin bit} $new_pins($inst) {
        if {![info exists is_output($new_master($inst),$pin)]} {
            set bit [resolve $bit]
        }
        lappend connections $pin $bit
    }
    puts $patch [list gate $inst $new_master($inst) {*}$connections]
}
foreach net [lsort -dictionary [dict keys $boundary_nets]] {
    puts $patch [list boundary $net {*}[dict get $boundary_nets $net]]
}
foreach end [lsort -dictionary $changed_ends] {
    puts $patch [list endpoint {*}$end [resolve [dict get $new_ends $end]]]
}
foreach inst [lsort -dictionary $dead_gates] {
    puts $patch [list dead $inst $old_master($inst)]
}
close $patch

# ================================================================
# Summary
# ================================================================
set reused 0
dict for {net entry} $boundary_nets {
    if {[lindex $entry 0] eq "layout"} {
        incr reused
    }
}
puts [format "Netlists          %d and %d cells, %d and %d endpoints, %d patterns" \
          [array size old_master] [array size new_master] [dict size $old_ends] [dict size $new_ends] $patterns]
foreach tag $tags {
    if {[info exists undriven($tag)]} {
        puts [format "Undriven nets     %d in the %s netlist, read as 0" [llength [lsort -unique $undriven($tag)]] $tag]
    }
}
puts [format "Registers changed %d" [llength $changed_registers]]
foreach inst $changed_registers {
    puts "    $inst"
}
puts [format "Registers new     %d" [llength $new_registers]]
foreach inst $new_registers {
    puts "    $inst  $new_master($inst)"
}
puts [format "Other endpoints   %d changed or new" [llength $other_ends]]
foreach end $other_ends {
    puts "    $end"
}
puts [format "Gates added       %d" [dict size $cone_gates]]
puts [format "Gates removed     %d of the old netlist" [llength $dead_gates]]
puts [format "Boundary nets     %d, %d of them reused from the layout" [dict size $boundary_nets] $reused]
puts [format "Matches refused   %d, not proved over all values of their inputs" $refused]

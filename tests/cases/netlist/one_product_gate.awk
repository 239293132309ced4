# ------------------------------------------------------------------
# one_product_gate.awk  First mapper product NAND made a NOR
# ------------------------------------------------------------------

# Read the netlist twice: the first pass finds the cell, the second
# writes the netlist with that one cell changed.
FNR == 1 {
    pass++
}

pass == 1 && /^ sg13g2_/ {
    header = FNR
    cell   = $1
}

pass == 1 && target == 0 && cell == "sg13g2_nand2_1" && /\\u_mapper\.product_x\[/ {
    target = header
}

pass == 2 {
    if (FNR == target) {
        sub(/^ sg13g2_nand2_1 /, " sg13g2_nor2_1 ")
    }
    print
}

END {
    if (target == 0) {
        print "one_product_gate.awk: no NAND on the mapper's products" > "/dev/stderr"
        exit 1
    }
}

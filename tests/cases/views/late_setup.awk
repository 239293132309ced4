# ------------------------------------------------------------------
# late_setup.awk  Top timing view with one setup arc made later
# ------------------------------------------------------------------

# Run with -v later=TOLERANCE -v excess=STEP, both in ns: the arc moves
# by their sum.
BEGIN { shift = later + excess }

# Every number of a table row, moved by the shift
function moved(line,    text, number) {
    text = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        number = substr(line, RSTART, RLENGTH)
        text = text substr(line, 1, RSTART - 1) sprintf("%.5f", number + shift)
        line = substr(line, RSTART + RLENGTH)
    }
    return text line
}

# The setup_rising arc of gyro_data[0]
/pin\(/ { pin = /pin\("gyro_data\[0\]"\)/ }
/timing\(\)/ { arc = 0 }
pin && /timing_type : setup_rising;/ { arc = 1 }

arc && /^ *(values\(|")/ {
    print moved($0)
    next
}

{ print }

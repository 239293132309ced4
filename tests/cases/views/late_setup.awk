# ------------------------------------------------------------------
# late_setup.awk  Top timing view with one setup arc 20 ps later
# ------------------------------------------------------------------

# Every number of a table row, 0.020 ns higher
function later(line,    text, number) {
    text = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        number = substr(line, RSTART, RLENGTH)
        text = text substr(line, 1, RSTART - 1) sprintf("%.5f", number + 0.020)
        line = substr(line, RSTART + RLENGTH)
    }
    return text line
}

# The setup_rising arc of gyro_data[0]
/pin\(/ { pin = /pin\("gyro_data\[0\]"\)/ }
/timing\(\)/ { arc = 0 }
pin && /timing_type : setup_rising;/ { arc = 1 }

arc && /^ *(values\(|")/ {
    print later($0)
    next
}

{ print }

# ------------------------------------------------------------------
# moved_pin.awk  Top abstract with gyro_ready 2.4 um further east
# ------------------------------------------------------------------

/^  PIN gyro_ready$/ { inside = 1 }
/^  END gyro_ready$/ { inside = 0 }

inside && $1 == "RECT" {
    printf "        RECT  %.2f %s %.2f %s ;\n", $2 + 2.4, $3, $4 + 2.4, $5
    next
}

{ print }

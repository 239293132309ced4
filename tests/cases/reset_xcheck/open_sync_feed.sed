# Cuts the feed of the core half's reset-less synchronizer of lane_open:
# the first stage's D pin is left unconnected.
/^ *sg13g2_sdfrbpq_[0-9]* \\u_buffer\.u_lane_open_sync\.stage\$_DFF_P_ /,/;/ s/\.D([^)]*)/.D()/

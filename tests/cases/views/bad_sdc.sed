# ------------------------------------------------------------------
# bad_sdc.sed  Hand-off SDC with one port name misspelt
# ------------------------------------------------------------------
s/get_ports {row_release row_discard/get_ports {row_relase row_discard/

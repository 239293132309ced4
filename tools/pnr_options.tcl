# ------------------------------------------------------------------
# pnr_options.tcl  Options of the router's own commands
# ------------------------------------------------------------------

# The tree builder spends skew on data paths unless it is bounded.
set tool_cts_options {-max_skew 0.3}

# Vigor-SAI top level, release 1.1: mutants over the logic that the ECO changes
include = ["signoff/vigor.limits.toml"]
design  = "designs/vigor_eco.json"

# ==================================================================
# Macros
# ==================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's elastic buffer, for the bench that runs its RTL
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ==================================================================
# Modules left as written
# ==================================================================
# Release 1.1 changes the top, the deskew and the register file. Every
# other module is release 1.0's, whose sign-off drew its mutants. A kept
# module keeps the modules inside it, so only those that the top
# instantiates are listed.
[[mutants.keep]]
module = "vigor_bank"
reason = "release 1.1 leaves it unchanged, and release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "vigor_clock_mux"
reason = "release 1.1 leaves it unchanged, and release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "vigor_crossbar"
reason = "release 1.1 leaves it unchanged, and release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "vigor_lane"
reason = "release 1.1 leaves it unchanged, and release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "vigor_pose"
reason = "release 1.1 leaves it unchanged, and release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "vigor_readout"
reason = "release 1.1 leaves it unchanged, and release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "vigor_reg_bridge"
reason = "release 1.1 leaves it unchanged, and release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "vigor_reset_sync"
reason = "release 1.1 leaves it unchanged, and release 1.0's sign-off drew its mutants"

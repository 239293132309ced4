..  ------------------------------------------------------------------
..  README.rst  Table of runs
..  ------------------------------------------------------------------

====
Runs
====

Each run that decided something has a short record in this folder. The table
below gives the stage each reached and its main figures. Slack is at the slow
corner for setup and at the fast corner for hold, in the functional mode
unless noted. ``signoff.csv`` holds the figures that the last recorded
sign-off run gave, for sign-off's own record check. Runs 11 to 16 are of the
layouts of release 1.0, commit e00d4e2, whose rebuild on a clean clone in
run 16 gave the same DEF files byte for byte. Row 16 gives the worst setup
and hold slack of the two levels. Run 17 is release 1.1, the ECO on release
1.0's routed top, and run 19 its rebuild on a clean clone. Runs 20 to 23 are
release 1.2, the gated layouts of both levels on release 1.1's function.
Run 24 rebuilt release 1.2's top with a new clock tree, and run 25 is that
release's rebuild on a clean clone, whose figures ``signoff.csv`` holds.
Run 26 shortened the test command on the same layouts, run 27 timed the
top's shift mode on the partitions' shift views, and run 28 is the top's
release run. Run 29 is release 1.3, the metal-only ECO of both levels on
release 1.2's routed databases. Run 30 is release 1.4, new layouts of both
levels with four faults mended, whose figures ``signoff.csv`` now holds, and
run 31 its rebuild and sign-off on a clean clone.

====  ===========  ==========================  =========  ======  =======  =========  =====  ===========  ========================
Run   Level        Stage reached               WNS (ns)   TNS     Hold     Overflow   DRC    Area (mm2)   Record
====  ===========  ==========================  =========  ======  =======  =========  =====  ===========  ========================
01    vigor        testbench on RTL            --         --      --       --         --     --           01_first_bench
02    both         synthesis                   --         --      --       --         --     3.22 (top)   02_first_synthesis
03    vigor        mutants and coverage        --         --      --       --         --     --           03_mutants
04    vigor_lane   routed, GDS, full sign-off  +0.967     0       +0.060   0          0      0.425 (die)  04_partition_signoff
05    vigor        routed, GDS, full sign-off  +0.297     0       +0.085   0          0      7.27 (die)   05_top_first_signoff
06    vigor_lane   signed off (PASS)           +0.967     0       +0.060   0          0      0.425 (die)  06_partition_pass
07    vigor        signed off (PASS)           +0.411     0       +0.028   0          0      7.27 (die)   07_top_pass
08    both         review cases, testbench     --         --      --       --         --     --           08_second_review
09    vigor_lane   signed off (PASS)           +1.194     0       +0.061   0          0      0.434 (die)  09_partition_second_pass
10    vigor        signed off (PASS)           +0.481     0       +0.057   0          0      7.31 (die)   10_top_second_pass
11    vigor_lane   signed off (PASS), outline  +0.881     0       +0.042   0          0      0.420 (die)  11_outline_closure
11    vigor        signed off (PASS), outline  +0.541     0       +0.061   0          0      7.31 (die)   11_outline_closure
12    both         four-state reset, netlists  --         --      --       --         --     --           12_reset_netlists
13    vigor        extra DRC rules, apart      --         --      --       --         0      7.31 (die)   13_extra_rules
14    both         hand-off views, read back   +0.544     0       +0.048   --         --     --           14_views
15    both         netlist run, 12 frames      --         --      --       --         --     --           15_netlist_run
16    both         release 1.0, clean clone    +0.541     0       +0.042   0          0      7.31 (die)   16_release
17    vigor        release 1.1 ECO, PASS       +0.541     0       +0.061   0          0      7.31 (die)   17_eco
18    both         views from sign-off RC      +0.541     0       +0.042   --         --     --           18_views_1.1
19    both         release 1.1, clean clone    +0.541     0       +0.042   0          0      7.31 (die)   19_release_1.1
20    both         power of release 1.1        --         --      --       --         --     --           20_power_analysis
21    both         plan review, first gated    +0.255     0       +0.048   0          0      7.12 (die)   21_gated_layout
22    both         spare cells, no gates       +0.319     0       +0.045   0          0      7.31 (die)   22_spares
23    both         release 1.2, clean clone    +0.126     0       +0.074   0          0      7.12 (die)   23_release_1.2
24    vigor        clock tree, hold margin     +0.086     0       +0.076   0          0      7.12 (die)   24_top_tree
25    both         release 1.2, clean clone    +0.086     0       +0.076   0          0      7.12 (die)   25_release_1.2
26    both         mutant case, CI in 18 min   +0.086     0       +0.076   0          0      7.12 (die)   26_mutants_ci
27    vigor        shift corners, clean clone  +0.086     0       +0.076   0          0      7.12 (die)   27_shift_views
28    vigor        release run, mutants fail   +0.086     0       +0.076   0          0      7.12 (die)   28_top_release
29    both         release 1.3 ECO, spares     +0.086     0       +0.076   0          0      7.12 (die)   29_eco
30    both         release 1.4, new layouts    +0.136     0       +0.064   0          0      7.16 (die)   30_release_1.4
31    both         release 1.4, signed off     +0.136     0       +0.064   0          0      7.16 (die)   31_release_1.4_clean
====  ===========  ==========================  =========  ======  =======  =========  =====  ===========  ========================

# dme_compact layout settings: only what differs from the release's, by stage of the flow.
# The compact derivative is revision 1 in an outline about a fifth smaller, on the updated kit.

# Floorplan
# About 70% at the floorplan: cells of the scan netlist, the planned spares, taps and macros.
set target_utilization 0.70
# The die stays within the specification's 34,000 um2, with room for rounding
set die_area_max 33990.0
# Clusters that the spare plan is expected to give on the compact core (the release's 60 on its
# larger one), counted into the floorplan's area before they are placed
set spare_clusters_planned 46
# The cache stands on the release's south band (21.6 um, for the register unit, the crossings, the
# pan unit and the test logic), near the clk pin in the south edge. Against the north edge, its
# upper banks' clocks came only 8 ps ahead of the registers at FF, not 50 (runs/compact.rst, C1).
# The record SRAMs: u_prior_0 and u_prior_1 face each other across a channel in the north-east,
# u_prior_0 back to back with the cache, and u_above below u_prior_1 with its pins facing east.
set record_gap $back_gap

# Power grid below M9, sized from the static drop on the first floorplan (runs/compact.rst, trial).
# With the release's pitches the flow's drop, calibrated on the released spare database, came to
# about 2.6% a rail, with the worst in the dense logic of the south-east. M7 and M8 straps at half
# the pitch bring it to about 1.4%, for 7% of the M7 tracks; M8 carries no signal.
set grid_pitch_m5 5.4
set grid_pitch_m6 5.4
set grid_pitch_m7 10.8
set grid_pitch_m8 10.8
set grid_pitch_m9 43.2

# Spare cells, placed after global placement
set spare_script [file join [file dirname [info script]] spares.tcl]
# Grid of clusters for a 20 um reach, and the local clusters of the release's plan
set spare_plan_args {--pitch-x 32 --pitch-y 28 --reach 20 --local regs_pclk 3 pclk --local depth_pack 4 clk}

# Reports: the eleven loop stages and the path classes, as for the speed grade
source [file join [file dirname [info script]] .. dme loop_stages.tcl]

# Grid strap widths below M7 (the release's)
set grid_width_m5 0.12
set grid_width_m6 0.288

# Clock tree: the spare flip-flops become dont_touch once the tree has joined them.
set clock_tree_script [file join [file dirname [info script]] spares_clocked.tcl]
# The root buffer stands about 70 um from the clk pin and from the first buffer towards the SRAMs,
# and the root net's branch there put 35 ps of wire ahead of the SRAM chains at FF (run C2): the
# chains start on the port's net beside the root buffer instead, with a repeater every 100 um.
set sram_clock_tap port
set sram_repeater_distance 100
set grid_offset_m9 4.0

# dme_950 layout settings: only what differs from the release's, by stage of the flow

# Design
set design_vts {L R SL}

# Placement
# The scan_en tree's top buffer drives the second level across half the die, which left up to
# 0.342 ns of slew at SS with a BUFx4, over the 0.32 ns limit (run KF2).
set scan_en_trunk_buffer BUFx12f_ASAP7_75t_R

# Global route
# The ready and valid inputs lose up to 36 ps at SS to their port buffers, which repair must see.
set port_buffers_ahead_of_repair 1

# Fill
# Rows with SLVT cells need fill of the same implant.
foreach cell [lsearch -all -inline $filler_cells *_L] {
  lappend filler_cells [string range $cell 0 end-1]SL
}

# Reports: the eleven loop stages and the path classes
source [file join [file dirname [info script]] .. dme loop_stages.tcl]

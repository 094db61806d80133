# dme sign-off, eco variant: the kit-update ECO on the signed-off base layout

[vars]
eco_start = "build/flow/6_final.def"
kit_update = "build/kit_update/platforms/asap7"

[files]
def = "build/eco/eco_final.def"
gds = "build/eco/eco_final.gds"

# The updated kit: banned cells dont_use in Liberty, M1 to M7 capacitance 10% up in the rules
[[corner]]
name = "SS"
lib = ["$kit_update/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2[12]*.lib*"]
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit_update/lib/NLDM/asap7sc7p5t_*_[LR]VT_TT_nldm_2[12]*.lib*"]
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit_update/lib/NLDM/asap7sc7p5t_*_[LR]VT_FF_nldm_2[12]*.lib*"]
rcx = "$kit_update/rcx_patterns.rules"

# Each banned cell gives its name and place to the cell that now drives its output, and repair adds cells
# and resizes only those of the ECO, so no cell of the base moves or goes. Logic and netlist are left
# out because splitting an AND-OR cell changes both: equiv proves the result against synthesis.
[frozen]
start = "$eco_start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
reason = "the ECO changes cells and signal routes only; floorplan, placement, pins, clock tree and the grid above M7 stay as signed off"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

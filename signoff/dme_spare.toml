# dme sign-off, spare variant: spare cells added to the routed ECO database by an all-layer ECO

[vars]
eco_final = "build/eco/eco_final.def"
kit_update = "build/kit_update/platforms/asap7"

[files]
def = "build/spare/spare_final.def"
gds = "build/spare/spare_final.gds"

# The updated kit, as for the eco variant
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

# Spares go into the gaps: every cell of the ECO keeps its place, and the clock tree gains only
# the spare flip-flops as sinks, which is why it is not frozen here.
[frozen]
start = "$eco_final"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9"]
reason = "spare cells are added in the gaps of the routed ECO database, with signal routes around them; floorplan, placement, pins and the grid above M7 stay as signed off"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

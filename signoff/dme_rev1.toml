# dme sign-off, revision 1: CTRL.depth_invert made by a metal-only change on the spare cells of the
# spare database. Its limits are the release's locked dme.limits.toml; design, bench and cases are the
# patched copies under build/rev1, and files.synth is revision 1 synthesized.
include = ["signoff/dme.limits.toml", "signoff/dme_design.toml", "signoff/dme_status.toml"]
name = "dme-rev1"
design = "design_rev1.json"

[vars]
kit_update = "build/kit_update/platforms/asap7"
spare_final = "build/spare/spare_final.def"

[files]
synth = "build/rev1/1_synth.v"
def = "build/rev1/rev1_final.def"
gds = "build/rev1/rev1_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dme_shift.sdc"]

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

# The committed copy of depth_invert is the spare flip-flop spare_53_ff1 (u_regs.ctrl_depth_invert in
# the revision's RTL and synthesized netlist).
[[crossing]]
scheme = "qualified"
from = ["spare_53_ff1"]
reason = "the committed depth_invert, held by the APB side while its answer is high like the other committed values; the core takes it only on the synchronized answer"

# A metal-only change: the cells, their places and the fill of the spare database, and its
# floorplan and grid above M7
[frozen]
start = "$spare_final"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "revision 1 rewires spare cells in metal and via layers only, after the base layers are fixed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose pins the patch changes, as build/rev1/rev1_nets.txt lists them: 57 for the depth
# inversion and 9 for the status hold
[[goal]]
figure = "nets_rerouted"
max = 66

# The outline that the RTL freeze fixed
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.39
max = 1.41

[[goal]]
figure = "die_width_um"
max = 177.34

[[goal]]
figure = "die_height_um"
max = 248.41

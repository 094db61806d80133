# dme_compact sign-off: revision 1 synthesized on the updated kit in the compact outline. Its limits
# are in the locked dme_compact.limits.toml, and what it shares with the release (macros, scan,
# crossings, allowances) in dme_design.toml. Design, bench and cases are the revision 1 copies
# under build/rev1, which make writes from the released files and eco/rev1.
include = ["signoff/dme_compact.limits.toml", "signoff/dme_design.toml", "signoff/dme_status.toml"]
name = "dme_compact"
design = "design_rev1.json"

[vars]
kit_update = "build/kit_update/platforms/asap7"
rev1_final = "build/rev1/rev1_final.def"

[files]
synth = "build/dme_compact/1_synth.v"
def = "build/dme_compact/6_final.def"
gds = "build/dme_compact/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dme_shift.sdc"]

# The updated kit: banned cells dont_use in Liberty, M1 to M7 capacitance 10% up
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

# Revision 1's depth_invert is a register of the RTL here, committed like the other CTRL values.
[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_depth_invert"]
reason = "the committed depth_invert, held by the APB side while its answer is high like the other committed values; the core takes it only on the synchronized answer"

# The compact keeps the ports of revision 1 and their order along each edge; die, pins' places,
# cells and grid are its own.
[frozen]
start = "$rev1_final"
keep = ["ports", "pin_order"]
reason = "the compact derivative is pin-compatible in order with revision 1: the same ports on the same edges in the same order along each edge, spread over its smaller outline"

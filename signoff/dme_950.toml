# dme_950 sign-off: the speed grade's paths and lists. Its limits are in the locked dme_950.limits.toml,
# and what it shares with the release in dme_design.toml.
include = ["signoff/dme_950.limits.toml", "signoff/dme_design.toml", "signoff/dme_status.toml"]
name = "dme_950"
design = "design_950.json"

[vars]
kit_update = "build/kit_update/platforms/asap7"
release_base = "build/flow/6_final.def"

[files]
synth = "build/dme_950/1_synth.v"
def = "build/dme_950/6_final.def"
gds = "build/dme_950/6_final.gds"

# The constraints are the release's, with the grade's period and crossing bound.
[[mode]]
name = "func"
sdc = ["constraints/dme_func.sdc"]
vars = { CLK_PERIOD_PS = "1052.1", CROSSING_BOUND_PS = "1052.1" }

[[mode]]
name = "shift"
sdc = ["constraints/dme_shift.sdc"]
vars = { CROSSING_BOUND_PS = "1052.1" }

# The updated kit in all three Vts: banned cells dont_use in Liberty, M1 to M7 capacitance 10% up
[[corner]]
name = "SS"
lib = ["$kit_update/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2[12]*.lib*"]
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit_update/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2[12]*.lib*"]
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit_update/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2[12]*.lib*"]
rcx = "$kit_update/rcx_patterns.rules"

# A drop-in replacement for the release: die, core, ports, pins and the M9 supply straps are those of
# the release base.
[frozen]
start = "$release_base"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "the grade is pin-compatible with release 1.0: its floorplan takes die, core and pins from the release base, and its grid keeps the M9 straps"

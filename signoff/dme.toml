# dme sign-off: implementation paths and lists; the specification's limits
# are in the locked dme.limits.toml, and the lists that every database
# shares in dme_design.toml. What differs between the variants base and eco
# (layout files, corners, frozen parts) is in dme_VARIANT.toml.
include = ["signoff/dme.limits.toml", "signoff/dme_design.toml", "signoff/dme_$variant.toml"]
name = "dme-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/dme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dme_shift.sdc"]

# The released RTL clears the status with a core reset, which the grade, revision 1 and the compact mend
# (signoff/dme_status.toml).
[[crossing]]
scheme = "qualified"
from = ["u_regs.status_frame_count", "u_regs.status_pan_x", "u_regs.status_pan_y", "u_regs.status_error",
        "u_regs.status_enable", "u_regs.status_initial"]
reason = "status that the core holds while its request is high; the APB side takes it only while the synchronized request is high and its own answer is low; a core reset clears it while the APB side may still take it for two pclk edges, so base, eco and spare can capture a mix of old and reset bits"

# The outline that the RTL freeze fixed: die 177.336 x 248.400 um, 1.4 times as tall as wide.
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

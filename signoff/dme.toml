# dme sign-off: implementation paths and lists; the specification's limits
# are in the locked dme.limits.toml, and the lists that the speed grade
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

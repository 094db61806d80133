# dme sign-off, base variant: the layout of the flow under build/flow

[files]
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

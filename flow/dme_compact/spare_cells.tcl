# The revision 1 spare cluster: role and cell, as the release's spare stage places them
# (flow/spare/insert.tcl). Grid clusters are RVT; the local ones by the register unit and the depth
# packing are LVT. Inputs are tied: the AND-OR types high, the rest low.
set spare_cluster_cells {
  ff0 SDFHx1 ff1 SDFHx1 nand NAND2x1 nor NOR2x1 inv INVx1 xor XOR2x1 xnor XNOR2x1
  aoi AOI22x1 oai OAI22x1 ao AO22x1 buf2 BUFx2 buf4 BUFx4 tiehi TIEHIx1 tielo TIELOx1
}
set spare_tied_high {aoi {A1 A2 B1 B2} oai {A1 A2 B1 B2} ao {A1 A2 B1 B2}}
set spare_tied_low {ff0 D ff1 D nand {A B} nor {A B} inv A xor {A B} xnor {A B} buf2 A buf4 A}

# Compact derivative dme_compact: revision 1 (the patched RTL under build/rev1) at 891 MHz on the
# updated kit, in an outline about a fifth smaller with its own floorplan, pins, grid and spares, in
# a build folder of its own

BUILD := build/dme_compact
KIT := $(abspath $(KIT_UPDATE))/platforms/asap7
VTS := L R
PNR := FLOW_HOME=$(abspath $(KIT_UPDATE)) $(PNR)
DESIGN_JSON := design_rev1.json
export GRADE_SETTINGS := flow/dme_compact/settings.tcl
FLOORPLAN_TCL = flow/dme_compact/floorplan.tcl

# The release's pins, which the compact keeps in their order along each edge, from the release
# base's floorplan (revision 1 keeps them)
OUTLINE_DB := build/flow/2_floorplan.odb
OUTLINE := $(BUILD)/release_pins.tcl

GRADE_FILES := flow/dme_compact.mk flow/dme_compact/settings.tcl flow/dme_compact/spare_cells.tcl \
  flow/dme_compact/spares.tcl flow/dme_compact/spares_clocked.tcl flow/spare/plan.py flow/dme/loop_stages.tcl
SIGNOFF_CONFIG := signoff/dme_compact.toml

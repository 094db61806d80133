# Speed grade dme_950: the released RTL with the status hold at 950.4 MHz on the updated kit, in a
# build folder of its own, with LVT, RVT and SLVT, and the release base's outline and pins

BUILD := build/dme_950
DESIGN_JSON := design_950.json
KIT := $(abspath $(KIT_UPDATE))/platforms/asap7
VTS := L R SL
PNR := FLOW_HOME=$(abspath $(KIT_UPDATE)) $(PNR)

# The constraints read the grade's period and crossing bound from the environment.
export CLK_PERIOD_PS := 1052.1
export CROSSING_BOUND_PS := 1052.1
export GRADE_SETTINGS := flow/dme_950/settings.tcl

# Die, core and pins of the release base, as its floorplan fixed them
OUTLINE_DB := build/flow/2_floorplan.odb
OUTLINE := $(BUILD)/outline.tcl

GRADE_FILES := flow/dme_950.mk flow/dme_950/settings.tcl flow/dme/loop_stages.tcl
SIGNOFF_CONFIG := signoff/dme_950.toml

# dme: synthesis and layout through placement, with the flow's checks
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

THREADS := 8
BUILD := build/flow
FLOW := flow/dme

# Kit
export FLOW_HOME ?= /opt/orfs/flow
INSTALLED_KIT := $(FLOW_HOME)/platforms/asap7
KIT := $(INSTALLED_KIT)
KIT_UPDATE := build/kit_update
VTS := L R

# A speed grade is a configuration of its own (make GRADE=dme_950 ...), which overrides the
# variables above. Without one, the flow builds the release's base.
GRADE :=
GRADE_FILES :=
OUTLINE :=
DESIGN_JSON := design.json
FLOORPLAN_TCL = $(FLOW)/floorplan.tcl
ifneq ($(GRADE),)
include flow/$(GRADE).mk
endif

REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
MACROS := fakeram_256x128 fakeram_256x64
CELL_LIBS := $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),\
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)
CELL_LEFS := $(foreach vt,$(VTS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
DONT_USE := *xp*_ASAP7* *DFFHQx4* *DFFLQ* SDF* DHL* DLL*

# Design
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC := constraints/dme_func.sdc constraints/dme_shift.sdc constraints/dme_common.sdc

# The grade, revision 1 and the compact take the released RTL with the status hold of eco/status,
# which make applies to copies (under build/status for the grade).
RELEASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STATUS := build/status
STATUS_PATCHES := eco/status/check.patch eco/status/rtl.patch
STATUS_RTL := $(addprefix $(STATUS)/,$(RELEASE_RTL))
SETUP := $(FLOW)/settings.tcl $(FLOW)/setup.tcl $(FLOW)/scan.tcl $(GRADE_FILES)

# A stage runs again only when the content of its inputs changes: its stamp holds their hashes and
# is rewritten only when they differ from the last run.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Each stage's time goes beside its log.
define timed
@mkdir -p $(LOGS)
@start=$$SECONDS; $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
  echo "$(1) $$((SECONDS - start)) s" | tee $(LOGS)/$(1).time
endef

all: place

# Synthesis
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(FLOW)/units.py $(GRADE_FILES),$(RTL) $(DONT_USE) $(VTS) $(THREADS))

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	@mkdir -p $(BUILD)/synth $(REPORTS)
	$(call timed,synth,SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(THREADS) SYNTH_SDC=constraints/dme_func.sdc \
	  SYNTH_RTL="$(RTL)" SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_FLAT))
	$(call timed,synth_units,SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(THREADS) SYNTH_SDC=constraints/dme_func.sdc \
	  SYNTH_RTL="$(RTL)" SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_UNITS))
	python3 $(FLOW)/units.py --netlist $(BUILD)/synth/dme_units.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --table $(REPORTS)/cells_by_unit.txt --syncs $(BUILD)/1_synth.syncs
	cp $(BUILD)/synth/dme.v $@

# Die, core and pins of an earlier layout, for a floorplan that must match it. The outline is read
# afresh every time and replaced only when its content changes, since a rebuilt database that
# holds the same outline need not redo the floorplan.
ifneq ($(OUTLINE),)
$(OUTLINE): FORCE
	@test -f $(OUTLINE_DB) || { echo "floorplan: no layout $(OUTLINE_DB) to take the outline from"; exit 1; }
	$(call timed,outline,STAGE_DB=$(OUTLINE_DB) OUTLINE_OUT=$@.new $(PNR) $(FLOW)/outline.tcl)
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endif

# Floorplan, with the scan swap
$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v $(OUTLINE) FORCE
	$(call stamp,$(BUILD)/1_synth.v $(OUTLINE) $(SDC) $(SETUP) $(FLOORPLAN_TCL) tools/tools.mk,$(THREADS))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call timed,floorplan,NETLIST=$(BUILD)/1_synth.v $(if $(OUTLINE),OUTLINE=$(OUTLINE)) REPORTS=$(REPORTS) \
	  RESULTS=$(BUILD) $(PNR) $(FLOORPLAN_TCL))

# Global placement, repair, scan stitch and detailed placement
$(BUILD)/place.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(BUILD)/1_synth.syncs $(SDC) $(SETUP) $(FLOW)/place.tcl tools/tools.mk,$(THREADS))

$(BUILD)/3_2_place.odb: $(BUILD)/place.stamp
	$(call timed,place,STAGE_DB=$(BUILD)/2_floorplan.odb SYNC_LIST=$(BUILD)/1_synth.syncs REPORTS=$(REPORTS) \
	  RESULTS=$(BUILD) $(PNR) $(FLOW)/place.tcl)
	PICTURE_DEF=$(BUILD)/3_2_place.def PICTURE=$(REPORTS)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW)/picture.tcl > $(LOGS)/picture.log 2>&1

# Clock trees, SRAM clocks and repair at both corners
$(BUILD)/cts.stamp: $(BUILD)/3_2_place.odb FORCE
	$(call stamp,$(BUILD)/3_2_place.odb $(SDC) $(SETUP) $(FLOW)/timing.tcl $(FLOW)/clock.tcl tools/tools.mk,$(THREADS))

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(call timed,cts,STAGE_DB=$(BUILD)/3_2_place.odb REPORTS=$(REPORTS) RESULTS=$(BUILD) $(PNR) $(FLOW)/clock.tcl)

# Global route and the repair of what the routes cost
$(BUILD)/grt.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb $(SDC) $(SETUP) $(FLOW)/timing.tcl $(FLOW)/global_route.tcl tools/tools.mk,$(THREADS))

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.stamp
	$(call timed,grt,STAGE_DB=$(BUILD)/4_cts.odb REPORTS=$(REPORTS) RESULTS=$(BUILD) $(PNR) $(FLOW)/global_route.tcl)

# Detailed route
$(BUILD)/route.stamp: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD)/5_1_grt.odb $(SDC) $(SETUP) $(FLOW)/timing.tcl $(FLOW)/route.tcl tools/tools.mk,$(THREADS))

$(BUILD)/6_1_route.odb: $(BUILD)/route.stamp
	$(call timed,route,STAGE_DB=$(BUILD)/5_1_grt.odb REPORTS=$(REPORTS) RESULTS=$(BUILD) $(PNR) $(FLOW)/route.tcl)

# Hold repair on extracted wires, fill, the final database, DEF and netlist, timing on extracted wires
$(BUILD)/final.stamp: $(BUILD)/6_1_route.odb FORCE
	$(call stamp,$(BUILD)/6_1_route.odb $(SDC) $(SETUP) $(FLOW)/timing.tcl $(FLOW)/route_repair.tcl tools/tools.mk,$(THREADS))

$(BUILD)/6_final.odb: $(BUILD)/final.stamp
	$(call timed,route_repair,STAGE_DB=$(BUILD)/6_1_route.odb REPORTS=$(REPORTS) RESULTS=$(BUILD) $(PNR) \
	  $(FLOW)/route_repair.tcl)
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE=$(REPORTS)/route.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW)/picture.tcl > $(LOGS)/route_picture.log 2>&1
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE=$(REPORTS)/route_small.png PICTURE_ROUTED=1 PICTURE_HEIGHT=600 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW)/picture.tcl > $(LOGS)/route_picture_small.log 2>&1

# GDS: the DEF merged with the kit's cell layouts
$(BUILD)/gds.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.def $(FLOW)/stream.py,$(KIT))

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp
	$(call timed,gds,STREAM_DEF=$(BUILD)/6_final.def STREAM_GDS=$@ STREAM_KIT=$(KIT) STREAM_VTS="$(VTS)" \
	  STREAM_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" klayout -zz -r $(FLOW)/stream.py)

# Hand-off views: GDS, netlist, SPEF, abstract, constraints by mode, and Liberty of the func mode at
# SS, TT and FF and of the shift mode at SS. The Liberty views come from a copy of the constraints
# without the ports' driving cell, which would otherwise enter every arc of the view once more at the
# chip level. Every clock-to-output arc must be faster at each faster corner, which a view written
# with several corners loaded would not be.
# $(call handoff_views,folder,layout files without suffix,settings for the layout tool)
define handoff_views
@mkdir -p $(1)/views_sdc
sed '/set_driving_cell/d' constraints/dme_common.sdc > $(1)/views_sdc/dme_common.sdc
cp constraints/dme_func.sdc constraints/dme_shift.sdc $(1)/views_sdc/
$(call timed,handoff_lef,HANDOFF_VIEW=abstract HANDOFF_CORNER=ss HANDOFF_SDC=constraints/dme_func.sdc \
  $(call handoff_run,$(1),$(2),$(3)))
$(call timed,handoff_sdc_func,HANDOFF_VIEW=constraints HANDOFF_NAME=dme_func.sdc HANDOFF_CORNER=ss \
  HANDOFF_SDC=constraints/dme_func.sdc $(call handoff_run,$(1),$(2),$(3)))
$(call timed,handoff_sdc_shift,HANDOFF_VIEW=constraints HANDOFF_NAME=dme_shift.sdc HANDOFF_CORNER=ss \
  HANDOFF_SDC=constraints/dme_shift.sdc $(call handoff_run,$(1),$(2),$(3)))
$(call timed,handoff_lib_ss,HANDOFF_VIEW=timing HANDOFF_CORNER=ss HANDOFF_SDC=$(1)/views_sdc/dme_func.sdc \
  $(call handoff_run,$(1),$(2),$(3)))
$(call timed,handoff_lib_tt,HANDOFF_VIEW=timing HANDOFF_CORNER=tt HANDOFF_SDC=$(1)/views_sdc/dme_func.sdc \
  $(call handoff_run,$(1),$(2),$(3)))
$(call timed,handoff_lib_ff,HANDOFF_VIEW=timing HANDOFF_CORNER=ff HANDOFF_SDC=$(1)/views_sdc/dme_func.sdc \
  $(call handoff_run,$(1),$(2),$(3)))
$(call timed,handoff_lib_shift,HANDOFF_VIEW=timing HANDOFF_CORNER=ss HANDOFF_NAME=dme_shift_ss \
  HANDOFF_SDC=$(1)/views_sdc/dme_shift.sdc $(call handoff_run,$(1),$(2),$(3)))
python3 $(FLOW)/check_views.py --report $(1)/views_order.txt ff=$(1)/dme_ff.lib tt=$(1)/dme_tt.lib \
  ss=$(1)/dme_ss.lib
cp $(2).gds $(1)/dme.gds
cp $(2).v $(1)/dme.v
cp $(2).spef $(1)/dme.spef
@for view in dme.gds dme.v dme.spef dme.lef dme_func.sdc dme_shift.sdc dme_ss.lib dme_tt.lib dme_ff.lib \
  dme_shift_ss.lib; do \
  test -s $(1)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
@ls -l $(1)
endef
handoff_run = $(3) HANDOFF_DIR=$(1) HANDOFF_SPEF=$(2).spef STAGE_DB=$(2).odb REPORTS=$(REPORTS) RESULTS=$(BUILD) \
  $(PNR) $(FLOW)/handoff.tcl

HANDOFF := $(BUILD)/handoff
handoff: $(BUILD)/6_final.gds
	$(call handoff_views,$(HANDOFF),$(BUILD)/6_final,)

# A fast view that carries the slow view's delays must fail the order check.
check-views-selftest: handoff
	@mkdir -p $(SELFTEST)
	$(call expect_fail,views_slow_as_fast,python3 $(FLOW)/check_views.py --report $(SELFTEST)/views_order.txt \
	  ff=$(HANDOFF)/dme_ss.lib tt=$(HANDOFF)/dme_tt.lib ss=$(HANDOFF)/dme_ss.lib,not below)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_2_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Checks: constraints and legality after global placement and after detailed placement, in both modes
CHECK_PLACED = STAGE_DB=$(1) MODE_SDC=$(2) GRID_ONLY=$(3) $(PNR) $(FLOW)/check_placed.tcl
CHECK_FLOORPLAN = STAGE_DB=$(1) CHECK_STAGE=$(2) SYNC_LIST=$(BUILD)/1_synth.syncs $(PNR) $(FLOW)/check_floorplan.tcl

check-placed: $(BUILD)/3_2_place.odb
	$(call timed,check_gpl_func,$(call CHECK_PLACED,$(BUILD)/3_1_gpl.odb,constraints/dme_func.sdc,1))
	$(call timed,check_place_func,$(call CHECK_PLACED,$(BUILD)/3_2_place.odb,constraints/dme_func.sdc,0))
	$(call timed,check_place_shift,$(call CHECK_PLACED,$(BUILD)/3_2_place.odb,constraints/dme_shift.sdc,0))

# Targets of the floorplan and the scan chains
check-floorplan: $(BUILD)/3_2_place.odb
	$(call timed,check_floorplan,$(call CHECK_FLOORPLAN,$(BUILD)/2_floorplan.odb,floorplan))
	$(call timed,check_floorplan_placed,$(call CHECK_FLOORPLAN,$(BUILD)/3_2_place.odb,placed))

# Each check must fail on a copy with one fault.
SELFTEST := $(BUILD)/selftest
define expect_fail
@mkdir -p $(SELFTEST)
@if $(2) > $(SELFTEST)/$(1).log 2>&1; then echo "selftest $(1): the check passed a bad copy"; exit 1; \
elif grep -q -- '$(3)' $(SELFTEST)/$(1).log; then echo "selftest $(1): fails as it should ($(3))"; \
else echo "selftest $(1): failed without saying '$(3)'"; tail -5 $(SELFTEST)/$(1).log; exit 1; fi
endef
DAMAGED = STAGE_DB=$(1) DAMAGE=$(2) BAD_DB=$(SELFTEST)/$(2).odb $(PNR) $(FLOW)/damage.tcl > $(SELFTEST)/$(2).damage.log 2>&1 &&

check-placed-selftest: $(BUILD)/3_2_place.odb
	@mkdir -p $(SELFTEST)
	@{ echo 'source constraints/dme_func.sdc'; echo 'set_false_path -to [get_ports no_such_port]'; } > $(SELFTEST)/unmatched.sdc
	@sed -e '/east_outputs$$/d' -e 's|\[file dirname \[info script\]\]|constraints|' constraints/dme_func.sdc \
	  > $(SELFTEST)/unconstrained.sdc
	$(call expect_fail,unmatched,$(call CHECK_PLACED,$(BUILD)/3_1_gpl.odb,$(SELFTEST)/unmatched.sdc,1),matches nothing)
	$(call expect_fail,unconstrained,$(call CHECK_PLACED,$(BUILD)/3_1_gpl.odb,$(SELFTEST)/unconstrained.sdc,1),unconstrained)
	$(call expect_fail,macro_off_grid,$(call DAMAGED,$(BUILD)/3_1_gpl.odb,macro_off_grid) \
	  $(call CHECK_PLACED,$(SELFTEST)/macro_off_grid.odb,constraints/dme_func.sdc,1),off the placement grid)
	$(call expect_fail,macro_overlap,$(call DAMAGED,$(BUILD)/3_1_gpl.odb,macro_overlap) \
	  $(call CHECK_PLACED,$(SELFTEST)/macro_overlap.odb,constraints/dme_func.sdc,1),overlap)
	$(call expect_fail,supply_open,$(call DAMAGED,$(BUILD)/3_2_place.odb,supply_open) \
	  $(call CHECK_PLACED,$(SELFTEST)/supply_open.odb,constraints/dme_func.sdc,0),VDD is not connected)

check-floorplan-selftest: $(BUILD)/3_2_place.odb
	$(call expect_fail,orientation,$(call DAMAGED,$(BUILD)/2_floorplan.odb,orientation) \
	  $(call CHECK_FLOORPLAN,$(SELFTEST)/orientation.odb,floorplan),is R0)
	$(call expect_fail,pin_side,$(call DAMAGED,$(BUILD)/2_floorplan.odb,pin_side) \
	  $(call CHECK_FLOORPLAN,$(SELFTEST)/pin_side.odb,floorplan),wf_valid is on the east edge)
	$(call expect_fail,aspect,$(call DAMAGED,$(BUILD)/2_floorplan.odb,aspect) \
	  $(call CHECK_FLOORPLAN,$(SELFTEST)/aspect.odb,floorplan),die aspect)
	$(call expect_fail,keepout,$(call DAMAGED,$(BUILD)/3_2_place.odb,keepout) \
	  $(call CHECK_FLOORPLAN,$(SELFTEST)/keepout.odb,placed),keep-out)
	$(call expect_fail,chain_short,$(call DAMAGED,$(BUILD)/3_2_place.odb,chain_short) \
	  $(call CHECK_FLOORPLAN,$(SELFTEST)/chain_short.odb,placed),on no chain)
	$(call expect_fail,chain_mixed,$(call DAMAGED,$(BUILD)/3_2_place.odb,chain_mixed) \
	  $(call CHECK_FLOORPLAN,$(SELFTEST)/chain_mixed.odb,placed),spans the clocks)
	$(call expect_fail,shift_only,$(call DAMAGED,$(BUILD)/3_2_place.odb,shift_only) \
	  $(call CHECK_FLOORPLAN,$(SELFTEST)/shift_only.odb,placed),serves only the shift)

# Equivalence of the placed netlist (scan held off) with the RTL
equiv: $(BUILD)/3_2_place.odb
	@mkdir -p $(BUILD)/equiv_input
	STAGE_DB=$(BUILD)/3_2_place.odb NETLIST_OUT=$(BUILD)/equiv_input/dme.v $(PNR) $(FLOW)/equiv_netlist.tcl > $(LOGS)/equiv_netlist.log 2>&1
	$(call timed,equiv,EQUIV_DIR=$(BUILD)/equiv EQUIV_NETLIST=$(BUILD)/equiv_input/dme.v EQUIV_STAGES=$(BUILD)/synth/stages \
	  EQUIV_RTL="$(RTL)" EQUIV_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" EQUIV_THREADS=$(THREADS) $(EQUIV))

# Equivalence must fail on a netlist with one output inverted.
equiv-selftest: equiv
	@mkdir -p $(SELFTEST)
	python3 $(FLOW)/damage_netlist.py $(BUILD)/equiv_input/dme.v $(SELFTEST)/equiv_bad.v dp_valid
	$(call expect_fail,equiv,EQUIV_DIR=$(SELFTEST)/equiv EQUIV_NETLIST=$(SELFTEST)/equiv_bad.v EQUIV_STAGES=$(BUILD)/synth/stages \
	  EQUIV_RTL="$(RTL)" EQUIV_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" EQUIV_THREADS=$(THREADS) $(EQUIV),NOT-EQUIVALENT)

# Simulation checks, built under build/s. A run passes on exit 0 and its pass line, which a run
# that ends early lacks. Its self-test must see the run fail and print the given message.
SIM_BUILD := $(if $(GRADE),$(BUILD)/s,build/s)
BAD := $(SIM_BUILD)/bad
define sim_run
@mkdir -p $(SIM_BUILD)
@start=$$SECONDS; $(2) > $(SIM_BUILD)/$(1).log 2>&1 || { tail -30 $(SIM_BUILD)/$(1).log; exit 1; }; \
grep -q -- '$(3)' $(SIM_BUILD)/$(1).log || { echo "$(1): no '$(3)' in the log"; tail -5 $(SIM_BUILD)/$(1).log; exit 1; }; \
echo "$(1) passed in $$((SECONDS - start)) s"
endef
define sim_expect_fail
@mkdir -p $(SIM_BUILD)
@if $(2) > $(SIM_BUILD)/$(1).log 2>&1 && grep -q -- '$(3)' $(SIM_BUILD)/$(1).log; then \
  echo "selftest $(1): the check passed a bad copy"; exit 1; \
elif grep -q -- '$(4)' $(SIM_BUILD)/$(1).log; then echo "selftest $(1): fails as it should ($(4))"; \
else echo "selftest $(1): failed without saying '$(4)'"; tail -5 $(SIM_BUILD)/$(1).log; exit 1; fi
endef

# Scan shift of the placed netlist, each chain against its length and clock in the chain report
STDCELL := $(KIT)/verilog/stdcell
CELL_MODELS := $(wildcard $(STDCELL)/asap7sc7p5t_*.v)
LVT_MODELS := $(patsubst $(STDCELL)/%.v,$(SIM_BUILD)/cells/%_L.v,$(CELL_MODELS))
LVT_MODELS += $(if $(filter SL,$(VTS)),$(patsubst $(STDCELL)/%.v,$(SIM_BUILD)/cells/%_SL.v,$(CELL_MODELS)))
SCAN_REPORT := $(REPORTS)/scan_chains.txt
SCAN_SIM = $(call SIM_GATES,dme_scan_tb,tb/dme_scan_tb.sv tb/scan_sram_models.sv $(1),$(CELL_MODELS) $(LVT_MODELS),+chains=$(2))

# The kit models only the RVT cells. An LVT or SLVT cell has the same function, so its model is
# the RVT one renamed.
$(SIM_BUILD)/cells/%_L.v: $(STDCELL)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_BUILD)/cells/%_SL.v: $(STDCELL)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

scan-sim: $(BUILD)/3_2_place.odb $(LVT_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "scan-sim: no cell models in $(STDCELL)"; exit 1; }
	$(call sim_run,scan_sim,$(call SCAN_SIM,$(BUILD)/3_2_place.v,$(SCAN_REPORT)),scan shift passed)

# Bad copies: a chain one stage short, an inverted scan output, an SRAM enabled during the shift,
# and the pclk chain listed on clk
scan-sim-selftest: $(BUILD)/3_2_place.odb $(LVT_MODELS)
	@mkdir -p $(BAD)
	python3 $(FLOW)/scan_sim_skip.py $(BUILD)/3_2_place.v $(SCAN_REPORT) $(BAD)/skip.v --chain 3
	python3 $(FLOW)/damage_netlist.py $(BUILD)/3_2_place.v $(BAD)/invert.v 'scan_out[5]'
	sed '0,/\.ce_in([^)]*)/s//.ce_in(scan_en)/' $(BUILD)/3_2_place.v > $(BAD)/enabled.v
	sed 's/\tpclk\t/\tclk\t/' $(SCAN_REPORT) > $(BAD)/clock.txt
	$(call sim_expect_fail,scan_sim_skip,$(call SCAN_SIM,$(BAD)/skip.v,$(SCAN_REPORT)),scan shift passed,chain 3 shifts as)
	$(call sim_expect_fail,scan_sim_invert,$(call SCAN_SIM,$(BAD)/invert.v,$(SCAN_REPORT)),scan shift passed,chain 5 shifts as)
	$(call sim_expect_fail,scan_sim_enabled,$(call SCAN_SIM,$(BAD)/enabled.v,$(SCAN_REPORT)),scan shift passed,ce_in is 1)
	$(call sim_expect_fail,scan_sim_clock,$(call SCAN_SIM,$(BUILD)/3_2_place.v,$(BAD)/clock.txt),scan shift passed,scan shift failed)

# Four-state run of the testbench on the RTL, whose assertions allow no unknown output after reset
ICG_MODEL := $(wildcard $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_*.v)
XCHECK = $(call SIM_RTL,dme_tb,tb/dme_tb.sv tb/sram_models.sv $(1),$(ICG_MODEL),+test=$(2))

xcheck:
	@test -n "$(ICG_MODEL)" || { echo "xcheck: no model of the ICG cells in $(STDCELL)"; exit 1; }
	$(call sim_run,xcheck_narrow,$(call XCHECK,$(RTL),narrow),BENCH PASS)
	$(call sim_run,xcheck_resets,$(call XCHECK,$(RTL),resets),BENCH PASS)

# Bad copies of the RTL without the reset of dp_valid, and without that of the interrupt status.
# The second still prints BENCH PASS, so only the exit code of the run catches it.
NO_DP_VALID_RESET := $(patsubst rtl/dme_depth.sv,$(BAD)/dme_depth.sv,$(RTL))
NO_IRQ_RESET := $(patsubst rtl/dme_regs.sv,$(BAD)/dme_regs.sv,$(RTL))
xcheck-selftest:
	@mkdir -p $(BAD)
	sed "/dp_valid <= 1'b0;/d" rtl/dme_depth.sv > $(BAD)/dme_depth.sv
	sed "/irq_status <= '0;/d" rtl/dme_regs.sv > $(BAD)/dme_regs.sv
	$(call sim_expect_fail,xcheck_dp_valid,$(call XCHECK,$(NO_DP_VALID_RESET),narrow),BENCH PASS,high during the core reset)
	$(call sim_expect_fail,xcheck_irq,$(call XCHECK,$(NO_IRQ_RESET),narrow),BENCH PASS,unknown value on an APB output)

.PHONY: scan-sim scan-sim-selftest xcheck xcheck-selftest

# Sign-off's early check of constraints and taps on the placed layout
SIGNOFF_CONFIG ?= signoff/dme.toml
early: $(BUILD)/3_2_place.odb
	$(call timed,early,signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_2_place.def)

ci-flow: check-placed check-floorplan check-placed-selftest check-floorplan-selftest

.PHONY: all synth floorplan place cts grt route gds handoff check-views-selftest early equiv equiv-selftest check-placed check-floorplan check-placed-selftest check-floorplan-selftest ci-flow FORCE
FORCE:

# Vt shares (SLVT at most 25% of the instances) and the count of cells the kit update bans
VT_LEFS := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_CELLS = python3 $(FLOW)/check_cells.py --def $(1) --lef $(VT_LEFS) --report $(2)

check-cells: $(BUILD)/3_2_place.odb
	$(call CHECK_CELLS,$(BUILD)/3_2_place.def,$(REPORTS)/place_cells.txt)

# A copy with every third RVT cell made SLVT must fail.
check-cells-selftest: $(BUILD)/3_2_place.odb
	@mkdir -p $(SELFTEST)
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && /_ASAP7_75t_R / && ++count % 3 == 0 {sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ")} {print}' \
	  $(BUILD)/3_2_place.def > $(SELFTEST)/slvt.def
	$(call expect_fail,slvt,$(call CHECK_CELLS,$(SELFTEST)/slvt.def,$(SELFTEST)/slvt.txt),SLVT share)

.PHONY: check-cells check-cells-selftest

# Model tests and the generated cases
model-check:
	python3 -m pytest -q -p no:cacheprovider model
	python3 model/gen_cases.py --check

# Sign-off's function checks: lock, design, testbench, coverage and mutants
function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function

# Proofs that the two mutants which survive sign-off's mutation check change no output. Their
# self-test takes about 20 minutes and is left out of CI.
include tests/formal/rules.mk

# The whole block from reset against a netlist of the RTL with one mutant of tests/formal/mutate.py, or
# with none (MUTANT=none): make mutant-equiv MUTANT=fetch_row7_stuck1. Only an equivalent verdict passes.
MUTANT :=
MUTANT_UNSET := coupled
MUTANT_BUDGET := 1800
MUTANT_THREADS := 4
MUTANT_DIR = build/mutant_equiv/$(MUTANT)
mutant-equiv: LOGS = $(MUTANT_DIR)/logs
mutant-equiv:
	@test -n "$(MUTANT)" || { echo "mutant-equiv: give MUTANT=name, or none"; exit 1; }
	@mkdir -p $(MUTANT_DIR)/rtl $(MUTANT_DIR)/synth $(MUTANT_DIR)/logs
	@if [ "$(MUTANT)" = none ]; then echo "$(RTL)" > $(MUTANT_DIR)/rtl/files; else \
	  file=$$(python3 -c "import sys; sys.path.insert(0, 'tests/formal'); import mutate; print(mutate.MUTANTS['$(MUTANT)'][0])") && \
	  python3 tests/formal/mutate.py $(MUTANT) $(MUTANT_DIR)/rtl/$$(basename $$file) && \
	  echo "$(RTL)" | sed "s|$$file|$(MUTANT_DIR)/rtl/$$(basename $$file)|" > $(MUTANT_DIR)/rtl/files; fi
	$(call timed,mutant_synth,SYNTH_OUT=$(MUTANT_DIR)/synth SYNTH_THREADS=$(MUTANT_THREADS) \
	  SYNTH_SDC=constraints/dme_func.sdc SYNTH_RTL="$$(cat $(MUTANT_DIR)/rtl/files)" SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_FLAT))
	$(call timed,mutant_equiv,MUTANT_EQUIV_DIR=$(MUTANT_DIR)/equiv MUTANT_NETLIST=$(MUTANT_DIR)/synth/dme.v \
	  MUTANT_STAGES=$(MUTANT_DIR)/synth/stages EQUIV_RTL="$(RTL)" EQUIV_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" \
	  EQUIV_THREADS=$(MUTANT_THREADS) MUTANT_UNSET=$(MUTANT_UNSET) MUTANT_BUDGET=$(MUTANT_BUDGET) $(MUTANT_EQUIV))

.PHONY: mutant-equiv

# The README's test command. Its parts run three at a time on five threads each, which keeps the
# 15 cores busy without crowding them; the longest start first.
CI_JOBS := 3
CI_THREADS := 5
ci:
	$(MAKE) -j $(CI_JOBS) THREADS=$(CI_THREADS) ci-parts

ci-parts: function-check ci-rev1 ci-grade mutant-proofs mutant-proofs-rev1 mutant-proofs-status ci-compact model-check \
  ci-flow check-cells check-cells-selftest equiv equiv-selftest early scan-sim scan-sim-selftest xcheck xcheck-selftest \
  status-check status-check-selftest

.PHONY: model-check function-check ci ci-parts

# Whole sign-off from a clean checkout of the databases that the chips take: the grade, revision 1 and
# the compact to GDS with their hand-off views, the project's own checks, and the sign-off command on
# every check, with its figures recorded under runs/. The base, the ECO and the spare database are
# built on the way to revision 1 but not signed off, since they keep the released RTL, whose core
# reset can change the status while the APB side takes it.
# make signoff RELEASE=1 runs the sign-off command with its release bars, under which nothing may be
# open. A release compares its figures with the committed runs/signoff.csv, which the command will not
# rewrite in the same run, so --record goes only with a run that is not a release.
SIGNOFF_THREADS := 10
RELEASE :=
SIGNOFF_FLAGS = -j $(SIGNOFF_THREADS) $(if $(RELEASE),--release,--record)
signoff: status-check status-check-selftest $(BUILD)/6_final.gds
	$(MAKE) signoff-grade
	$(MAKE) signoff-rev1
	$(MAKE) signoff-compact

# The ECO on the signed-off base, its own checks, its hand-off views, the figures of the integration
# notes and its whole sign-off
signoff-eco: kit-update kit-update-selftest eco-check-cells eco-check-cells-selftest eco-handoff eco-figures
	signoff run $(SIGNOFF_CONFIG) -D variant=eco $(SIGNOFF_FLAGS)

.PHONY: signoff signoff-eco

# Kit update and the ECO that closes the signed-off base on it
#
# The kit update is a run-time copy of the platform with the banned cells dont_use in every Liberty
# file and M1 to M7 wire capacitance raised by 10%. The ECO stages read the copy through FLOW_HOME,
# so the base's own layout scripts serve them unchanged. The base database is taken as a plain file:
# the ECO never asks make to rebuild it.
KIT_COPY := $(KIT_UPDATE)/platforms/asap7
KIT_UPDATE_ARGS := --kit $(INSTALLED_KIT) --out $(KIT_COPY) --scale 1.10 --layers M1-M7
ECO_BASE ?= $(BUILD)/6_final.odb
ECO ?= build/eco
ECO_REPORTS := $(ECO)/reports
ECO_FLOW := flow/eco
ECO_SETUP := $(SETUP) $(FLOW)/timing.tcl $(ECO_FLOW)/eco.tcl tools/tools.mk
ECO_PNR = FLOW_HOME=$(abspath $(KIT_UPDATE)) REPORTS=$(ECO_REPORTS) RESULTS=$(ECO) $(PNR)
COPY_LEFS := $(foreach vt,$(VTS),$(KIT_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(KIT_UPDATE)/kit.stamp: FORCE
	$(call stamp,$(ECO_FLOW)/kit_update.py,$(KIT_UPDATE_ARGS))

$(KIT_COPY)/banned_cells.txt: $(KIT_UPDATE)/kit.stamp
	python3 $(ECO_FLOW)/kit_update.py $(KIT_UPDATE_ARGS) --jobs $(THREADS)

kit-update: $(KIT_COPY)/banned_cells.txt
	python3 $(ECO_FLOW)/kit_update.py $(KIT_UPDATE_ARGS) --check --jobs $(THREADS) | tee $(KIT_UPDATE)/check.txt

# The installed kit, taken as the copy, must fail the check.
kit-update-selftest: $(KIT_COPY)/banned_cells.txt
	$(call expect_fail,kit_update,python3 $(ECO_FLOW)/kit_update.py --kit $(INSTALLED_KIT) --out $(INSTALLED_KIT) --check,is not dont_use)

# Replacement of the banned cells, legalized with every other cell locked
$(ECO)/replace.stamp: $(KIT_COPY)/banned_cells.txt FORCE
	@test -f $(ECO_BASE) || { echo "eco: no base database $(ECO_BASE)"; exit 1; }
	$(call stamp,$(ECO_BASE) $(KIT_UPDATE)/kit.stamp $(KIT_COPY)/banned_cells.txt $(ECO_FLOW)/recipes.py \
	  $(ECO_FLOW)/replace.tcl $(ECO_SETUP),$(THREADS))

$(ECO)/7_1_replace.odb: $(ECO)/replace.stamp
	python3 $(ECO_FLOW)/recipes.py --lef $(COPY_LEFS) --banned $(KIT_COPY)/banned_cells.txt --out $(ECO)/recipes.tcl
	$(call timed,eco_replace,STAGE_DB=$(ECO_BASE) RECIPES=$(ECO)/recipes.tcl $(ECO_PNR) $(ECO_FLOW)/replace.tcl)

# Repair of setup, hold and the electrical limits on the new wire capacitance
$(ECO)/repair.stamp: $(ECO)/7_1_replace.odb FORCE
	$(call stamp,$(ECO)/7_1_replace.odb $(ECO_FLOW)/repair.tcl $(ECO_SETUP),$(THREADS))

$(ECO)/7_2_repair.odb: $(ECO)/repair.stamp
	$(call timed,eco_repair,STAGE_DB=$(ECO)/7_1_replace.odb $(ECO_PNR) $(ECO_FLOW)/repair.tcl)

# Detailed route of the changed nets, and timing on extracted wires
$(ECO)/route.stamp: $(ECO)/7_2_repair.odb FORCE
	$(call stamp,$(ECO)/7_2_repair.odb $(ECO_FLOW)/route.tcl $(ECO_SETUP),$(THREADS))

$(ECO)/7_3_route.odb: $(ECO)/route.stamp
	$(call timed,eco_route,STAGE_DB=$(ECO)/7_2_repair.odb $(ECO_PNR) $(ECO_FLOW)/route.tcl)

# Last repair on the extracted wires, its route, fill, the ECO's database, DEF, netlist and SPEF
$(ECO)/finish.stamp: $(ECO)/7_3_route.odb FORCE
	$(call stamp,$(ECO)/7_3_route.odb $(ECO)/7_3_route.spef $(ECO_FLOW)/finish.tcl $(ECO_SETUP),$(THREADS))

$(ECO)/eco_final.odb: $(ECO)/finish.stamp
	$(call timed,eco_finish,STAGE_DB=$(ECO)/7_3_route.odb STAGE_SPEF=$(ECO)/7_3_route.spef $(ECO_PNR) \
	  $(ECO_FLOW)/finish.tcl)
	PICTURE_DEF=$(ECO)/eco_final.def PICTURE=$(ECO_REPORTS)/eco_route.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW)/picture.tcl > $(ECO)/logs/eco_picture.log 2>&1

$(ECO)/gds.stamp: $(ECO)/eco_final.odb FORCE
	$(call stamp,$(ECO)/eco_final.def $(FLOW)/stream.py,$(KIT))

$(ECO)/eco_final.gds: $(ECO)/gds.stamp
	$(call timed,eco_gds,STREAM_DEF=$(ECO)/eco_final.def STREAM_GDS=$@ STREAM_KIT=$(KIT) \
	  STREAM_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" klayout -zz -r $(FLOW)/stream.py)

$(ECO)/7_1_replace.odb $(ECO)/7_2_repair.odb $(ECO)/7_3_route.odb $(ECO)/eco_final.odb $(ECO)/eco_final.gds: \
  LOGS := $(ECO)/logs

eco: $(ECO)/eco_final.gds

# No banned cell may remain in the ECO; the same check must fail on the base.
ECO_BASE_DEF ?= $(ECO_BASE:.odb=.def)
eco-check-cells: $(ECO)/eco_final.gds
	$(call CHECK_CELLS,$(ECO)/eco_final.def,$(ECO_REPORTS)/eco_cells.txt) --max-banned 0

eco-check-cells-selftest: $(ECO)/eco_final.gds
	@test -f $(ECO_BASE_DEF) || { echo "eco: no base DEF $(ECO_BASE_DEF)"; exit 1; }
	$(call expect_fail,eco_base_cells,$(call CHECK_CELLS,$(ECO_BASE_DEF),$(ECO)/selftest/base_cells.txt) --max-banned 0,banned cells)

kit-update-selftest eco-check-cells-selftest: SELFTEST := $(ECO)/selftest

# Hand-off views of the ECO database, read with the updated kit
eco-handoff: $(ECO)/eco_final.gds
	$(call handoff_views,$(ECO)/handoff,$(ECO)/eco_final,FLOW_HOME=$(abspath $(KIT_UPDATE)))

eco-handoff: LOGS := $(ECO)/logs

# Figures of the integration notes from the routed ECO database: clock insertion, SRAM advance and
# port slack, one corner and one mode a session, with the updated kit
ECO_FIGURES := $(ECO)/figures
eco_figures_run = $(call timed,figures_$(1)_$(2),FLOW_HOME=$(abspath $(KIT_UPDATE)) FIGURES_CORNER=$(1) \
  FIGURES_MODE=$(2) FIGURES_REPORT=$(ECO_FIGURES)/$(1)_$(2).txt FIGURES_SPEF=$(ECO)/eco_final.spef \
  STAGE_DB=$(ECO)/eco_final.odb REPORTS=$(ECO_REPORTS) RESULTS=$(ECO) $(PNR) $(FLOW)/integration.tcl)
eco-figures: $(ECO)/eco_final.gds
	@mkdir -p $(ECO_FIGURES)
	$(call eco_figures_run,ss,func)
	$(call eco_figures_run,ff,func)
	$(call eco_figures_run,ss,shift)
	$(call eco_figures_run,ff,shift)

eco-figures: LOGS := $(ECO)/logs

.PHONY: kit-update kit-update-selftest eco eco-check-cells eco-check-cells-selftest eco-handoff eco-figures

# Status hold
#
# The status that the core hands to the APB side keeps its value through a core reset, and an
# assertion beside the crossing fails when it changes in the pclk cycle before the APB side may take
# it. The released RTL with the check's patch alone must trip that assertion in the testbench's
# resets run, whose idle core resets step one clk period at a time through the transfers.
$(STATUS)/sources.stamp: FORCE
	$(call stamp,$(RELEASE_RTL) $(STATUS_PATCHES),)

$(STATUS)/sources.done: $(STATUS)/sources.stamp
	rm -rf $(STATUS)/rtl
	mkdir -p $(STATUS)
	cp -r rtl $(STATUS)/
	for patch in $(STATUS_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(STATUS) < $$patch || exit 1; done
	touch $@

status-sources: $(STATUS)/sources.done

STATUS_BAD := $(STATUS)/bad
STATUS_CHECK = $(call SIM_RTL,dme_tb,tb/dme_tb.sv tb/sram_models.sv $(1),$(ICG_MODEL),+test=resets)

status-check: $(STATUS)/sources.done
	@test -n "$(ICG_MODEL)" || { echo "status-check: no model of the ICG cells in $(STDCELL)"; exit 1; }
	$(call sim_run,status_check,$(call STATUS_CHECK,$(STATUS_RTL)),BENCH PASS)
	$(call sim_run,status_xcheck_narrow,$(call XCHECK,$(STATUS_RTL),narrow),BENCH PASS)

status-check-selftest:
	@test -n "$(ICG_MODEL)" || { echo "status-check-selftest: no model of the ICG cells in $(STDCELL)"; exit 1; }
	rm -rf $(STATUS_BAD)
	mkdir -p $(STATUS_BAD)
	cp -r rtl $(STATUS_BAD)/
	patch -p1 --no-backup-if-mismatch --forward -s -d $(STATUS_BAD) < eco/status/check.patch
	$(call sim_expect_fail,status_check_released,$(call STATUS_CHECK,$(addprefix $(STATUS_BAD)/,$(RELEASE_RTL))),BENCH PASS,before the APB side took it)

.PHONY: status-sources status-check status-check-selftest

# The base, the ECO and the spare database rebuild as released, with constraints that leave the
# SRAMs' setup and hold times underated. Revision 1, the grade, the compact and every sign-off run
# take the derate.
ifeq ($(GRADE),)
$(BUILD)/1_synth.v $(BUILD)/2_floorplan.odb $(BUILD)/3_2_place.odb $(BUILD)/4_cts.odb $(BUILD)/5_1_grt.odb \
  $(BUILD)/6_1_route.odb $(BUILD)/6_final.odb handoff $(ECO)/7_1_replace.odb $(ECO)/7_2_repair.odb \
  $(ECO)/7_3_route.odb $(ECO)/eco_final.odb eco-handoff eco-figures: export SRAM_CHECK_DERATE := 0
endif

# Speed grade dme_950
#
# The grade builds with its own configuration (flow/dme_950.mk) in a make of its own, once the kit
# update stands. Its floorplan takes the release base's outline and pins, which the base's floorplan
# fixes, so that is built first.
GRADE_MAKE := $(MAKE) GRADE=dme_950

grade: kit-update status-sources $(BUILD)/2_floorplan.odb
	$(GRADE_MAKE) gds

grade-place: kit-update status-sources $(BUILD)/2_floorplan.odb
	$(GRADE_MAKE) place

# The grade's own checks and its whole sign-off, once the release's abstract stands to compare with
signoff-grade: kit-update status-sources eco-handoff frame-cycles frame-cycles-selftest
	$(GRADE_MAKE) grade-checks
	signoff run signoff/dme_950.toml $(SIGNOFF_FLAGS)

# The grade in CI: sign-off's function checks at the grade's period, its floorplan and cell checks,
# and sign-off's early check on its placement
ci-grade: kit-update status-sources $(BUILD)/2_floorplan.odb
	signoff run signoff/dme_950.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-function-950
	$(GRADE_MAKE) check-floorplan check-cells early

# No cell that the kit update bans, and SLVT within its share, in the routed grade; the release
# base, which has banned cells, must fail the same check.
grade-check-cells: $(BUILD)/6_final.gds
	$(call CHECK_CELLS,$(BUILD)/6_final.def,$(REPORTS)/final_cells.txt) --max-banned 0

grade-check-cells-selftest: $(BUILD)/6_final.gds
	$(call expect_fail,release_base_cells,$(call CHECK_CELLS,build/flow/6_final.def,$(SELFTEST)/base_cells.txt) \
	  --max-banned 0,banned cells)

# The grade's abstract against the release's: same size, pins and routing blockages. A copy of the
# release's with one pin moved by a track must fail.
RELEASE_LEF := build/eco/handoff/dme.lef
grade-lef-compare: handoff
	@test -f $(RELEASE_LEF) || { echo "grade-lef-compare: no release abstract $(RELEASE_LEF) (make eco-handoff)"; exit 1; }
	python3 $(FLOW)/compare_lef.py --report $(REPORTS)/lef_compare.txt $(RELEASE_LEF) $(HANDOFF)/dme.lef

grade-lef-compare-selftest: handoff
	@mkdir -p $(SELFTEST)
	sed '0,/RECT  155.232 0 155.256 0.084/s//RECT  155.28 0 155.304 0.084/' $(RELEASE_LEF) > $(SELFTEST)/moved_pin.lef
	$(call expect_fail,lef_moved_pin,python3 $(FLOW)/compare_lef.py --report $(SELFTEST)/moved_pin.txt \
	  $(RELEASE_LEF) $(SELFTEST)/moved_pin.lef,pin apb_irq differs)

# Slack of each stage of the left-predictor loop at SS, placed with ideal clocks and routed
loop-table: $(BUILD)/6_final.gds
	$(call timed,loop_place,STAGE_DB=$(BUILD)/3_2_place.odb LOOP_TABLE=$(REPORTS)/loop_place.txt $(PNR) \
	  $(FLOW)/loop_table.tcl)
	$(call timed,loop_route,STAGE_DB=$(BUILD)/6_final.odb STAGE_SPEF=$(BUILD)/6_final.spef \
	  LOOP_TABLE=$(REPORTS)/loop_route.txt $(PNR) $(FLOW)/loop_table.tcl)
	@cat $(REPORTS)/loop_place.txt $(REPORTS)/loop_route.txt

# Figures of the integration notes from the routed grade, one corner and one mode a session
figures_run = $(call timed,figures_$(1)_$(2),FIGURES_CORNER=$(1) FIGURES_MODE=$(2) \
  FIGURES_REPORT=$(BUILD)/figures/$(1)_$(2).txt FIGURES_SPEF=$(BUILD)/6_final.spef STAGE_DB=$(BUILD)/6_final.odb \
  REPORTS=$(REPORTS) RESULTS=$(BUILD) $(PNR) $(FLOW)/integration.tcl)
grade-figures: $(BUILD)/6_final.gds
	@mkdir -p $(BUILD)/figures
	$(call figures_run,ss,func)
	$(call figures_run,ff,func)
	$(call figures_run,ss,shift)
	$(call figures_run,ff,shift)

grade-checks: handoff check-floorplan check-cells check-cells-selftest grade-check-cells grade-check-cells-selftest \
  grade-lef-compare grade-lef-compare-selftest scan-sim loop-table grade-figures

.PHONY: grade grade-place signoff-grade ci-grade grade-check-cells grade-check-cells-selftest grade-lef-compare \
  grade-lef-compare-selftest loop-table grade-figures grade-checks

# Cycle count of two full 4K frames, with sources that never wait and sinks always ready, in a
# two-state model of the frame testbench. A run passes on exit 0, its pass line and a figure for
# each frame, and each frame must fit a 144 Hz frame of the speed grade's clock, 6,600,000 cycles.
FRAME_BUILD := build/frame
FRAME_BUDGET := 6600000
frame_within = awk -v budget=$(1) '/^FIGURE frame_cycles/ { if ($$3 > budget) { print "frame-cycles: " $$3 " cycles, over " budget; bad = 1 } } \
  END { exit bad }' $(FRAME_BUILD)/frame_cycles.log
FRAME_MODEL := $(FRAME_BUILD)/model/dme_frame_tb
FRAME_SOURCES := tests/frame/dme_frame_tb.sv tb/sram_models.sv $(STATUS_RTL)

$(FRAME_MODEL): $(STATUS)/sources.done tests/frame/dme_frame_tb.sv tb/sram_models.sv $(ICG_MODEL) tools/tools.mk
	@test -n "$(ICG_MODEL)" || { echo "frame-cycles: no model of the ICG cells in $(STDCELL)"; exit 1; }
	@mkdir -p $(FRAME_BUILD)
	@$(call FRAME_SIM,dme_frame_tb,$(FRAME_SOURCES),$(ICG_MODEL),$(FRAME_BUILD)/model) > $(FRAME_BUILD)/build.log 2>&1 \
	  || { tail -30 $(FRAME_BUILD)/build.log; exit 1; }

frame-cycles: $(FRAME_MODEL)
	@start=$$SECONDS; $(FRAME_MODEL) > $(FRAME_BUILD)/frame_cycles.log 2>&1 || { tail -30 $(FRAME_BUILD)/frame_cycles.log; exit 1; }; \
	grep -q '^FRAME PASS' $(FRAME_BUILD)/frame_cycles.log || { echo "frame-cycles: no pass line in the log"; tail -5 $(FRAME_BUILD)/frame_cycles.log; exit 1; }; \
	test "$$(grep -c '^FIGURE frame_cycles' $(FRAME_BUILD)/frame_cycles.log)" -eq 2 || { echo "frame-cycles: the log lacks a figure"; exit 1; }; \
	grep '^FIGURE' $(FRAME_BUILD)/frame_cycles.log; $(call frame_within,$(FRAME_BUDGET)) || exit 1; \
	echo "frame-cycles passed in $$((SECONDS - start)) s"

# A bad run must end without the pass line, exit nonzero and print the given message.
define frame_expect_fail
@if $(FRAME_MODEL) $(2) > $(FRAME_BUILD)/$(1).log 2>&1; then \
  echo "selftest $(1): the run exited 0"; exit 1; \
elif grep -q '^FRAME PASS' $(FRAME_BUILD)/$(1).log; then echo "selftest $(1): the run printed the pass line"; exit 1; \
elif grep -q -- '$(3)' $(FRAME_BUILD)/$(1).log; then echo "selftest $(1): fails as it should ($(3))"; \
else echo "selftest $(1): failed without saying '$(3)'"; tail -5 $(FRAME_BUILD)/$(1).log; exit 1; fi
endef

# Bad runs: a renderer that holds dp_ready low past the watchdog in a full frame, and a bench
# that expects one depth beat more than each frame of eight rows gives
frame-cycles-selftest: $(FRAME_MODEL)
	@if $(call frame_within,6000000) > /dev/null; then echo "selftest frame_budget: 6,000,000 cycles passed"; exit 1; \
	else echo "selftest frame_budget: fails as it should on a budget of 6,000,000"; fi
	$(call frame_expect_fail,frame_dp_hold,+frames=1 +dp_hold_from=1000000 +dp_hold_cycles=8000000,watchdog: frame 0)
	$(call frame_expect_fail,frame_extra_beat,+height=8 +extra_dp=1,dp beat 1920 of frame 0 has sof 1)

.PHONY: frame-cycles frame-cycles-selftest

# Revision 1
#
# The released RTL, model, testbench and cases are copied to build/rev1 and the patches of
# eco/rev1 and then of eco/status applied to the copies, so that the released files stay as they are. The patched
# generator then writes the revision's cases beside the released ones, which must come out
# unchanged.
REV1 := build/rev1
REV1_PATCHES := $(sort $(wildcard eco/rev1/*.patch))
REV1_COPIED := $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard tests/cases/*/*)
REV1_RTL := $(addprefix $(REV1)/,$(RTL))

$(REV1)/sources.stamp: FORCE
	$(call stamp,$(REV1_COPIED) $(REV1_PATCHES) $(STATUS_PATCHES),)

$(REV1)/sources.done: $(REV1)/sources.stamp
	@test -n "$(REV1_PATCHES)" || { echo "rev1: no patches in eco/rev1"; exit 1; }
	rm -rf $(REV1)/rtl $(REV1)/tb $(REV1)/model $(REV1)/tests
	mkdir -p $(REV1)/tests
	cp -r rtl tb model $(REV1)/
	cp -r tests/cases $(REV1)/tests/
	for patch in $(REV1_PATCHES) $(STATUS_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(REV1) < $$patch || exit 1; done
	python3 $(REV1)/model/gen_cases.py
	for case in tests/cases/*/; do diff -r $$case $(REV1)/$$case || { echo "rev1: released case $$case changed"; exit 1; }; done
	touch $@

rev1-sources: $(REV1)/sources.done

# Revision 1 in CI: the patched model's tests and cases, and sign-off's function checks on the
# patched copies
ci-rev1: $(REV1)/sources.done
	python3 -m pytest -q -p no:cacheprovider $(REV1)/model
	python3 $(REV1)/model/gen_cases.py --check
	signoff run signoff/dme_rev1.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-function-rev1

.PHONY: rev1-sources ci-rev1

# Spare cells in the routed ECO database
#
# Clusters of spare cells on a grid over the standard-cell area and by the register unit and the
# depth packing, placed in the gaps with every cell of the ECO locked, tied, clocked from the
# nearest ungated leaf, stitched into the chains of their own clock and made dont_touch.
SPARE := build/spare
SPARE_REPORTS := $(SPARE)/reports
SPARE_FLOW := flow/spare
SPARE_PNR = FLOW_HOME=$(abspath $(KIT_UPDATE)) REPORTS=$(SPARE_REPORTS) RESULTS=$(SPARE) $(PNR)
SPARE_PLAN_ARGS := --pitch-x 32 --pitch-y 28 --reach 20 --local regs_pclk 3 pclk --local depth_pack 4 clk

$(SPARE)/geometry.stamp: $(ECO)/eco_final.gds FORCE
	$(call stamp,$(ECO)/eco_final.def $(SPARE_FLOW)/geometry.tcl $(FLOW)/settings.tcl,$(THREADS))

$(SPARE)/geometry.txt: $(SPARE)/geometry.stamp
	$(call timed,spare_geometry,STAGE_DB=$(ECO)/eco_final.odb GEOMETRY=$@ $(SPARE_PNR) $(SPARE_FLOW)/geometry.tcl)

$(SPARE)/plan.txt: $(SPARE)/geometry.txt $(SPARE_FLOW)/plan.py Makefile
	@mkdir -p $(SPARE_REPORTS)
	python3 $(SPARE_FLOW)/plan.py $(SPARE)/geometry.txt $(SPARE_PLAN_ARGS) --out $@ | tee $(SPARE_REPORTS)/plan.txt

$(SPARE)/insert.stamp: $(SPARE)/plan.txt FORCE
	$(call stamp,$(ECO)/eco_final.def $(SPARE)/plan.txt $(BUILD)/1_synth.syncs $(SPARE_FLOW)/insert.tcl $(ECO_SETUP),$(THREADS))

$(SPARE)/8_1_insert.odb: $(SPARE)/insert.stamp
	$(call timed,spare_insert,STAGE_DB=$(ECO)/eco_final.odb SPARE_PLAN=$(SPARE)/plan.txt SYNC_LIST=$(BUILD)/1_synth.syncs \
	  $(SPARE_PNR) $(SPARE_FLOW)/insert.tcl)
	python3 $(SPARE_FLOW)/plan.py $(SPARE)/geometry.txt --placed $(SPARE_REPORTS)/spare_cells.txt \
	  --out $(SPARE_REPORTS)/clusters_placed.txt | tee $(SPARE_REPORTS)/reach_placed.txt

$(SPARE)/finish.stamp: $(SPARE)/8_1_insert.odb FORCE
	$(call stamp,$(SPARE)/8_1_insert.odb $(SPARE_FLOW)/finish.tcl $(ECO_SETUP),$(THREADS))

$(SPARE)/spare_final.odb: $(SPARE)/finish.stamp
	$(call timed,spare_finish,STAGE_DB=$(SPARE)/8_1_insert.odb $(SPARE_PNR) $(SPARE_FLOW)/finish.tcl)

$(SPARE)/gds.stamp: $(SPARE)/spare_final.odb FORCE
	$(call stamp,$(SPARE)/spare_final.def $(FLOW)/stream.py,$(KIT))

$(SPARE)/spare_final.gds: $(SPARE)/gds.stamp
	$(call timed,spare_gds,STREAM_DEF=$(SPARE)/spare_final.def STREAM_GDS=$@ STREAM_KIT=$(KIT) \
	  STREAM_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" klayout -zz -r $(FLOW)/stream.py)

$(SPARE)/geometry.txt $(SPARE)/plan.txt $(SPARE)/8_1_insert.odb $(SPARE)/spare_final.odb $(SPARE)/spare_final.gds: \
  LOGS := $(SPARE)/logs

spare: $(SPARE)/spare_final.gds

.PHONY: spare

# The spare database's own checks: chains, cells, shift simulation and equivalence with the RTL
SPARE_CHECK_FLOORPLAN = STAGE_DB=$(1) CHECK_STAGE=placed SYNC_LIST=$(BUILD)/1_synth.syncs FLOW_HOME=$(abspath $(KIT_UPDATE)) \
  $(PNR) $(FLOW)/check_floorplan.tcl
SPARE_SIM_BUILD := $(SPARE)/s

spare-checks: $(SPARE)/spare_final.gds $(LVT_MODELS)
	$(call timed,spare_chains,$(call SPARE_CHECK_FLOORPLAN,$(SPARE)/spare_final.odb))
	$(call CHECK_CELLS,$(SPARE)/spare_final.def,$(SPARE_REPORTS)/spare_cells_check.txt) --max-banned 0
	$(call sim_run,scan_sim_spare,$(call SCAN_SIM,$(SPARE)/spare_final.v,$(SPARE_REPORTS)/scan_chains.txt),scan shift passed)

spare-checks: LOGS := $(SPARE)/logs
spare-checks: SIM_BUILD := $(SPARE_SIM_BUILD)

.PHONY: spare-checks

# Revision 1: synthesized from the patched copies, the reference of the patch and of sign-off's
# equivalence, then the patch of eco/rev1/layout.tcl on the spare database in metal and via
# layers only. Every net outside the change is held as special wiring while the router routes
# the changed nets, whose wiring is then spliced into the patched DEF.
REV1_REPORTS := $(REV1)/reports
REV1_FLOW := flow/rev1
REV1_PNR = FLOW_HOME=$(abspath $(KIT_UPDATE)) REPORTS=$(REV1_REPORTS) RESULTS=$(REV1) $(PNR)

$(REV1)/synth.stamp: $(REV1)/sources.done FORCE
	$(call stamp,$(REV1_RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(DONT_USE) $(VTS) $(THREADS))

$(REV1)/1_synth.v: $(REV1)/synth.stamp
	@mkdir -p $(REV1)/synth
	$(call timed,rev1_synth,SYNTH_OUT=$(REV1)/synth SYNTH_THREADS=$(THREADS) SYNTH_SDC=constraints/dme_func.sdc \
	  SYNTH_RTL="$(REV1_RTL)" SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_FLAT))
	cp $(REV1)/synth/dme.v $@

$(REV1)/patch.stamp: $(SPARE)/spare_final.gds FORCE
	$(call stamp,$(SPARE)/spare_final.def eco/rev1/layout.tcl $(REV1_FLOW)/patch.tcl $(ECO_SETUP),$(THREADS))

$(REV1)/9_1_patch.def: $(REV1)/patch.stamp
	@mkdir -p $(REV1_REPORTS)
	$(call timed,rev1_patch,STAGE_DB=$(SPARE)/spare_final.odb PATCH=eco/rev1/layout.tcl $(REV1_PNR) $(REV1_FLOW)/patch.tcl)

$(REV1)/9_2_routed.def: $(REV1)/9_1_patch.def $(REV1_FLOW)/held_nets.py $(REV1_FLOW)/route.tcl $(FLOW)/settings.tcl
	python3 $(REV1_FLOW)/held_nets.py hold $(REV1)/9_1_patch.def $(REV1)/rev1_nets.txt \
	  --tech-lef $(KIT_COPY)/lef/asap7_tech_1x_201209.lef --out $(REV1)/9_2_held.def
	$(call timed,rev1_route,HELD_DEF=$(REV1)/9_2_held.def ROUTED_DEF=$@ $(REV1_PNR) $(REV1_FLOW)/route.tcl)

$(REV1)/rev1_final.def: $(REV1)/9_2_routed.def
	python3 $(REV1_FLOW)/held_nets.py splice $(REV1)/9_1_patch.def $(REV1)/9_2_routed.def $(REV1)/rev1_nets.txt --out $@

$(REV1)/rev1_final.odb: $(REV1)/rev1_final.def $(REV1_FLOW)/load.tcl $(REV1_FLOW)/finish.tcl $(ECO_SETUP)
	$(call timed,rev1_load,FINAL_DEF=$(REV1)/rev1_final.def FINAL_DB=$@ $(REV1_PNR) $(REV1_FLOW)/load.tcl)
	$(call timed,rev1_finish,STAGE_DB=$@ $(REV1_PNR) $(REV1_FLOW)/finish.tcl)

$(REV1)/rev1_final.gds: $(REV1)/rev1_final.odb $(FLOW)/stream.py
	$(call timed,rev1_gds,STREAM_DEF=$(REV1)/rev1_final.def STREAM_GDS=$@ STREAM_KIT=$(KIT) \
	  STREAM_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" klayout -zz -r $(FLOW)/stream.py)

$(REV1)/1_synth.v $(REV1)/9_1_patch.def $(REV1)/9_2_routed.def $(REV1)/rev1_final.odb $(REV1)/rev1_final.gds: \
  LOGS := $(REV1)/logs

rev1: $(REV1)/1_synth.v $(REV1)/rev1_final.gds

# Revision 1's own checks: chains, cells and shift simulation
rev1-checks: rev1 $(LVT_MODELS)
	$(call timed,rev1_chains,$(call SPARE_CHECK_FLOORPLAN,$(REV1)/rev1_final.odb))
	$(call CHECK_CELLS,$(REV1)/rev1_final.def,$(REV1_REPORTS)/rev1_cells_check.txt) --max-banned 0
	$(call sim_run,scan_sim_rev1,$(call SCAN_SIM,$(REV1)/rev1_final.v,$(SPARE_REPORTS)/scan_chains.txt),scan shift passed)

# The patched netlist against the revision 1 RTL in the equivalence checker. It finds no partner for
# the spare flip-flops and gives no answer (tools/README.rst), so sign-off's equiv and rtl checks
# carry the proof and this target is not part of rev1-checks. Only an equivalent verdict passes.
rev1-equiv: rev1
	@mkdir -p $(REV1)/equiv_input
	STAGE_DB=$(REV1)/rev1_final.odb NETLIST_OUT=$(REV1)/equiv_input/dme.v FLOW_HOME=$(abspath $(KIT_UPDATE)) $(PNR) \
	  $(FLOW)/equiv_netlist.tcl > $(REV1)/logs/equiv_netlist.log 2>&1
	$(call timed,rev1_equiv,EQUIV_DIR=$(REV1)/equiv EQUIV_NETLIST=$(REV1)/equiv_input/dme.v EQUIV_STAGES=$(REV1)/synth/stages \
	  EQUIV_RTL="$(REV1_RTL)" EQUIV_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" EQUIV_THREADS=$(THREADS) $(EQUIV))

rev1-checks rev1-equiv: LOGS := $(REV1)/logs
rev1-checks: SIM_BUILD := $(REV1)/s

.PHONY: rev1 rev1-checks rev1-equiv

# Picture of the spare clusters, with the spares that revision 1 uses marked
PICTURE_LEFS := $(foreach vt,$(VTS),$(KIT_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(KIT_COPY)/lef/$(macro).lef)
spare-picture: $(SPARE)/spare_final.gds $(REV1)/9_1_patch.def
	klayout -zz -rd def=$(SPARE)/spare_final.def -rd lefs="$(PICTURE_LEFS)" -rd plan=$(SPARE)/plan.txt -rd reach=20 \
	  -rd used=$(REV1_REPORTS)/rev1_patch.txt -rd out=$(SPARE_REPORTS)/spare_clusters.png -r $(SPARE_FLOW)/picture.py

# Hand-off views of the spare and revision 1 databases, read with the updated kit
spare-handoff: $(SPARE)/spare_final.gds
	$(call handoff_views,$(SPARE)/handoff,$(SPARE)/spare_final,FLOW_HOME=$(abspath $(KIT_UPDATE)))

rev1-handoff: $(REV1)/rev1_final.gds
	$(call handoff_views,$(REV1)/handoff,$(REV1)/rev1_final,FLOW_HOME=$(abspath $(KIT_UPDATE)))

spare-handoff: LOGS := $(SPARE)/logs

# The spare database, like the base and the ECO, rebuilds with the release's constraints.
$(SPARE)/geometry.txt $(SPARE)/8_1_insert.odb $(SPARE)/spare_final.odb spare-handoff spare-figures: \
  export SRAM_CHECK_DERATE := 0
rev1-handoff: LOGS := $(REV1)/logs

# Whole sign-off of the spare database and of revision 1, after their own checks
signoff-spare: kit-update spare-checks spare-handoff
	signoff run $(SIGNOFF_CONFIG) -D variant=spare $(SIGNOFF_FLAGS)

signoff-rev1: kit-update rev1-checks rev1-handoff spare-picture rev1-picture
	signoff run signoff/dme_rev1.toml $(SIGNOFF_FLAGS)

# Small picture of the routed revision 1, the database of the 120 Hz chip, for the README
rev1-picture: $(REV1)/rev1_final.gds
	PICTURE_DEF=$(REV1)/rev1_final.def PICTURE=$(REV1_REPORTS)/rev1_route_small.png PICTURE_ROUTED=1 PICTURE_HEIGHT=600 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW)/picture.tcl > $(REV1)/logs/rev1_picture.log 2>&1

.PHONY: spare-picture spare-handoff rev1-handoff signoff-spare signoff-rev1 rev1-picture

# Figures of the integration notes from the spare and revision 1 databases, one corner and one mode
# a session, with the updated kit
# $(call db_figures,folder,layout files without suffix)
define db_figures
@mkdir -p $(1)/figures
$(foreach corner_mode,ss_func ff_func ss_shift ff_shift,$(call timed,figures_$(corner_mode),FLOW_HOME=$(abspath $(KIT_UPDATE)) \
  FIGURES_CORNER=$(word 1,$(subst _, ,$(corner_mode))) FIGURES_MODE=$(word 2,$(subst _, ,$(corner_mode))) \
  FIGURES_REPORT=$(1)/figures/$(corner_mode).txt FIGURES_SPEF=$(2).spef STAGE_DB=$(2).odb REPORTS=$(1)/reports \
  RESULTS=$(1) $(PNR) $(FLOW)/integration.tcl)
)
endef

spare-figures: $(SPARE)/spare_final.gds
	$(call db_figures,$(SPARE),$(SPARE)/spare_final)

rev1-figures: $(REV1)/rev1_final.gds
	$(call db_figures,$(REV1),$(REV1)/rev1_final)

spare-figures: LOGS := $(SPARE)/logs
rev1-figures: LOGS := $(REV1)/logs

.PHONY: spare-figures rev1-figures

# Compact derivative dme_compact
#
# Revision 1 from synthesis on the updated kit in an outline about a fifth smaller, with its own
# configuration (flow/dme_compact.mk) in a make of its own, once the kit update, the revision 1
# sources and the release base's floorplan, whose pins it keeps in order, stand.
COMPACT_MAKE := $(MAKE) GRADE=dme_compact
COMPACT_FLOW := flow/dme_compact

compact: kit-update rev1-sources $(BUILD)/2_floorplan.odb
	$(COMPACT_MAKE) gds

compact-place: kit-update rev1-sources $(BUILD)/2_floorplan.odb
	$(COMPACT_MAKE) place compact-trial

# Spare cells as placed, by cell, with the reach of their clusters, from a database of the compact
# $(call spare_report,database,report folder,stage)
define spare_report
$(call timed,spare_list_$(3),STAGE_DB=$(1) SPARE_LIST=$(2)/spare_cells_$(3).txt SPARE_STAGE=$(3) $(PNR) \
  $(COMPACT_FLOW)/spare_list.tcl)
python3 flow/spare/plan.py $(BUILD)/spare_geometry.txt --placed $(2)/spare_cells_$(3).txt \
  --out $(2)/clusters_$(3).txt | tee $(2)/reach_$(3).txt
endef

# Placement reports of the compact (in its own make): the eleven loop stages and the path classes,
# the strip's density and the realigned-row crossing, and the spares
compact-trial: $(BUILD)/3_2_place.odb
	$(call timed,loop_place,STAGE_DB=$(BUILD)/3_2_place.odb LOOP_TABLE=$(REPORTS)/loop_place.txt $(PNR) \
	  $(FLOW)/loop_table.tcl)
	$(call timed,trial_place,STAGE_DB=$(BUILD)/3_2_place.odb TRIAL_REPORT=$(REPORTS)/trial_place.txt $(PNR) \
	  $(COMPACT_FLOW)/trial.tcl)
	$(call spare_report,$(BUILD)/3_2_place.odb,$(REPORTS),placed)
	@cat $(REPORTS)/loop_place.txt $(REPORTS)/trial_place.txt

# The flow's own static drop on the compact's placement and on the released spare database, whose
# sign-off figures calibrate it, for sizing the grid below M9 (in the compact's make)
compact-ir-trial: $(BUILD)/3_2_place.odb
	@mkdir -p $(BUILD)/ir
	$(call timed,ir_compact,IR_DB=$(BUILD)/3_2_place.odb IR_REPORT=$(BUILD)/ir/compact.txt IR_ACTIVITY=0.05 \
	  IR_LABEL=compact $(PNR) $(COMPACT_FLOW)/ir.tcl)
	@test -f build/spare/spare_final.odb || { echo "compact-ir-trial: no spare database (make spare)"; exit 1; }
	$(call timed,ir_spare,IR_DB=build/spare/spare_final.odb IR_REPORT=$(BUILD)/ir/spare.txt IR_ACTIVITY=0.05 \
	  IR_LABEL=spare $(PNR) $(COMPACT_FLOW)/ir.tcl)
	@grep -h "worst drop" $(BUILD)/ir/compact.txt $(BUILD)/ir/spare.txt

# The compact's own checks on its routed database (in its own make): floorplan and scan targets,
# chains, Vt shares and banned cells, the scan shift and the four-state reset run of revision 1,
# the loop table, the figures of the integration notes, the spares, the pin table beside revision 1
# and the hand-off views
COMPACT_XCHECK = $(call SIM_RTL,dme_tb,$(REV1)/tb/dme_tb.sv $(REV1)/tb/sram_models.sv $(RTL),$(ICG_MODEL),+test=$(1))

compact-checks: handoff check-views-selftest check-floorplan check-cells check-cells-selftest grade-check-cells \
  grade-check-cells-selftest compact-trial loop-table grade-figures $(LVT_MODELS)
	$(call timed,check_floorplan_final,$(call CHECK_FLOORPLAN,$(BUILD)/6_final.odb,placed))
	$(call sim_run,scan_sim_final,$(call SCAN_SIM,$(BUILD)/6_final.v,$(SCAN_REPORT)),scan shift passed)
	@test -n "$(ICG_MODEL)" || { echo "compact-checks: no model of the ICG cells in $(STDCELL)"; exit 1; }
	$(call sim_run,xcheck_narrow,$(call COMPACT_XCHECK,narrow),BENCH PASS)
	$(call sim_run,xcheck_resets,$(call COMPACT_XCHECK,resets),BENCH PASS)
	$(call spare_report,$(BUILD)/6_final.odb,$(REPORTS),final)
	klayout -zz -rd def=$(BUILD)/6_final.def -rd lefs="$(PICTURE_LEFS)" -rd plan=$(BUILD)/spare_plan.txt -rd reach=20 \
	  -rd out=$(REPORTS)/spare_clusters.png -r flow/spare/picture.py
	python3 $(COMPACT_FLOW)/pin_table.py $(REV1)/rev1_final.def $(BUILD)/6_final.def --out $(REPORTS)/pin_table.rst

# Each rail's static drop in the compact's sign-off report against the block's aim of 2.09%, and
# the share of the 3% limit that it leaves the chip's grid
COMPACT_REPORT := build/signoff/dme_compact/report.json
compact-ir-share:
	python3 $(COMPACT_FLOW)/ir_share.py $(COMPACT_REPORT) --aim 2.09 --limit 3 --report $(REPORTS)/ir_share.txt

# A report whose VSS drop is raised above the aim must fail.
compact-ir-share-selftest:
	@mkdir -p $(SELFTEST)
	python3 $(COMPACT_FLOW)/ir_share.py $(COMPACT_REPORT) --raise VSS=2.5 --write $(SELFTEST)/ir_high.json
	$(call expect_fail,ir_share,python3 $(COMPACT_FLOW)/ir_share.py $(SELFTEST)/ir_high.json --aim 2.09 --limit 3 \
	  --report $(SELFTEST)/ir_share.txt,VSS drops 2.500%)

# The compact to GDS with its checks, hand-off views and a whole sign-off, once revision 1, whose ports
# and pin order it keeps, stands
signoff-compact: kit-update rev1 $(BUILD)/2_floorplan.odb $(BUILD)/6_final.gds
	$(COMPACT_MAKE) gds compact-checks
	signoff run signoff/dme_compact.toml $(SIGNOFF_FLAGS)
	$(COMPACT_MAKE) compact-ir-share compact-ir-share-selftest

# The compact in CI: its flow through placement, its floorplan checks and sign-off's early check
ci-compact: kit-update rev1-sources $(BUILD)/2_floorplan.odb
	$(COMPACT_MAKE) check-floorplan early

.PHONY: compact compact-place compact-trial compact-ir-trial compact-checks compact-ir-share compact-ir-share-selftest signoff-compact \
  ci-compact

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS := 4
STEP_TIMEOUT := 9000
export THREADS

# kit
KIT := $(abspath $(BUILD))/kit/asap7
KIT_STAMP := $(BUILD)/kit/asap7.sha256
LIB_DIR := $(KIT)/lib/NLDM
export PLATFORM_DIR := $(KIT)
export TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# cell libraries of one corner: LVT and SLVT, and the RVT buffer that drives the ports
cell_libs = $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
export SS_LIBS := $(call cell_libs,SS)
export FF_LIBS := $(call cell_libs,FF)
export TT_LIBS := $(call cell_libs,TT)

SRAMS := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export MACRO_LEFS := $(foreach name,$(SRAMS),$(KIT)/lef/$(name).lef)
export MACRO_LIBS := $(foreach name,$(SRAMS),$(LIB_DIR)/$(name).lib)

# Cells that synthesis and repair may not use:
#   *xp* sizes, which the platform bars for crowded pins
#   RVT, which is loaded only for the port driver of the constraints
#   scan flops and clock gates, which are placed by name
#   flops and latches without a scan twin
# DFFASRHQNx1 stays free: the reset synchronizers need its asynchronous clear, and they are
# kept out of the scan chains.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*

# partition, at full size
WAYS := 4
BUCKET := $(BUILD)/hagg_bucket
BUCKET_RTL := $(wildcard rtl/hagg_bucket*.sv) rtl/hagg_clock_gate.sv rtl/hagg_sram_256x64.sv rtl/hagg_sram_256x32.sv
BUCKET_LEF := $(BUCKET)/abstract/hagg_bucket.lef
BUCKET_LIB_SS := $(BUCKET)/abstract/hagg_bucket_ss.lib
BUCKET_LIB_FF := $(BUCKET)/abstract/hagg_bucket_ff.lib
BUCKET_LIB_TT := $(BUCKET)/abstract/hagg_bucket_tt.lib

# top: the partition is a hardened block, seen through its abstract
TOP := $(BUILD)/hagg
TOP_RTL := $(wildcard rtl/*.sv)
hagg_LEFS := $(abspath $(BUCKET_LEF))
hagg_LIBS_SS := $(abspath $(BUCKET_LIB_SS))
hagg_LIBS_FF := $(abspath $(BUCKET_LIB_FF))
hagg_LIBS_TT := $(abspath $(BUCKET_LIB_TT))


# A block's folder and flow are named for the block, its files for the module at its top: a
# speed grade's block holds the same module as the release's.
top_of = $(or $(top_of_$(1)),$(1))

# speed grade 1.2 GHz: core_clk at 833 ps (Plan, Speed grade 1.2 GHz)
# The grade's partition is release 1.0's netlist, laid out again at 833 ps with spare cells on
# the outline of the RTL freeze. The grade's top is laid out anew from release 1.2's RTL with the
# grade's own patches, on release 1.0's floorplan, with spare cells too (Plan, Spare cells).
G_BUCKET := $(BUILD)/hagg_bucket_1200
G_TOP := $(BUILD)/hagg_1200
top_of_hagg_bucket_1200 := hagg_bucket
top_of_hagg_1200 := hagg
G_BUCKET_LEF := $(G_BUCKET)/abstract/hagg_bucket.lef
G_BUCKET_LIB_SS := $(G_BUCKET)/abstract/hagg_bucket_ss.lib
G_BUCKET_LIB_FF := $(G_BUCKET)/abstract/hagg_bucket_ff.lib
G_BUCKET_LIB_TT := $(G_BUCKET)/abstract/hagg_bucket_tt.lib
hagg_1200_LEFS := $(abspath $(G_BUCKET_LEF))
hagg_1200_LIBS_SS := $(abspath $(G_BUCKET_LIB_SS))
hagg_1200_LIBS_FF := $(abspath $(G_BUCKET_LIB_FF))
hagg_1200_LIBS_TT := $(abspath $(G_BUCKET_LIB_TT))
hagg_1200_VIEWS := $(G_BUCKET_LEF) $(G_BUCKET_LIB_SS) $(G_BUCKET_LIB_FF) $(G_BUCKET_LIB_TT)
# the release's scripts that the grade's own source
hagg_bucket_1200_BASE := flow/hagg_bucket/setup.tcl flow/hagg_bucket/floorplan.tcl flow/hagg_bucket/grid.tcl \
  flow/hagg_bucket/clock.tcl flow/hagg_bucket/eco.tcl constraints/hagg_bucket_shift.sdc
hagg_1200_BASE := flow/hagg/setup.tcl flow/hagg/floorplan.tcl flow/hagg/grid.tcl flow/hagg/clock.tcl flow/hagg/eco.tcl
# release 1.0's routed top, whose DEF gives the grade's pins
hagg_1200_FLOORPLAN := $(BUILD)/hagg/final.odb

LAYOUT_LIB := flow/lib/common.tcl flow/lib/checks.tcl tools/hooks.tcl $(KIT_STAMP)
LAYOUT_SETTINGS = $(THREADS) $(DONT_USE)

include tools/tools.mk

.PHONY: all kit synth abstract views gds pictures handoff signoff ci-place FORCE
all: handoff

# kit set-up; the digest file changes date only when the kit does
kit: $(KIT_STAMP)
$(KIT_STAMP): FORCE
	python3 scripts/kit_setup.py --target $(BUILD)/kit/asap7

# A step is redone when the content of its inputs changes, not their dates, which a fresh
# checkout renews: its stamp holds a digest of them and is rewritten only when that differs.
# stamp: $(1) stamp file, $(2) input files, $(3) settings that count too
stamp = mkdir -p $(dir $(1)); \
  digest=$$({ echo "$(3)"; sha256sum $(2); } | sha256sum | cut -d' ' -f1); \
  if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$digest" ]; then echo "$$digest" > $(1); fi

# synthesis
synth: $(BUCKET)/synth/hagg_bucket.v $(TOP)/synth/hagg.v

$(BUCKET)/synth/hagg_bucket.stamp: $(BUCKET_RTL) constraints/hagg_bucket_func.sdc constraints/margins.sdc \
    tools/synth.tcl $(KIT_STAMP) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS) $(WAYS))
$(BUCKET)/synth/hagg_bucket.v: $(BUCKET)/synth/hagg_bucket.stamp
	@$(call synthesize,hagg_bucket,$(BUCKET_RTL),constraints/hagg_bucket_func.sdc,SYNTH_PARAMETERS=WAYS=$(WAYS))

$(TOP)/synth/hagg.stamp: $(TOP_RTL) constraints/hagg_func.sdc constraints/margins.sdc tools/synth.tcl \
    $(KIT_STAMP) $(BUCKET_LIB_SS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(TOP)/synth/hagg.v: $(TOP)/synth/hagg.stamp
	@$(call synthesize,hagg,$(TOP_RTL),constraints/hagg_func.sdc,SYNTH_BLOCK_LIBS=$(BUCKET_LIB_SS) SYNTH_BLACKBOXES=hagg_bucket SYNTH_KEEP_HIERARCHY=hagg_sweep_gather)

# layout steps of a block, each from the database of the one before
#   floorplan  size, macros, taps, grid, pins and scan flops
#   place      global placement, scan chains, repair, legal placement
#   clock      tree, then setup and hold repair at SS and FF
#   groute     global route, and repair on its wires
#   route      detailed route
#   eco        the block's own last edits on the routed database
#   final      fill and supplies, then the files that sign-off and the top read
STAGES := floorplan place clock groute route eco final
place_FROM := floorplan
clock_FROM := place
groute_FROM := clock
route_FROM := groute
eco_FROM := route
final_FROM := eco

floorplan_INPUTS = $(BUILD)/$(1)/synth/$(call top_of,$(1)).v flow/lib/floorplan.tcl flow/lib/grid.tcl flow/lib/scan_swap.tcl \
  flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl constraints/$(1)_func.sdc $($(1)_FLOORPLAN)
place_INPUTS = flow/lib/place.tcl flow/lib/spares.tcl flow/lib/scan_stitch.tcl flow/lib/timing_report.tcl
clock_INPUTS = flow/lib/clock.tcl flow/lib/timing_report.tcl flow/$(1)/clock.tcl
groute_INPUTS = flow/lib/groute.tcl flow/lib/timing_report.tcl
route_INPUTS = flow/lib/route.tcl
eco_INPUTS = flow/lib/eco.tcl flow/lib/timing_report.tcl flow/$(1)/eco.tcl
final_INPUTS = flow/lib/final.tcl flow/lib/timing_report.tcl constraints/$(1)_func.sdc \
  constraints/$(1)_shift.sdc constraints/margins.sdc

# the top reads the partition's views at every step
hagg_VIEWS := $(BUCKET_LEF) $(BUCKET_LIB_SS) $(BUCKET_LIB_FF) $(BUCKET_LIB_TT)

# a step of a block's own that follows one of its stages in the same make rule and may save that
# stage anew
hagg_1200_eco_AFTER := flow/hagg_1200/mend.tcl

define stage_rule
$(BUILD)/$(1)/$(2).stamp: $(if $($(2)_FROM),$(BUILD)/$(1)/$($(2)_FROM).odb) $(call $(2)_INPUTS,$(1)) \
    $(LAYOUT_LIB) flow/$(1)/setup.tcl $($(1)_VIEWS) $($(1)_BASE) $($(1)_$(2)_AFTER) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(LAYOUT_SETTINGS))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@$$(call layout,$(1),$(2))
	$(if $($(1)_$(2)_AFTER),@$$(call layout_script,$(1),$($(1)_$(2)_AFTER),$(2)_after))
	$(if $($(1)_$(2)_AFTER),@grep -hE "^mend: " $(BUILD)/$(1)/logs/$(2)_after.log)
	@grep -hE "^(worst slack|tns)" $(BUILD)/$(1)/reports/$(2)_timing.rpt 2>/dev/null || true
.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef
$(foreach block,hagg_bucket hagg hagg_bucket_1200 hagg_1200,$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(block),$(stage)))))

# each mode's constraints read alone on the floorplan: no unmatched name, no open endpoint
$(BUILD)/%/reports/modes.ok: $(BUILD)/%/floorplan.odb $(LAYOUT_LIB) flow/lib/modes.tcl constraints/%_func.sdc \
    constraints/%_shift.sdc
	@$(call layout,$*,modes,MODE=func,_func)
	@$(call layout,$*,modes,MODE=shift,_shift)
	@touch $@

# each level seen from above: its LEF, and a Liberty view from a session of its own for each
# corner, all from the routed and extracted layout
views_of = $(addprefix $(BUILD)/$(1)/abstract/$(call top_of,$(1)),.lef _ss.lib _tt.lib _ff.lib)
views: abstract $(call views_of,hagg)
abstract: $(BUCKET_LEF) $(BUCKET_LIB_SS) $(BUCKET_LIB_FF) $(BUCKET_LIB_TT)

define views_rule
$(BUILD)/$(1)/abstract/views.stamp: $(BUILD)/$(1)/final.odb flow/lib/abstract.tcl flow/lib/abstract_lef.tcl \
    constraints/$(1)_func.sdc constraints/margins.sdc $(LAYOUT_LIB) $($(1)_VIEWS) $($(1)_BASE) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(LAYOUT_SETTINGS))
$(BUILD)/$(1)/abstract/$(call top_of,$(1)).lef $(BUILD)/$(1)/abstract/$(call top_of,$(1))_ss.lib &: $(BUILD)/$(1)/abstract/views.stamp
	@$$(call layout,$(1),abstract,CORNER=SS,_ss)
$(BUILD)/$(1)/abstract/$(call top_of,$(1))_ff.lib: $(BUILD)/$(1)/abstract/views.stamp
	@$$(call layout,$(1),abstract,CORNER=FF,_ff)
$(BUILD)/$(1)/abstract/$(call top_of,$(1))_tt.lib: $(BUILD)/$(1)/abstract/views.stamp
	@$$(call layout,$(1),abstract,CORNER=TT,_tt)
endef
$(foreach block,hagg_bucket hagg hagg_bucket_1200 hagg_1200,$(eval $(call views_rule,$(block))))

# Each mode's constraints are read on the final layout and written as plain SDC, which is then
# read alone on the final netlist. Its slack at every corner must equal that under the
# project's constraints.
MODES := func shift
define mode_sdc_rule
$(BUILD)/$(1)/final/sdc_$(2).stamp: $(BUILD)/$(1)/final.odb flow/lib/mode_sdc.tcl flow/lib/sdc_check.tcl \
    constraints/$(1)_$(2).sdc constraints/margins.sdc $(LAYOUT_LIB) $($(1)_VIEWS) $($(1)_BASE) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(LAYOUT_SETTINGS))
$(BUILD)/$(1)/final/$(call top_of,$(1))_$(2).sdc: $(BUILD)/$(1)/final/sdc_$(2).stamp
	@$$(call layout,$(1),mode_sdc,MODE=$(2),_$(2))
	@$$(call layout,$(1),sdc_check,MODE=$(2) SDC_ROLE=project SDC=constraints/$(1)_$(2).sdc,_$(2)_project)
	@$$(call layout,$(1),sdc_check,MODE=$(2) SDC_ROLE=handoff SDC=$$@,_$(2)_handoff)
	@cmp -s $(BUILD)/$(1)/reports/sdc_$(2)_project.rpt $(BUILD)/$(1)/reports/sdc_$(2)_handoff.rpt \
	  || { diff $(BUILD)/$(1)/reports/sdc_$(2)_{project,handoff}.rpt | head -20; \
	       echo "$$@: slack differs from that under constraints/$(1)_$(2).sdc"; exit 1; }
endef
$(foreach block,hagg_bucket hagg hagg_bucket_1200 hagg_1200,$(foreach mode,$(MODES),$(eval $(call mode_sdc_rule,$(block),$(mode)))))

# GDS: the routed DEF streamed with the cells' layouts, and at the top the partition's
PYTHON := $(or $(PYTHON_EXE),python3)
CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
gds: $(BUCKET)/final/hagg_bucket.gds $(TOP)/final/hagg.gds
pictures: $(BUCKET)/final/hagg_bucket.png $(TOP)/final/hagg.png

# pin tables of the integration notes
# The rule takes the final DEFs as they stand, with no stamp, so that it never starts a layout step.
.PHONY: pins
pins: $(TOP)/final/hagg.def $(BUCKET)/final/hagg_bucket.def
	python3 scripts/pin_summary.py --out doc/pins.rst $^

# picture: $(1) DEF, $(2) PNG, $(3) microns a pixel, $(4) LEF of hardened blocks, $(5) layers left out
picture = echo "picture: $(2)"; BLOCK_LEFS="$(abspath $(4))" PICTURE_DEF=$(1) PICTURE=$(2) PICTURE_RESOLUTION=$(3) \
  PICTURE_HIDDEN_LAYERS="$(5)" \
  QT_QPA_PLATFORM=offscreen timeout $(STEP_TIMEOUT) openroad -no_init -exit flow/lib/picture.tcl \
  > $(2:.png=.log) 2>&1 || { tail -20 $(2:.png=.log); exit 1; }

# $(1) block, $(2) LEF and GDS of its hardened blocks, $(3) microns a pixel of its picture, $(4) layers
# that its picture leaves out
define gds_rule
$(BUILD)/$(1)/final/gds.stamp: $(BUILD)/$(1)/final.odb flow/lib/merge_gds.py $(KIT_STAMP) $(2) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/final/$(call top_of,$(1)).gds: $(BUILD)/$(1)/final/gds.stamp
	@echo "gds: $$@"
	@timeout $(STEP_TIMEOUT) $(PYTHON) flow/lib/merge_gds.py --def $(BUILD)/$(1)/final/$(call top_of,$(1)).def --out $$@ \
	  --tech $(KIT)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(2)) \
	  --gds $(CELL_GDS) $(filter %.gds,$(2)) --allow-empty '(fakeram|fakeregfile).*' \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/gds.log
$(BUILD)/$(1)/final/picture.stamp: $(BUILD)/$(1)/final.odb flow/lib/picture.tcl $(filter %.lef,$(2)) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(3) $(4))
$(BUILD)/$(1)/final/$(call top_of,$(1)).png: $(BUILD)/$(1)/final/picture.stamp
	@$$(call picture,$(BUILD)/$(1)/final/$(call top_of,$(1)).def,$$@,$(3),$(filter %.lef,$(2)),$(4))
endef
$(eval $(call gds_rule,hagg_bucket,,0.1))
$(eval $(call gds_rule,hagg,$(BUCKET_LEF) $(BUCKET)/final/hagg_bucket.gds,0.2,M7 M8 M9 V7 V8))

# ECO 1: the stall counters, made on release 1.0's routed top
# The RTL and bench changes are patches, applied to a copy. The patched top is synthesized whole,
# and the counters' cones are taken from that netlist into the routed database.
ECO1 := $(BUILD)/hagg_eco1
ECO1_PATCHES := eco/rtl.patch eco/bench.patch
ECO1_RTL := $(patsubst rtl/%,$(ECO1)/src/rtl/%,$(TOP_RTL))
hagg_eco1_LEFS := $(hagg_LEFS)
hagg_eco1_LIBS_SS := $(hagg_LIBS_SS)
hagg_eco1_LIBS_FF := $(hagg_LIBS_FF)
hagg_eco1_LIBS_TT := $(hagg_LIBS_TT)
hagg_eco1_VIEWS := $(hagg_VIEWS)

.PHONY: eco1-src eco1
eco1-src: $(ECO1)/src/ready
ECO1_VIEWS := $(addprefix $(ECO1)/abstract/hagg,.lef _ss.lib _tt.lib _ff.lib)
eco1: $(ECO1)/final/hagg.gds $(ECO1_VIEWS) $(MODES:%=$(ECO1)/final/hagg_%.sdc) \
  $(ECO1)/final/hagg.png $(ECO1)/final/region.png

$(ECO1)/src.stamp: $(TOP_RTL) $(wildcard tb/*.sv) $(ECO1_PATCHES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(ECO1)/src/ready: $(ECO1)/src.stamp
	@echo "eco1: patched sources in $(ECO1)/src"
	@rm -rf $(ECO1)/src && mkdir -p $(ECO1)/src
	@cp -r rtl tb $(ECO1)/src/
	@$(foreach patch,$(ECO1_PATCHES),patch -s -p1 -d $(ECO1)/src < $(patch);)
	@touch $@

$(ECO1)/synth.stamp: $(TOP_RTL) eco/rtl.patch constraints/hagg_func.sdc constraints/margins.sdc tools/synth.tcl \
    $(KIT_STAMP) $(BUCKET_LIB_SS) $(ECO1)/src/ready FORCE
	@$(call stamp,$@,$(filter-out FORCE $(ECO1)/src/ready,$^),$(LAYOUT_SETTINGS))
$(ECO1)/synth/hagg.v: $(ECO1)/synth.stamp
	@$(call synthesize_in,hagg,$(ECO1_RTL),constraints/hagg_func.sdc,SYNTH_BLOCK_LIBS=$(BUCKET_LIB_SS) SYNTH_BLACKBOXES=hagg_bucket SYNTH_KEEP_HIERARCHY=hagg_sweep_gather,$(ECO1)/synth)

$(ECO1)/patch.tcl: $(ECO1)/synth/hagg.v $(TOP)/final.odb scripts/eco_patch.py
	python3 scripts/eco_patch.py --new $(ECO1)/synth/hagg.v --routed $(TOP)/final/hagg.v --top hagg \
	  --group 'in=u_csr\.in_stalls' --group 'out=u_csr\.out_stalls' --scan-flop SDFHx1_ASAP7_75t_L --prefix eco1 \
	  --lef $(BUCKET_LEF) $(MACRO_LEFS) --out $@

# the edit: new cells placed and connected, repair of the new nets, and global route
$(ECO1)/groute.stamp: $(TOP)/final.odb $(ECO1)/patch.tcl flow/hagg_eco1/edit.tcl flow/hagg_eco1/setup.tcl \
    flow/hagg/setup.tcl flow/lib/timing_report.tcl $(LAYOUT_LIB) $(hagg_VIEWS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO1)/groute.odb: $(ECO1)/groute.stamp
	@$(call layout_script,hagg_eco1,flow/hagg_eco1/edit.tcl,edit)
	@grep -hE "^(worst slack|tns)" $(ECO1)/reports/groute_timing.rpt 2>/dev/null || true

# detailed route and repair on extracted wires, each routing its changes with the start wires
# held; then the final files by the top's own stage script
$(ECO1)/route.stamp: $(ECO1)/groute.odb flow/hagg_eco1/route.tcl flow/hagg_eco1/held_route.tcl \
    flow/hagg_eco1/setup.tcl flow/hagg/setup.tcl $(LAYOUT_LIB) $(hagg_VIEWS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO1)/route.odb: $(ECO1)/route.stamp
	@$(call layout_script,hagg_eco1,flow/hagg_eco1/route.tcl,route)
	@grep -hE "^route: " $(ECO1)/logs/route.log
$(ECO1)/eco.stamp: $(ECO1)/route.odb flow/hagg_eco1/eco_stage.tcl flow/hagg_eco1/eco.tcl flow/hagg_eco1/held_route.tcl \
    flow/lib/timing_report.tcl flow/hagg_eco1/setup.tcl flow/hagg/setup.tcl $(LAYOUT_LIB) $(hagg_VIEWS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO1)/eco.odb: $(ECO1)/eco.stamp
	@$(call layout_script,hagg_eco1,flow/hagg_eco1/eco_stage.tcl,eco)
	@grep -hE "^eco: [0-9]|^eco: round" $(ECO1)/logs/eco.log
	@grep -hE "^(worst slack|tns)" $(ECO1)/reports/eco_timing.rpt 2>/dev/null || true
.PHONY: hagg_eco1-route hagg_eco1-eco
hagg_eco1-route: $(ECO1)/route.odb
hagg_eco1-eco: $(ECO1)/eco.odb
$(ECO1)/final.stamp: $(ECO1)/eco.odb flow/lib/final.tcl flow/lib/timing_report.tcl constraints/hagg_func.sdc \
    constraints/hagg_shift.sdc constraints/margins.sdc $(LAYOUT_LIB) flow/hagg_eco1/setup.tcl $(hagg_VIEWS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO1)/final.odb: $(ECO1)/final.stamp
	@$(call layout,hagg_eco1,final)
	@grep -hE "^(worst slack|tns)" $(ECO1)/reports/final_timing.rpt 2>/dev/null || true

$(ECO1)/abstract/views.stamp: $(ECO1)/final.odb flow/lib/abstract.tcl flow/lib/abstract_lef.tcl \
    constraints/hagg_func.sdc constraints/margins.sdc $(LAYOUT_LIB) $(hagg_VIEWS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO1)/abstract/hagg.lef $(ECO1)/abstract/hagg_ss.lib &: $(ECO1)/abstract/views.stamp
	@$(call layout,hagg_eco1,abstract,CORNER=SS,_ss)
$(ECO1)/abstract/hagg_ff.lib: $(ECO1)/abstract/views.stamp
	@$(call layout,hagg_eco1,abstract,CORNER=FF,_ff)
$(ECO1)/abstract/hagg_tt.lib: $(ECO1)/abstract/views.stamp
	@$(call layout,hagg_eco1,abstract,CORNER=TT,_tt)

$(ECO1)/final/sdc_%.stamp: $(ECO1)/final.odb flow/lib/mode_sdc.tcl flow/lib/sdc_check.tcl constraints/hagg_%.sdc \
    constraints/margins.sdc $(LAYOUT_LIB) $(hagg_VIEWS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO1)/final/hagg_%.sdc: $(ECO1)/final/sdc_%.stamp
	@$(call layout,hagg_eco1,mode_sdc,MODE=$*,_$*)
	@$(call layout,hagg_eco1,sdc_check,MODE=$* SDC_ROLE=project SDC=constraints/hagg_$*.sdc,_$*_project)
	@$(call layout,hagg_eco1,sdc_check,MODE=$* SDC_ROLE=handoff SDC=$@,_$*_handoff)
	@cmp -s $(ECO1)/reports/sdc_$*_project.rpt $(ECO1)/reports/sdc_$*_handoff.rpt \
	  || { diff $(ECO1)/reports/sdc_$*_{project,handoff}.rpt | head -20; \
	       echo "$@: slack differs from that under constraints/hagg_$*.sdc"; exit 1; }

$(ECO1)/final/hagg.png: $(ECO1)/final.odb flow/lib/picture.tcl $(BUCKET_LEF)
	@$(call picture,$(ECO1)/final/hagg.def,$@,0.2,$(BUCKET_LEF),M7 M8 M9 V7 V8)

# picture of the ECO's region, the new cells picked out
$(ECO1)/final/region.png: $(ECO1)/final.odb flow/hagg_eco1/picture.tcl $(BUCKET_LEF)
	@echo "picture: $@"
	@rm -f $@
	@BLOCK_LEFS="$(abspath $(BUCKET_LEF))" PICTURE_DEF=$(ECO1)/final/hagg.def START_CELLS=$(ECO1)/start_cells.txt \
	  PICTURE_AREA="190 0 440 50" PICTURE_RESOLUTION=0.1 PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  timeout $(STEP_TIMEOUT) openroad -no_init -gui flow/hagg_eco1/picture.tcl > $(ECO1)/logs/picture.log 2>&1 \
	  && test -s $@ || { tail -20 $(ECO1)/logs/picture.log; exit 1; }

$(ECO1)/final/gds.stamp: $(ECO1)/final.odb flow/lib/merge_gds.py $(KIT_STAMP) $(BUCKET_LEF) $(BUCKET)/final/hagg_bucket.gds FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(ECO1)/final/hagg.gds: $(ECO1)/final/gds.stamp
	@echo "gds: $@"
	@timeout $(STEP_TIMEOUT) $(PYTHON) flow/lib/merge_gds.py --def $(ECO1)/final/hagg.def --out $@ \
	  --tech $(KIT)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BUCKET_LEF) \
	  --gds $(CELL_GDS) $(BUCKET)/final/hagg_bucket.gds --allow-empty '(fakeram|fakeregfile).*' \
	  > $(ECO1)/logs/gds.log 2>&1 || { tail -20 $(ECO1)/logs/gds.log; exit 1; }
	@tail -1 $(ECO1)/logs/gds.log

# Speed grade 1.2 GHz (Plan, Speed grade 1.2 GHz)
# The grade's RTL is release 1.2's, rtl/ with ECO 1's patch, and then the grade's own patches,
# each named for the report line that calls for it.
GRADE_PATCHES := $(sort $(wildcard grade_1200/*.patch))
G_TOP_RTL := $(patsubst rtl/%,$(G_TOP)/src/rtl/%,$(TOP_RTL))

.PHONY: grade-src grade
grade-src: $(G_TOP)/src/ready
$(G_TOP)/src.stamp: $(TOP_RTL) $(wildcard tb/*.sv) $(ECO1_PATCHES) $(GRADE_PATCHES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(G_TOP)/src/ready: $(G_TOP)/src.stamp
	@echo "grade: patched sources in $(G_TOP)/src"
	@rm -rf $(G_TOP)/src && mkdir -p $(G_TOP)/src
	@cp -r rtl tb $(G_TOP)/src/
	@! grep -lE '^\+\+\+ b/rtl/hagg_(bucket|clock_gate|sram)' $(GRADE_PATCHES) /dev/null \
	  || { echo "grade: the patches above change the partition, whose layout is release 1.0's"; exit 1; }
	@$(foreach patch,$(ECO1_PATCHES) $(GRADE_PATCHES),patch -s -p1 -d $(G_TOP)/src < $(patch);)
	@touch $@

# the partition: release 1.0's netlist, whose cell area sizes the outline of the RTL freeze
$(G_BUCKET)/synth.stamp: $(BUCKET)/synth/hagg_bucket.v FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(G_BUCKET)/synth/hagg_bucket.v: $(G_BUCKET)/synth.stamp
	@echo "grade: release 1.0's partition netlist copied into $(G_BUCKET)/synth"
	@mkdir -p $(dir $@) && cp $(BUCKET)/synth/hagg_bucket.v $@
$(eval $(call gds_rule,hagg_bucket_1200,,0.1))

# the top: synthesized whole at 833 ps, then the top's layout steps
$(G_TOP)/synth.stamp: $(TOP_RTL) $(ECO1_PATCHES) $(GRADE_PATCHES) constraints/hagg_1200_func.sdc \
    constraints/margins.sdc tools/synth.tcl $(KIT_STAMP) $(G_BUCKET_LIB_SS) $(G_TOP)/src/ready FORCE
	@$(call stamp,$@,$(filter-out FORCE $(G_TOP)/src/ready,$^),$(LAYOUT_SETTINGS))
$(G_TOP)/synth/hagg.v: $(G_TOP)/synth.stamp
	@$(call synthesize_in,hagg,$(G_TOP_RTL),constraints/hagg_1200_func.sdc,SYNTH_BLOCK_LIBS=$(G_BUCKET_LIB_SS) SYNTH_BLACKBOXES=hagg_bucket SYNTH_KEEP_HIERARCHY=hagg_sweep_gather,$(G_TOP)/synth)

$(eval $(call gds_rule,hagg_1200,$(G_BUCKET_LEF) $(G_BUCKET)/final/hagg_bucket.gds,0.2,M7 M8 M9 V7 V8))

G_LATENCY := $(BUILD)/checks/insert_latency_1200.json
$(BUILD)/checks/insert_latency_1200.stamp: $(TOP_RTL) $(ECO1_PATCHES) $(GRADE_PATCHES) $(wildcard macros/*.sv) \
    scripts/insert_latency.py scripts/insert_latency_tb.sv scripts/hagg_harness.svh scripts/cell_models.py \
    $(KIT_STAMP) $(G_TOP)/src/ready FORCE
	@$(call stamp,$@,$(filter-out FORCE $(G_TOP)/src/ready,$^))
$(G_LATENCY): $(BUILD)/checks/insert_latency_1200.stamp
	python3 scripts/insert_latency.py --rtl $(G_TOP)/src/rtl --work $(BUILD)/checks/insert_latency_1200 --result $@

grade: $(G_BUCKET)/final/hagg_bucket.gds $(call views_of,hagg_bucket_1200) $(MODES:%=$(G_BUCKET)/final/hagg_bucket_%.sdc) \
  $(G_BUCKET)/final/hagg_bucket.png $(G_BUCKET)/final/spares.png $(G_TOP)/final/hagg.gds $(call views_of,hagg_1200) $(MODES:%=$(G_TOP)/final/hagg_%.sdc) \
  $(G_TOP)/final/hagg.png $(G_TOP)/final/spares.png

# sign-off of both grade configurations and the own checks on what they signed off, the spare
# report of each level among them (Plan, Spare cells)
SPARE_MIX := inv=2,buf=1,nand2=2,nor2=2,and2=1,or2=2,aoi21=1,oai21=1,aoi22=1,oai22=1,ao22=1,xor2=1,xnor2=1,flop=1
signoff-bucket-1200: $(G_BUCKET)/final/hagg_bucket.gds $(G_BUCKET)/final/hagg_bucket.png $(call views_of,hagg_bucket_1200) \
    $(MODES:%=$(G_BUCKET)/final/hagg_bucket_%.sdc)
	$(call signoff_run,hagg_bucket_1200)
	python3 scripts/check_floorplan.py $(G_BUCKET)/place.def --settings flow/hagg_bucket/setup.tcl \
	  --chains $(G_BUCKET)/reports/scan_chains.rpt
	scripts/scan_shift_sim --top hagg_bucket --netlist $(G_BUCKET)/final/hagg_bucket.v \
	  --chains $(G_BUCKET)/reports/scan_chains.rpt --work $(BUILD)/checks/scan_shift/hagg_bucket_1200
	python3 scripts/spare_report.py $(G_BUCKET)/final/hagg_bucket.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --min-share 1.5 --max-distance 20 --mix $(SPARE_MIX)

signoff-grade: signoff-bucket-1200 grade $(G_LATENCY) $(TOP)/final.odb
	python3 scripts/power_sources.py $(G_TOP)/final/hagg.def -o $(BUILD)/signoff/hagg_1200_power.toml
	@cmp -s $(BUILD)/signoff/hagg_1200_power.toml signoff/hagg_power.toml || \
	  { echo "signoff/hagg_power.toml does not match the grid of the grade's top"; exit 1; }
	$(call signoff_run,hagg_1200)
	python3 scripts/check_floorplan.py $(G_TOP)/place.def --settings flow/hagg/setup.tcl \
	  --chains $(G_TOP)/reports/scan_chains.rpt
	python3 scripts/vt_share.py $(G_TOP)/final/hagg.def $(G_BUCKET)/final/hagg_bucket.def:4
	python3 scripts/spare_report.py $(G_TOP)/final/hagg.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(G_BUCKET_LEF) \
	  --min-share 1.5 --max-distance 25 --mix $(SPARE_MIX)
	scripts/scan_shift_sim --top hagg --netlist $(G_TOP)/final/hagg.v --netlist $(G_BUCKET)/final/hagg_bucket.v \
	  --chains $(G_TOP)/reports/scan_chains.rpt --partition-chains $(G_BUCKET)/reports/scan_chains.rpt \
	  --work $(BUILD)/checks/scan_shift/hagg_1200
	scripts/xprop_check --netlist $(G_TOP)/final/hagg.v --netlist $(G_BUCKET)/final/hagg_bucket.v \
	  --work $(BUILD)/checks/xprop_1200
	$(call grade_flat_timing,hagg_1200,$(BUILD)/checks/flat_timing_1200)
	@$(MAKE) --no-print-directory pin-ir PIN_IR_ODB=$(G_TOP)/final.odb PIN_IR_CONFIG=signoff/hagg_1200.toml \
	  PIN_IR_SIGNOFF=$(BUILD)/signoff/hagg_1200 PIN_IR_PARTITION=$(BUILD)/signoff/hagg_bucket_1200 \
	  PIN_IR=$(BUILD)/checks/pin_ir_1200
	@$(MAKE) --no-print-directory overflow OVERFLOW=$(BUILD)/checks/overflow_1200 OVERFLOW_RTL="$(G_TOP_RTL)" \
	  OVERFLOW_BENCH="$(patsubst tb/%,$(G_TOP)/src/tb/%,$(BENCH_FILES))"

# flat timing of a grade top with the grade's partition: $(1) sign-off configuration, $(2) reports
grade_flat_timing = FLAT_REPORTS=$(2) FLAT_CONSTRAINTS=constraints/hagg_1200 \
  FLAT_TOP_NETLIST=$(BUILD)/signoff/$(1)/layout/final.v \
  FLAT_TOP_SPEF_SS=$(BUILD)/signoff/$(1)/parasitics/SS.spef FLAT_TOP_SPEF_FF=$(BUILD)/signoff/$(1)/parasitics/FF.spef \
  FLAT_PARTITION_NETLIST=$(BUILD)/signoff/hagg_bucket_1200/layout/final.v \
  FLAT_PARTITION_SPEF_SS=$(BUILD)/signoff/hagg_bucket_1200/parasitics/SS.spef \
  FLAT_PARTITION_SPEF_FF=$(BUILD)/signoff/hagg_bucket_1200/parasitics/FF.spef $(flat_timing)

# ECO 2: CTRL.sweep_hold, a metal-only change on the spared top of the 1.2 GHz grade
# (Plan, ECO 2). Its RTL and bench changes are patches, applied after ECO 1's.
ECO2 := $(BUILD)/hagg_eco2
ECO2_PATCHES := eco2/rtl.patch eco2/bench.patch
ECO2_RTL := $(patsubst rtl/%,$(ECO2)/src/rtl/%,$(TOP_RTL))

.PHONY: eco2-src
eco2-src: $(ECO2)/src/ready
$(ECO2)/src.stamp: $(TOP_RTL) $(wildcard tb/*.sv) $(ECO1_PATCHES) $(GRADE_PATCHES) $(ECO2_PATCHES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(ECO2)/src/ready: $(ECO2)/src.stamp
	@echo "eco2: patched sources in $(ECO2)/src"
	@rm -rf $(ECO2)/src && mkdir -p $(ECO2)/src
	@cp -r rtl tb $(ECO2)/src/
	@$(foreach patch,$(ECO1_PATCHES) $(GRADE_PATCHES) $(ECO2_PATCHES),patch -s -p1 -d $(ECO2)/src < $(patch);)
	@touch $@

hagg_eco2_LEFS := $(hagg_1200_LEFS)
hagg_eco2_LIBS_SS := $(hagg_1200_LIBS_SS)
hagg_eco2_LIBS_FF := $(hagg_1200_LIBS_FF)
hagg_eco2_LIBS_TT := $(hagg_1200_LIBS_TT)
ECO2_VIEWS := $(addprefix $(ECO2)/abstract/hagg,.lef _ss.lib _tt.lib _ff.lib)
ECO2_LIB := $(LAYOUT_LIB) flow/hagg_eco2/setup.tcl flow/hagg_1200/setup.tcl flow/hagg/setup.tcl $(hagg_1200_VIEWS)

.PHONY: eco2
eco2: $(ECO2)/synth/hagg.v $(ECO2)/final/hagg.gds $(ECO2_VIEWS) $(MODES:%=$(ECO2)/final/hagg_%.sdc) $(ECO2)/final/hagg.png \
  $(ECO2)/final/region.png

# the patched top synthesized whole at 833 ps: the reference of the equivalence checks
$(ECO2)/synth.stamp: $(TOP_RTL) $(ECO1_PATCHES) $(GRADE_PATCHES) $(ECO2_PATCHES) constraints/hagg_1200_func.sdc \
    constraints/margins.sdc tools/synth.tcl $(KIT_STAMP) $(G_BUCKET_LIB_SS) $(ECO2)/src/ready FORCE
	@$(call stamp,$@,$(filter-out FORCE $(ECO2)/src/ready,$^),$(LAYOUT_SETTINGS))
$(ECO2)/synth/hagg.v: $(ECO2)/synth.stamp
	@$(call synthesize_in,hagg,$(ECO2_RTL),constraints/hagg_1200_func.sdc,SYNTH_BLOCK_LIBS=$(G_BUCKET_LIB_SS) SYNTH_BLACKBOXES=hagg_bucket SYNTH_KEEP_HIERARCHY=hagg_sweep_gather,$(ECO2)/synth)

# the change mapped onto the spares of the grade's routed top
$(ECO2)/patch.tcl: $(G_TOP)/final.odb scripts/eco2_map.py
	@mkdir -p $(ECO2)/reports
	python3 scripts/eco2_map.py --netlist $(G_TOP)/final/hagg.v --def $(G_TOP)/final/hagg.def --lib $(SS_LIBS) \
	  --max-distance 60 --tcl $@ --report $(ECO2)/reports/patch.rpt

# the edit and its route, in metal alone; then the final files by the top's own stage script
$(ECO2)/eco.stamp: $(G_TOP)/final.odb $(ECO2)/patch.tcl flow/hagg_eco2/edit.tcl flow/hagg_eco1/held_route.tcl \
    flow/lib/timing_report.tcl $(ECO2_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO2)/eco.odb: $(ECO2)/eco.stamp
	@$(call layout_script,hagg_eco2,flow/hagg_eco2/edit.tcl,eco)
	@grep -hE "^eco: " $(ECO2)/logs/eco.log | tail -4
	@grep -hE "^(worst slack|tns)" $(ECO2)/reports/eco_timing.rpt 2>/dev/null || true
$(ECO2)/final.stamp: $(ECO2)/eco.odb flow/lib/final.tcl flow/lib/timing_report.tcl constraints/hagg_1200_func.sdc \
    constraints/hagg_1200_shift.sdc constraints/margins.sdc $(ECO2_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO2)/final.odb: $(ECO2)/final.stamp
	@$(call layout,hagg_eco2,final)
	@grep -hE "^(worst slack|tns)" $(ECO2)/reports/final_timing.rpt 2>/dev/null || true

$(ECO2)/abstract/views.stamp: $(ECO2)/final.odb flow/lib/abstract.tcl flow/lib/abstract_lef.tcl \
    constraints/hagg_1200_func.sdc constraints/margins.sdc $(ECO2_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO2)/abstract/hagg.lef $(ECO2)/abstract/hagg_ss.lib &: $(ECO2)/abstract/views.stamp
	@$(call layout,hagg_eco2,abstract,CORNER=SS,_ss)
$(ECO2)/abstract/hagg_ff.lib: $(ECO2)/abstract/views.stamp
	@$(call layout,hagg_eco2,abstract,CORNER=FF,_ff)
$(ECO2)/abstract/hagg_tt.lib: $(ECO2)/abstract/views.stamp
	@$(call layout,hagg_eco2,abstract,CORNER=TT,_tt)

$(ECO2)/final/sdc_%.stamp: $(ECO2)/final.odb flow/lib/mode_sdc.tcl flow/lib/sdc_check.tcl constraints/hagg_1200_%.sdc \
    constraints/margins.sdc $(ECO2_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO2)/final/hagg_%.sdc: $(ECO2)/final/sdc_%.stamp
	@$(call layout,hagg_eco2,mode_sdc,MODE=$*,_$*)
	@$(call layout,hagg_eco2,sdc_check,MODE=$* SDC_ROLE=project SDC=constraints/hagg_1200_$*.sdc,_$*_project)
	@$(call layout,hagg_eco2,sdc_check,MODE=$* SDC_ROLE=handoff SDC=$@,_$*_handoff)
	@cmp -s $(ECO2)/reports/sdc_$*_project.rpt $(ECO2)/reports/sdc_$*_handoff.rpt \
	  || { diff $(ECO2)/reports/sdc_$*_{project,handoff}.rpt | head -20; \
	       echo "$@: slack differs from that under constraints/hagg_1200_$*.sdc"; exit 1; }

top_of_hagg_eco2 := hagg

# pictures of the spares: every cluster of the grade's top, and the ECO's region with the spares
# that it took in a second colour
# spare_picture: $(1) DEF, $(2) PNG, $(3) microns a pixel, $(4) further environment, $(5) LEF of its
# hardened blocks
# The GUI exits with 0 after an error too, so the picture must exist afterwards.
spare_picture = echo "picture: $(2)"; rm -f $(2); BLOCK_LEFS="$(abspath $(5))" PICTURE_DEF=$(1) PICTURE=$(abspath $(2)) \
  PICTURE_RESOLUTION=$(3) PICTURE_HIDDEN_LAYERS="M7 M8 M9 V7 V8" $(4) QT_QPA_PLATFORM=offscreen \
  timeout $(STEP_TIMEOUT) openroad -no_init -gui flow/lib/spare_picture.tcl > $(2:.png=.log) 2>&1 \
  && test -s $(2) || { tail -20 $(2:.png=.log); exit 1; }
$(G_TOP)/final/spares.png: $(G_TOP)/final.odb flow/lib/spare_picture.tcl $(G_BUCKET_LEF)
	@$(call spare_picture,$(G_TOP)/final/hagg.def,$@,0.2,,$(G_BUCKET_LEF))
$(G_BUCKET)/final/spares.png: $(G_BUCKET)/final.odb flow/lib/spare_picture.tcl
	@$(call spare_picture,$(G_BUCKET)/final/hagg_bucket.def,$@,0.05)
ECO2_PICTURE_AREA := 150 0 330 50
$(ECO2)/final/region.png: $(ECO2)/final.odb $(ECO2)/patch.tcl flow/lib/spare_picture.tcl $(G_BUCKET_LEF)
	@$(call spare_picture,$(ECO2)/final/hagg.def,$@,0.1,TAKEN_SPARES=$(ECO2)/patch.tcl PICTURE_AREA="$(ECO2_PICTURE_AREA)",$(G_BUCKET_LEF))
$(eval $(call gds_rule,hagg_eco2,$(G_BUCKET_LEF) $(G_BUCKET)/final/hagg_bucket.gds,0.2,M7 M8 M9 V7 V8))

ECO2_LATENCY := $(BUILD)/checks/insert_latency_eco2.json
$(BUILD)/checks/insert_latency_eco2.stamp: $(TOP_RTL) $(ECO1_PATCHES) $(GRADE_PATCHES) $(ECO2_PATCHES) $(wildcard macros/*.sv) \
    scripts/insert_latency.py scripts/insert_latency_tb.sv scripts/hagg_harness.svh scripts/cell_models.py \
    $(KIT_STAMP) $(ECO2)/src/ready FORCE
	@$(call stamp,$@,$(filter-out FORCE $(ECO2)/src/ready,$^))
$(ECO2_LATENCY): $(BUILD)/checks/insert_latency_eco2.stamp
	python3 scripts/insert_latency.py --rtl $(ECO2)/src/rtl --work $(BUILD)/checks/insert_latency_eco2 --result $@

# the masks that ECO 2 rewrote, by a comparison of the base's and the ECO's DEF layer by layer
$(ECO2)/reports/changed_layers.txt: $(ECO2)/final.odb $(G_TOP)/final.odb scripts/changed_layers.py
	python3 scripts/changed_layers.py $(G_TOP)/final/hagg.def $(ECO2)/final/hagg.def --lef $(TECH_LEF) \
	  --out $@ > $(ECO2)/reports/changed_layers.rpt || { tail -5 $(ECO2)/reports/changed_layers.rpt; exit 1; }
	@tail -1 $(ECO2)/reports/changed_layers.rpt

# ECO 2's top: sign-off and the own checks of the grade's top
signoff-eco2: signoff-bucket-1200 eco2 $(ECO2_LATENCY) $(ECO2)/reports/changed_layers.txt
	python3 scripts/power_sources.py $(ECO2)/final/hagg.def -o $(BUILD)/signoff/hagg_eco2_power.toml
	@cmp -s $(BUILD)/signoff/hagg_eco2_power.toml signoff/hagg_power.toml || \
	  { echo "signoff/hagg_power.toml does not match the grid of ECO 2's top"; exit 1; }
	$(call signoff_run,hagg_eco2)
	python3 scripts/vt_share.py $(ECO2)/final/hagg.def $(G_BUCKET)/final/hagg_bucket.def:4
	scripts/scan_shift_sim --top hagg --netlist $(ECO2)/final/hagg.v --netlist $(G_BUCKET)/final/hagg_bucket.v \
	  --chains $(G_TOP)/reports/scan_chains.rpt --partition-chains $(G_BUCKET)/reports/scan_chains.rpt \
	  --work $(BUILD)/checks/scan_shift/hagg_eco2
	scripts/xprop_check --netlist $(ECO2)/final/hagg.v --netlist $(G_BUCKET)/final/hagg_bucket.v \
	  --work $(BUILD)/checks/xprop_eco2
	$(call grade_flat_timing,hagg_eco2,$(BUILD)/checks/flat_timing_eco2)
	@$(MAKE) --no-print-directory pin-ir PIN_IR_ODB=$(ECO2)/final.odb PIN_IR_CONFIG=signoff/hagg_eco2.toml \
	  PIN_IR_SIGNOFF=$(BUILD)/signoff/hagg_eco2 PIN_IR_PARTITION=$(BUILD)/signoff/hagg_bucket_1200 \
	  PIN_IR=$(BUILD)/checks/pin_ir_eco2
	@$(MAKE) --no-print-directory overflow OVERFLOW=$(BUILD)/checks/overflow_eco2 OVERFLOW_RTL="$(ECO2_RTL)" \
	  OVERFLOW_BENCH="$(patsubst tb/%,$(ECO2)/src/tb/%,$(BENCH_FILES))"

# ECO 3: the reset mend, on the hand-off top of each grade (Plan, ECO 3). Its RTL and bench
# changes are patches, applied after those of the top that it starts from.
ECO3_PATCHES := eco3/rtl.patch eco3/bench.patch
ECO3_RTL_PATCHES := eco/rtl.patch eco3/rtl.patch
ECO3G_RTL_PATCHES := eco/rtl.patch $(GRADE_PATCHES) eco2/rtl.patch eco3/rtl.patch
ECO3_SPARE_LIBS := $(SS_LIBS)

# patched sources: $(1) folder, $(2) patches in order
define eco3_src_rule
$(1)/src.stamp: $(TOP_RTL) $(wildcard tb/*.sv) $(2) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^))
$(1)/src/ready: $(1)/src.stamp
	@echo "eco3: patched sources in $(1)/src"
	@rm -rf $(1)/src && mkdir -p $(1)/src
	@cp -r rtl tb $(1)/src/
	@$(foreach patch,$(2),patch -s -p1 -d $(1)/src < $(patch);)
	@touch $$@
endef

# views and plain SDC of an ECO's top: $(1) block, $(2) its func SDC, $(3) its shift SDC, $(4) inputs
define eco3_views_rule
$(BUILD)/$(1)/abstract/views.stamp: $(BUILD)/$(1)/final.odb flow/lib/abstract.tcl flow/lib/abstract_lef.tcl \
    $(2) constraints/margins.sdc $(4) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(LAYOUT_SETTINGS))
$(BUILD)/$(1)/abstract/hagg.lef $(BUILD)/$(1)/abstract/hagg_ss.lib &: $(BUILD)/$(1)/abstract/views.stamp
	@$$(call layout,$(1),abstract,CORNER=SS,_ss)
$(BUILD)/$(1)/abstract/hagg_ff.lib: $(BUILD)/$(1)/abstract/views.stamp
	@$$(call layout,$(1),abstract,CORNER=FF,_ff)
$(BUILD)/$(1)/abstract/hagg_tt.lib: $(BUILD)/$(1)/abstract/views.stamp
	@$$(call layout,$(1),abstract,CORNER=TT,_tt)
$(BUILD)/$(1)/final/sdc_func.stamp: $(BUILD)/$(1)/final.odb flow/lib/mode_sdc.tcl flow/lib/sdc_check.tcl $(2) \
    constraints/margins.sdc $(4) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(LAYOUT_SETTINGS))
$(BUILD)/$(1)/final/sdc_shift.stamp: $(BUILD)/$(1)/final.odb flow/lib/mode_sdc.tcl flow/lib/sdc_check.tcl $(3) \
    constraints/margins.sdc $(4) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(LAYOUT_SETTINGS))
$(BUILD)/$(1)/final/hagg_func.sdc: $(BUILD)/$(1)/final/sdc_func.stamp
	@$$(call eco3_mode_sdc,$(1),func,$(2))
$(BUILD)/$(1)/final/hagg_shift.sdc: $(BUILD)/$(1)/final/sdc_shift.stamp
	@$$(call eco3_mode_sdc,$(1),shift,$(3))
endef
# $(1) block, $(2) mode, $(3) the project's SDC of that mode
eco3_mode_sdc = $(call layout,$(1),mode_sdc,MODE=$(2),_$(2)); \
  $(call layout,$(1),sdc_check,MODE=$(2) SDC_ROLE=project SDC=$(3),_$(2)_project); \
  $(call layout,$(1),sdc_check,MODE=$(2) SDC_ROLE=handoff SDC=$(BUILD)/$(1)/final/hagg_$(2).sdc,_$(2)_handoff); \
  cmp -s $(BUILD)/$(1)/reports/sdc_$(2)_project.rpt $(BUILD)/$(1)/reports/sdc_$(2)_handoff.rpt \
    || { diff $(BUILD)/$(1)/reports/sdc_$(2)_{project,handoff}.rpt | head -20; \
         echo "$(BUILD)/$(1)/final/hagg_$(2).sdc: slack differs from that under $(3)"; exit 1; }

# 1.06 GHz: new cells on ECO 1's routed top
ECO3 := $(BUILD)/hagg_eco3
ECO3_CHAIN := $(ECO1_PATCHES) $(ECO3_PATCHES)
ECO3_RTL := $(patsubst rtl/%,$(ECO3)/src/rtl/%,$(TOP_RTL))
hagg_eco3_LEFS := $(hagg_LEFS)
hagg_eco3_LIBS_SS := $(hagg_LIBS_SS)
hagg_eco3_LIBS_FF := $(hagg_LIBS_FF)
hagg_eco3_LIBS_TT := $(hagg_LIBS_TT)
top_of_hagg_eco3 := hagg
ECO3_LIB := $(LAYOUT_LIB) flow/hagg_eco3/setup.tcl flow/hagg/setup.tcl constraints/hagg_eco3_func.sdc \
  constraints/hagg_func.sdc $(hagg_VIEWS)
$(eval $(call eco3_src_rule,$(ECO3),$(ECO3_CHAIN)))

.PHONY: eco3 eco3-1200 eco3-src eco3-1200-src
eco3-src: $(ECO3)/src/ready
eco3: $(ECO3)/synth/hagg.v $(ECO3)/final/hagg.gds $(addprefix $(ECO3)/abstract/hagg,.lef _ss.lib _tt.lib _ff.lib) \
  $(MODES:%=$(ECO3)/final/hagg_%.sdc) $(ECO3)/final/hagg.png $(ECO3)/final/region.png

$(ECO3)/synth.stamp: $(TOP_RTL) $(ECO3_RTL_PATCHES) constraints/hagg_func.sdc constraints/margins.sdc tools/synth.tcl \
    $(KIT_STAMP) $(BUCKET_LIB_SS) $(ECO3)/src/ready FORCE
	@$(call stamp,$@,$(filter-out FORCE $(ECO3)/src/ready,$^),$(LAYOUT_SETTINGS))
$(ECO3)/synth/hagg.v: $(ECO3)/synth.stamp
	@$(call synthesize_in,hagg,$(ECO3_RTL),constraints/hagg_func.sdc,SYNTH_BLOCK_LIBS=$(BUCKET_LIB_SS) SYNTH_BLACKBOXES=hagg_bucket SYNTH_KEEP_HIERARCHY=hagg_sweep_gather,$(ECO3)/synth)

$(ECO3)/patch.tcl: $(ECO1)/final.odb scripts/eco3_map.py scripts/eco2_map.py
	@mkdir -p $(ECO3)/reports
	python3 scripts/eco3_map.py --netlist $(ECO1)/final/hagg.v --def $(ECO1)/final/hagg.def --lib $(SS_LIBS) \
	  --chains $(ECO1)/reports/scan_chains.rpt --chains-out $(ECO3)/reports/scan_chains.rpt \
	  --tcl $@ --report $(ECO3)/reports/patch.rpt

# the edit to global route, then ECO 1's held route and repair, and the top's final stage
$(ECO3)/groute.stamp: $(ECO1)/final.odb $(ECO3)/patch.tcl flow/hagg_eco3/edit.tcl flow/lib/timing_report.tcl \
    $(ECO3_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO3)/groute.odb: $(ECO3)/groute.stamp
	@$(call layout_script,hagg_eco3,flow/hagg_eco3/edit.tcl,edit)
	@grep -hE "^eco: [0-9]" $(ECO3)/logs/edit.log
$(ECO3)/route.stamp: $(ECO3)/groute.odb flow/hagg_eco1/route.tcl flow/hagg_eco1/held_route.tcl $(ECO3_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO3)/route.odb: $(ECO3)/route.stamp
	@$(call layout_script,hagg_eco3,flow/hagg_eco1/route.tcl,route)
	@grep -hE "^route: " $(ECO3)/logs/route.log
$(ECO3)/eco.stamp: $(ECO3)/route.odb flow/hagg_eco1/eco_stage.tcl flow/hagg_eco1/eco.tcl flow/hagg_eco1/held_route.tcl \
    flow/lib/timing_report.tcl $(ECO3_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO3)/eco.odb: $(ECO3)/eco.stamp
	@$(call layout_script,hagg_eco3,flow/hagg_eco1/eco_stage.tcl,eco)
	@grep -hE "^eco: [0-9]|^eco: round" $(ECO3)/logs/eco.log
	@grep -hE "^(worst slack|tns)" $(ECO3)/reports/eco_timing.rpt 2>/dev/null || true
$(ECO3)/final.stamp: $(ECO3)/eco.odb flow/lib/final.tcl flow/lib/timing_report.tcl constraints/hagg_eco3_shift.sdc constraints/hagg_shift.sdc \
    constraints/margins.sdc $(ECO3_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO3)/final.odb: $(ECO3)/final.stamp
	@$(call layout,hagg_eco3,final)
	@grep -hE "^(worst slack|tns)" $(ECO3)/reports/final_timing.rpt 2>/dev/null || true
.PHONY: hagg_eco3-groute hagg_eco3-route hagg_eco3-eco
hagg_eco3-groute: $(ECO3)/groute.odb
hagg_eco3-route: $(ECO3)/route.odb
hagg_eco3-eco: $(ECO3)/eco.odb

$(eval $(call eco3_views_rule,hagg_eco3,constraints/hagg_eco3_func.sdc,constraints/hagg_eco3_shift.sdc,$(ECO3_LIB)))

# the strip with the ports and the register port, the new cells picked out
ECO3_PICTURE_AREA := 0 0 450 50
$(ECO3)/final/region.png: $(ECO3)/final.odb flow/hagg_eco1/picture.tcl $(BUCKET_LEF)
	@echo "picture: $@"
	@rm -f $@
	@BLOCK_LEFS="$(abspath $(BUCKET_LEF))" PICTURE_DEF=$(ECO3)/final/hagg.def START_CELLS=$(ECO3)/start_cells.txt \
	  PICTURE_AREA="$(ECO3_PICTURE_AREA)" PICTURE_RESOLUTION=0.18 PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  timeout $(STEP_TIMEOUT) openroad -no_init -gui flow/hagg_eco1/picture.tcl > $(ECO3)/logs/picture.log 2>&1 \
	  && test -s $@ || { tail -20 $(ECO3)/logs/picture.log; exit 1; }
$(eval $(call gds_rule,hagg_eco3,$(BUCKET_LEF) $(BUCKET)/final/hagg_bucket.gds,0.2,M7 M8 M9 V7 V8))

ECO3_LATENCY := $(BUILD)/checks/insert_latency_eco3.json
$(BUILD)/checks/insert_latency_eco3.stamp: $(TOP_RTL) $(ECO3_RTL_PATCHES) $(wildcard macros/*.sv) scripts/insert_latency.py \
    scripts/insert_latency_tb.sv scripts/hagg_harness.svh scripts/cell_models.py $(KIT_STAMP) $(ECO3)/src/ready FORCE
	@$(call stamp,$@,$(filter-out FORCE $(ECO3)/src/ready,$^))
$(ECO3_LATENCY): $(BUILD)/checks/insert_latency_eco3.stamp
	python3 scripts/insert_latency.py --rtl $(ECO3)/src/rtl --work $(BUILD)/checks/insert_latency_eco3 --result $@

signoff-eco3: signoff-bucket eco3 $(ECO3_LATENCY)
	python3 scripts/power_sources.py $(ECO3)/final/hagg.def -o $(BUILD)/signoff/hagg_eco3_power.toml
	@cmp -s $(BUILD)/signoff/hagg_eco3_power.toml signoff/hagg_power.toml || \
	  { echo "signoff/hagg_power.toml does not match the grid of ECO 3's top"; exit 1; }
	$(call signoff_run,hagg_eco3)
	python3 scripts/check_floorplan.py $(ECO3)/groute.def --settings flow/hagg/setup.tcl \
	  --chains $(ECO3)/reports/scan_chains.rpt
	python3 scripts/vt_share.py $(ECO3)/final/hagg.def $(BUCKET)/final/hagg_bucket.def:4
	scripts/scan_shift_sim --top hagg --netlist $(ECO3)/final/hagg.v --netlist $(BUCKET)/final/hagg_bucket.v \
	  --chains $(ECO3)/reports/scan_chains.rpt --partition-chains $(BUCKET)/reports/scan_chains.rpt \
	  --work $(BUILD)/checks/scan_shift/hagg_eco3
	scripts/xprop_check --netlist $(ECO3)/final/hagg.v --netlist $(BUCKET)/final/hagg_bucket.v \
	  --work $(BUILD)/checks/xprop_eco3
	FLAT_REPORTS=$(BUILD)/checks/flat_timing_eco3 FLAT_CONSTRAINTS=constraints/hagg_eco3 \
	  FLAT_TOP_NETLIST=$(BUILD)/signoff/hagg_eco3/layout/final.v \
	  FLAT_TOP_SPEF_SS=$(BUILD)/signoff/hagg_eco3/parasitics/SS.spef \
	  FLAT_TOP_SPEF_FF=$(BUILD)/signoff/hagg_eco3/parasitics/FF.spef $(flat_timing)
	@$(MAKE) --no-print-directory pin-ir PIN_IR_ODB=$(ECO3)/final.odb PIN_IR_CONFIG=signoff/hagg_eco3.toml \
	  PIN_IR_SIGNOFF=$(BUILD)/signoff/hagg_eco3 PIN_IR=$(BUILD)/checks/pin_ir_eco3
	@$(MAKE) --no-print-directory overflow OVERFLOW=$(BUILD)/checks/overflow_eco3 OVERFLOW_RTL="$(ECO3_RTL)" \
	  OVERFLOW_BENCH="$(patsubst tb/%,$(ECO3)/src/tb/%,$(BENCH_FILES))"

# 1.2 GHz: spare cells of ECO 2's routed top, in metal alone
ECO3G := $(BUILD)/hagg_eco3_1200
ECO3G_CHAIN := $(ECO1_PATCHES) $(GRADE_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES)
ECO3G_RTL := $(patsubst rtl/%,$(ECO3G)/src/rtl/%,$(TOP_RTL))
hagg_eco3_1200_LEFS := $(hagg_1200_LEFS)
hagg_eco3_1200_LIBS_SS := $(hagg_1200_LIBS_SS)
hagg_eco3_1200_LIBS_FF := $(hagg_1200_LIBS_FF)
hagg_eco3_1200_LIBS_TT := $(hagg_1200_LIBS_TT)
top_of_hagg_eco3_1200 := hagg
ECO3G_LIB := $(LAYOUT_LIB) flow/hagg_eco3_1200/setup.tcl flow/hagg_1200/setup.tcl flow/hagg/setup.tcl \
  constraints/hagg_eco3_1200_func.sdc constraints/hagg_1200_func.sdc $(hagg_1200_VIEWS)
$(eval $(call eco3_src_rule,$(ECO3G),$(ECO3G_CHAIN)))

eco3-1200-src: $(ECO3G)/src/ready
eco3-1200: $(ECO3G)/synth/hagg.v $(ECO3G)/final/hagg.gds $(addprefix $(ECO3G)/abstract/hagg,.lef _ss.lib _tt.lib _ff.lib) \
  $(MODES:%=$(ECO3G)/final/hagg_%.sdc) $(ECO3G)/final/hagg.png $(ECO3G)/final/region.png

$(ECO3G)/synth.stamp: $(TOP_RTL) $(ECO3G_RTL_PATCHES) constraints/hagg_1200_func.sdc constraints/margins.sdc tools/synth.tcl \
    $(KIT_STAMP) $(G_BUCKET_LIB_SS) $(ECO3G)/src/ready FORCE
	@$(call stamp,$@,$(filter-out FORCE $(ECO3G)/src/ready,$^),$(LAYOUT_SETTINGS))
$(ECO3G)/synth/hagg.v: $(ECO3G)/synth.stamp
	@$(call synthesize_in,hagg,$(ECO3G_RTL),constraints/hagg_1200_func.sdc,SYNTH_BLOCK_LIBS=$(G_BUCKET_LIB_SS) SYNTH_BLACKBOXES=hagg_bucket SYNTH_KEEP_HIERARCHY=hagg_sweep_gather,$(ECO3G)/synth)

# The router found no access to the output of the AND2 of cluster 33, by the south edge, among
# the held wires (run eco3g-03).
ECO3G_EXCLUDED := spare_c33_and2_0
$(ECO3G)/patch.tcl: $(ECO2)/final.odb scripts/eco3_map.py scripts/eco2_map.py
	@mkdir -p $(ECO3G)/reports
	python3 scripts/eco3_map.py --spares --netlist $(ECO2)/final/hagg.v --def $(ECO2)/final/hagg.def --lib $(SS_LIBS) \
	  --max-distance 60 --max-layer 7 --exclude $(ECO3G_EXCLUDED) --tcl $@ --report $(ECO3G)/reports/patch.rpt

# the edit and its route on the signal layers, by ECO 2's method; then the top's final stage
$(ECO3G)/eco.stamp: $(ECO2)/final.odb $(ECO3G)/patch.tcl flow/hagg_eco2/edit.tcl flow/hagg_eco1/held_route.tcl \
    flow/lib/timing_report.tcl $(ECO3G_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO3G)/eco.odb: $(ECO3G)/eco.stamp
	@$(call layout_script,hagg_eco3_1200,flow/hagg_eco2/edit.tcl,eco)
	@grep -hE "^eco: " $(ECO3G)/logs/eco.log | tail -4
	@grep -hE "^(worst slack|tns)" $(ECO3G)/reports/eco_timing.rpt 2>/dev/null || true
$(ECO3G)/final.stamp: $(ECO3G)/eco.odb flow/lib/final.tcl flow/lib/timing_report.tcl constraints/hagg_eco3_1200_shift.sdc constraints/hagg_1200_shift.sdc \
    constraints/margins.sdc $(ECO3G_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(ECO3G)/final.odb: $(ECO3G)/final.stamp
	@$(call layout,hagg_eco3_1200,final)
	@grep -hE "^(worst slack|tns)" $(ECO3G)/reports/final_timing.rpt 2>/dev/null || true

$(eval $(call eco3_views_rule,hagg_eco3_1200,constraints/hagg_eco3_1200_func.sdc,constraints/hagg_eco3_1200_shift.sdc,$(ECO3G_LIB)))
$(eval $(call gds_rule,hagg_eco3_1200,$(G_BUCKET_LEF) $(G_BUCKET)/final/hagg_bucket.gds,0.2,M7 M8 M9 V7 V8))
$(ECO3G)/final/region.png: $(ECO3G)/final.odb $(ECO3G)/patch.tcl flow/lib/spare_picture.tcl $(G_BUCKET_LEF)
	@$(call spare_picture,$(ECO3G)/final/hagg.def,$@,0.18,TAKEN_SPARES=$(ECO3G)/patch.tcl PICTURE_AREA="$(ECO3_PICTURE_AREA)",$(G_BUCKET_LEF))

ECO3G_LATENCY := $(BUILD)/checks/insert_latency_eco3_1200.json
$(BUILD)/checks/insert_latency_eco3_1200.stamp: $(TOP_RTL) $(ECO3G_RTL_PATCHES) $(wildcard macros/*.sv) scripts/insert_latency.py \
    scripts/insert_latency_tb.sv scripts/hagg_harness.svh scripts/cell_models.py $(KIT_STAMP) $(ECO3G)/src/ready FORCE
	@$(call stamp,$@,$(filter-out FORCE $(ECO3G)/src/ready,$^))
$(ECO3G_LATENCY): $(BUILD)/checks/insert_latency_eco3_1200.stamp
	python3 scripts/insert_latency.py --rtl $(ECO3G)/src/rtl --work $(BUILD)/checks/insert_latency_eco3_1200 --result $@

# the masks that ECO 3 rewrote on the grade, against ECO 2's top
$(ECO3G)/reports/changed_layers.txt: $(ECO3G)/final.odb $(ECO2)/final.odb scripts/changed_layers.py
	python3 scripts/changed_layers.py $(ECO2)/final/hagg.def $(ECO3G)/final/hagg.def --lef $(TECH_LEF) \
	  --out $@ > $(ECO3G)/reports/changed_layers.rpt || { tail -5 $(ECO3G)/reports/changed_layers.rpt; exit 1; }
	@tail -1 $(ECO3G)/reports/changed_layers.rpt

signoff-eco3-1200: signoff-bucket-1200 eco3-1200 $(ECO3G_LATENCY) $(ECO3G)/reports/changed_layers.txt
	python3 scripts/power_sources.py $(ECO3G)/final/hagg.def -o $(BUILD)/signoff/hagg_eco3_1200_power.toml
	@cmp -s $(BUILD)/signoff/hagg_eco3_1200_power.toml signoff/hagg_power.toml || \
	  { echo "signoff/hagg_power.toml does not match the grid of ECO 3's top of the grade"; exit 1; }
	$(call signoff_run,hagg_eco3_1200)
	python3 scripts/vt_share.py $(ECO3G)/final/hagg.def $(G_BUCKET)/final/hagg_bucket.def:4
	scripts/scan_shift_sim --top hagg --netlist $(ECO3G)/final/hagg.v --netlist $(G_BUCKET)/final/hagg_bucket.v \
	  --chains $(G_TOP)/reports/scan_chains.rpt --partition-chains $(G_BUCKET)/reports/scan_chains.rpt \
	  --work $(BUILD)/checks/scan_shift/hagg_eco3_1200
	scripts/xprop_check --netlist $(ECO3G)/final/hagg.v --netlist $(G_BUCKET)/final/hagg_bucket.v \
	  --work $(BUILD)/checks/xprop_eco3_1200
	FLAT_REPORTS=$(BUILD)/checks/flat_timing_eco3_1200 FLAT_CONSTRAINTS=constraints/hagg_eco3_1200 \
	  FLAT_TOP_NETLIST=$(BUILD)/signoff/hagg_eco3_1200/layout/final.v \
	  FLAT_TOP_SPEF_SS=$(BUILD)/signoff/hagg_eco3_1200/parasitics/SS.spef \
	  FLAT_TOP_SPEF_FF=$(BUILD)/signoff/hagg_eco3_1200/parasitics/FF.spef \
	  FLAT_PARTITION_NETLIST=$(BUILD)/signoff/hagg_bucket_1200/layout/final.v \
	  FLAT_PARTITION_SPEF_SS=$(BUILD)/signoff/hagg_bucket_1200/parasitics/SS.spef \
	  FLAT_PARTITION_SPEF_FF=$(BUILD)/signoff/hagg_bucket_1200/parasitics/FF.spef $(flat_timing)
	@$(MAKE) --no-print-directory pin-ir PIN_IR_ODB=$(ECO3G)/final.odb PIN_IR_CONFIG=signoff/hagg_eco3_1200.toml \
	  PIN_IR_SIGNOFF=$(BUILD)/signoff/hagg_eco3_1200 PIN_IR_PARTITION=$(BUILD)/signoff/hagg_bucket_1200 \
	  PIN_IR=$(BUILD)/checks/pin_ir_eco3_1200
	@$(MAKE) --no-print-directory overflow OVERFLOW=$(BUILD)/checks/overflow_eco3_1200 OVERFLOW_RTL="$(ECO3G_RTL)" \
	  OVERFLOW_BENCH="$(patsubst tb/%,$(ECO3G)/src/tb/%,$(BENCH_FILES))"

# insert latency of the RTL, kept for the hand-off's manifest
LATENCY := $(BUILD)/checks/insert_latency.json
$(BUILD)/checks/insert_latency.stamp: $(TOP_RTL) $(wildcard macros/*.sv) scripts/insert_latency.py \
    scripts/insert_latency_tb.sv scripts/hagg_harness.svh scripts/cell_models.py $(KIT_STAMP) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(LATENCY): $(BUILD)/checks/insert_latency.stamp
	python3 scripts/insert_latency.py --work $(BUILD)/checks/insert_latency --result $@

ECO1_LATENCY := $(BUILD)/checks/insert_latency_eco1.json
$(BUILD)/checks/insert_latency_eco1.stamp: $(TOP_RTL) eco/rtl.patch $(wildcard macros/*.sv) scripts/insert_latency.py \
    scripts/insert_latency_tb.sv scripts/hagg_harness.svh scripts/cell_models.py $(KIT_STAMP) $(ECO1)/src/ready FORCE
	@$(call stamp,$@,$(filter-out FORCE $(ECO1)/src/ready,$^))
$(ECO1_LATENCY): $(BUILD)/checks/insert_latency_eco1.stamp
	python3 scripts/insert_latency.py --rtl $(ECO1)/src/rtl --work $(BUILD)/checks/insert_latency_eco1 --result $@

# What chip integration takes from each level of each grade, and a manifest with their checksums,
# the grade, the commit, the run and the figures of sign-off. RUN names the run; the build
# folder's name by default.
HANDOFF := $(BUILD)/handoff
HANDOFF_1200 := $(BUILD)/handoff_1200
RUN = $(notdir $(realpath $(BUILD)))
# the recorded layout run of each level that the build makes again
LAYOUT_RUNS := hagg_bucket bucket-09, hagg eco3-05 (ECO 3 on eco1-09)
LAYOUT_RUNS_1200 := hagg_bucket bucket1200-e, hagg eco3g-07 (ECO 3 on eco2-07, ECO 2 on top1200-15)
# $(1) level, $(2) its folder
level_files = $(addprefix $(2)/final/$(1),.gds .def .v .spef $(MODES:%=_%.sdc)) \
  $(addprefix $(2)/abstract/$(1),.lef _ss.lib _tt.lib _ff.lib)
tree_state = $(shell git rev-parse HEAD) $(shell git status --porcelain | sha256sum)

$(BUILD)/signoff/%/report.json:
	@echo "$@ is missing: make signoff writes the reports whose figures the hand-off records"; exit 1

# $(1) hand-off folder, $(2) partition's folder, $(3) top's folder, $(4) partition's sign-off
# configuration, $(5) top's, $(6) insert latency result, $(7) grade, $(8) layout runs, $(9) further
# options of the manifest, $(10) further inputs
define handoff_rule
$(1).stamp: $(2)/final.odb $(call level_files,hagg_bucket,$(2)) $(3)/final.odb $(call level_files,hagg,$(3)) \
    scripts/kit_setup.py scripts/handoff_manifest.py $(BUILD)/signoff/$(4)/report.json \
    $(BUILD)/signoff/$(5)/report.json $(6) $(10) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$$(RUN) $$(tree_state))
$(1)/manifest.txt: $(1).stamp
	@echo "handoff: $(1)"
	@rm -rf $(1) $(1).new
	@mkdir -p $(1).new/hagg_bucket $(1).new/hagg
	@cp $(2)/final.odb $(1).new/hagg_bucket/hagg_bucket.odb
	@cp $(call level_files,hagg_bucket,$(2)) $(1).new/hagg_bucket/
	@cp $(3)/final.odb $(1).new/hagg/hagg.odb
	@cp $(call level_files,hagg,$(3)) $(1).new/hagg/
	@cp scripts/kit_setup.py $(1).new/
	@python3 scripts/handoff_manifest.py --folder $(1).new --run "$$(RUN)" --grade "$(7)" --layouts "$(8)" \
	  --signoff hagg_bucket=$(BUILD)/signoff/$(4)/report.json --signoff hagg=$(BUILD)/signoff/$(5)/report.json \
	  --latency $(6) $(9) --out $(1).new/manifest.txt
	@mv $(1).new $(1)
endef
# The release grade's top is ECO 3's, made on ECO 1's routed top.
$(eval $(call handoff_rule,$(HANDOFF),$(BUCKET),$(ECO3),hagg_bucket,hagg_eco3,$(ECO3_LATENCY),1.06 GHz$(COMMA) core_clk 943 ps,$(LAYOUT_RUNS),--eco "ECO 3" --start $(ECO1)/final.odb,$(ECO1)/final.odb))
# The grade's top is ECO 3's, made on ECO 2's top of the spared grade.
$(eval $(call handoff_rule,$(HANDOFF_1200),$(G_BUCKET),$(ECO3G),hagg_bucket_1200,hagg_eco3_1200,$(ECO3G_LATENCY),1.2 GHz$(COMMA) core_clk 833 ps,$(LAYOUT_RUNS_1200),--eco "ECO 3" --start $(ECO2)/final.odb --masks $(ECO3G)/reports/changed_layers.txt,$(ECO2)/final.odb $(ECO3G)/reports/changed_layers.txt))

handoff: gds views pictures eco1 grade eco2 eco3 eco3-1200 $(HANDOFF)/manifest.txt $(HANDOFF_1200)/manifest.txt

# Sign-off of release 1.0's levels, ECO 1's top, both levels of the 1.2 GHz grade, ECO 2's top and
# ECO 3's top of each grade, each with the project's own checks on what it signed off, then the hand-off, which records
# sign-off's figures and so comes after them. A top's run needs its partition's report, and runs
# of independent configurations may go side by side (make -j), each at SIGNOFF_JOBS threads.
SIGNOFF_JOBS := 4
# SIGNOFF_FLAGS adds options to every run, such as --record or --release
SIGNOFF_FLAGS ?=
signoff_run = mkdir -p $(BUILD)/signoff; signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff/$(1).log

.PHONY: signoff signoff-bucket signoff-top signoff-eco1 signoff-bucket-1200 signoff-grade signoff-eco2 signoff-eco3 \
  signoff-eco3-1200
signoff: signoff-top signoff-eco1 signoff-grade signoff-eco2 signoff-eco3 signoff-eco3-1200
	@$(MAKE) --no-print-directory handoff

# A release signs off the levels that it hands off, both partitions and ECO 3's tops, and builds
# the tops that those start from without signing them off again.
.PHONY: release
release: signoff-bucket signoff-bucket-1200 signoff-eco3 signoff-eco3-1200
	@$(MAKE) --no-print-directory handoff

signoff-bucket: $(BUCKET)/final/hagg_bucket.gds $(BUCKET)/final/hagg_bucket.png abstract
	$(call signoff_run,hagg_bucket)
	python3 scripts/check_floorplan.py $(BUCKET)/place.def
	scripts/scan_shift_sim --top hagg_bucket --netlist $(BUCKET)/final/hagg_bucket.v \
	  --chains $(BUCKET)/reports/scan_chains.rpt --work $(BUILD)/checks/scan_shift/hagg_bucket

signoff-top: signoff-bucket gds views pictures overflow $(LATENCY)
	python3 scripts/power_sources.py $(TOP)/final/hagg.def -o $(BUILD)/signoff/hagg_power.toml
	@cmp -s $(BUILD)/signoff/hagg_power.toml signoff/hagg_power.toml || \
	  { echo "signoff/hagg_power.toml does not match the grid of this layout: take $(BUILD)/signoff/hagg_power.toml"; exit 1; }
	$(call signoff_run,hagg)
	python3 scripts/check_floorplan.py $(TOP)/place.def
	python3 scripts/vt_share.py $(TOP)/final/hagg.def $(BUCKET)/final/hagg_bucket.def:4
	scripts/scan_shift_sim --top hagg --netlist $(TOP)/final/hagg.v --netlist $(BUCKET)/final/hagg_bucket.v \
	  --chains $(TOP)/reports/scan_chains.rpt --partition-chains $(BUCKET)/reports/scan_chains.rpt \
	  --work $(BUILD)/checks/scan_shift/hagg
	scripts/xprop_check --netlist $(TOP)/final/hagg.v --netlist $(BUCKET)/final/hagg_bucket.v
	$(call flat_timing)
	@$(MAKE) --no-print-directory pin-ir

# ECO 1's top: sign-off and the same own checks
signoff-eco1: signoff-bucket eco1 $(ECO1_LATENCY)
	python3 scripts/power_sources.py $(ECO1)/final/hagg.def -o $(BUILD)/signoff/hagg_eco1_power.toml
	@cmp -s $(BUILD)/signoff/hagg_eco1_power.toml signoff/hagg_power.toml || \
	  { echo "signoff/hagg_power.toml does not match the grid of ECO 1's top"; exit 1; }
	$(call signoff_run,hagg_eco1)
	python3 scripts/check_floorplan.py $(ECO1)/groute.def --settings flow/hagg/setup.tcl \
	  --chains $(ECO1)/reports/scan_chains.rpt
	python3 scripts/vt_share.py $(ECO1)/final/hagg.def $(BUCKET)/final/hagg_bucket.def:4
	scripts/scan_shift_sim --top hagg --netlist $(ECO1)/final/hagg.v --netlist $(BUCKET)/final/hagg_bucket.v \
	  --chains $(ECO1)/reports/scan_chains.rpt --partition-chains $(BUCKET)/reports/scan_chains.rpt \
	  --work $(BUILD)/checks/scan_shift/hagg_eco1
	scripts/xprop_check --netlist $(ECO1)/final/hagg.v --netlist $(BUCKET)/final/hagg_bucket.v \
	  --work $(BUILD)/checks/xprop_eco1
	FLAT_REPORTS=$(BUILD)/checks/flat_timing_eco1 FLAT_TOP_NETLIST=$(BUILD)/signoff/hagg_eco1/layout/final.v \
	  FLAT_TOP_SPEF_SS=$(BUILD)/signoff/hagg_eco1/parasitics/SS.spef \
	  FLAT_TOP_SPEF_FF=$(BUILD)/signoff/hagg_eco1/parasitics/FF.spef $(flat_timing)
	@$(MAKE) --no-print-directory pin-ir PIN_IR_ODB=$(ECO1)/final.odb PIN_IR_CONFIG=signoff/hagg_eco1.toml \
	  PIN_IR_SIGNOFF=$(BUILD)/signoff/hagg_eco1 PIN_IR=$(BUILD)/checks/pin_ir_eco1

# console lines of the last sign-off run of each level, for runs/signoff/
.PHONY: excerpts
excerpts:
	python3 scripts/signoff_excerpt.py $(BUILD)/signoff/hagg_bucket.log runs/signoff/hagg_bucket.txt --build $(BUILD)
	python3 scripts/signoff_excerpt.py $(BUILD)/signoff/hagg.log runs/signoff/hagg.txt --build $(BUILD)
	python3 scripts/signoff_excerpt.py $(BUILD)/signoff/hagg_eco1.log runs/signoff/hagg_eco1.txt --build $(BUILD)
	python3 scripts/signoff_excerpt.py $(BUILD)/signoff/hagg_bucket_1200.log runs/signoff/hagg_bucket_1200.txt --build $(BUILD)
	python3 scripts/signoff_excerpt.py $(BUILD)/signoff/hagg_1200.log runs/signoff/hagg_1200.txt --build $(BUILD)
	python3 scripts/signoff_excerpt.py $(BUILD)/signoff/hagg_eco3.log runs/signoff/hagg_eco3.txt --build $(BUILD)
	python3 scripts/signoff_excerpt.py $(BUILD)/signoff/hagg_eco3_1200.log runs/signoff/hagg_eco3_1200.txt --build $(BUILD)

# Static drop of the top's grid at every supply pin shape of the partitions, fed at the points of
# the top's sign-off configuration and loaded with the power of the sign-off reports. Another top
# is checked with its own database, configuration and sign-off folder, such as
#   make pin-ir PIN_IR_ODB=build/hagg_eco1/final.odb PIN_IR_CONFIG=signoff/hagg_eco1.toml \
#     PIN_IR_SIGNOFF=build/signoff/hagg_eco1 PIN_IR=build/checks/pin_ir_eco1
# The database is taken as it stands, with no stamp, so that the check never starts a layout step.
PIN_IR := $(BUILD)/checks/pin_ir
PIN_IR_ODB := $(TOP)/final.odb
PIN_IR_CONFIG := signoff/hagg.toml
PIN_IR_SIGNOFF := $(BUILD)/signoff/hagg
PIN_IR_PARTITION := $(BUILD)/signoff/hagg_bucket
.PHONY: pin-ir
pin-ir:
	@rm -rf $(PIN_IR)
	@test -f $(PIN_IR_ODB) || { echo "pin_ir: FAIL, cannot check: $(PIN_IR_ODB) is missing"; exit 1; }
	@python3 scripts/pin_ir.py inputs --config $(PIN_IR_CONFIG) --power $(PIN_IR_SIGNOFF)/power/instances.tsv \
	  --partition hagg_bucket --partition-signoff $(PIN_IR_PARTITION) --out $(PIN_IR)
	@$(call layout,hagg,pin_ir,PIN_IR=$(PIN_IR) PIN_IR_ODB=$(PIN_IR_ODB) PARTITION=hagg_bucket,_$(notdir $(PIN_IR)))
	@python3 scripts/pin_ir.py check --folder $(PIN_IR) --partition-signoff $(PIN_IR_PARTITION) \
	  --signoff-ir $(PIN_IR_SIGNOFF)/ir --odb $(PIN_IR_ODB)

# The same check on a copy of the top whose grid lacks the vias down to the east quarter of
# u_bucket1's supply pins must fail on that partition alone.
PIN_IR_BAD := $(BUILD)/checks/pin_ir_bad
.PHONY: pin-ir-bad
pin-ir-bad:
	@rm -rf $(PIN_IR_BAD)
	@mkdir -p $(PIN_IR_BAD)
	@$(call layout,hagg,query,QUERY_SCRIPT=$(abspath tests/pin_ir/cut_vias.tcl) PIN_IR_ODB=$(PIN_IR_ODB) \
	  CUT_PARTITION=u_bucket1 CUT_ODB=$(PIN_IR_BAD)/hagg.odb,_pin_ir_bad)
	@$(MAKE) --no-print-directory pin-ir PIN_IR=$(PIN_IR_BAD)/check PIN_IR_ODB=$(PIN_IR_BAD)/hagg.odb \
	  > $(PIN_IR_BAD)/check.log 2>&1 && status=0 || status=$$?; \
	  grep -E "^  FAIL|^pin_ir: (PASS|FAIL)" $(PIN_IR_BAD)/check.log || tail -5 $(PIN_IR_BAD)/check.log; \
	  if [ $$status -ne 0 ] && [ $$(grep -c "^  FAIL  u_bucket1 " $(PIN_IR_BAD)/check.log) -eq 2 ] \
	      && [ $$(grep -c "^  FAIL " $(PIN_IR_BAD)/check.log) -eq 2 ]; then \
	    echo "pin-ir-bad: PASS, the check fails on both rails of u_bucket1 alone"; \
	  else \
	    echo "pin-ir-bad: FAIL, the check did not fail on u_bucket1 alone (exit $$status)"; exit 1; \
	  fi

# the 20-bit count overflow, a bench run too long for the sign-off bench's time budget
OVERFLOW := $(BUILD)/checks/overflow
OVERFLOW_RTL = $(TOP_RTL)
OVERFLOW_BENCH = $(BENCH_FILES)
BENCH_FILES := $(shell python3 -c "import json; print(*json.load(open('designs/hagg.json'))['bench']['files'])")
.PHONY: overflow
overflow: $(KIT_STAMP)
	@rm -rf $(OVERFLOW)
	@python3 scripts/cell_models.py --kit $(KIT) $(OVERFLOW)/clock_gate.sv
	@printf '%s\n' $(abspath $(OVERFLOW_RTL) $(wildcard macros/*.sv) $(OVERFLOW)/clock_gate.sv $(OVERFLOW_BENCH)) \
	  > $(OVERFLOW)/files.f
	@$(call bench_run,$(OVERFLOW),count overflow,+test=count_overflow +seed=12)

# continuous integration: the partition through placement, its checks, then equivalence
ci-place: $(BUCKET)/place.odb $(BUCKET)/reports/modes.ok equivalence-hagg_bucket equivalence-placed-hagg_bucket
	python3 scripts/check_floorplan.py $(BUCKET)/place.def

# a script of one's own in the layout environment of a block, such as
# Plan, Clock insertion at the top: the spared top's clock stage again on its own placement, once
# with the spared partition's views and once with release 1.0's, each in a folder of its own
TREE_PROBE := $(BUILD)/probes/tree
.PHONY: tree-probe
tree-probe: $(G_TOP)/place.odb $(call views_of,hagg_bucket_1200) $(call views_of,hagg_bucket)
	@rm -rf $(TREE_PROBE) && mkdir -p $(TREE_PROBE)/spared $(TREE_PROBE)/release_1_0
	@cp $(G_TOP)/place.odb $(TREE_PROBE)/spared/ && cp $(G_TOP)/place.odb $(TREE_PROBE)/release_1_0/
	@$(call layout_in,hagg_1200,flow/lib/clock.tcl,$(TREE_PROBE)/spared,$(G_BUCKET)/abstract/hagg_bucket)
	@$(call layout_in,hagg_1200,flow/lib/tree_probe.tcl,$(TREE_PROBE)/spared,$(G_BUCKET)/abstract/hagg_bucket)
	@$(call layout_in,hagg_1200,flow/lib/clock.tcl,$(TREE_PROBE)/release_1_0,$(BUCKET)/abstract/hagg_bucket)
	@$(call layout_in,hagg_1200,flow/lib/tree_probe.tcl,$(TREE_PROBE)/release_1_0,$(BUCKET)/abstract/hagg_bucket)
	@for probe in spared release_1_0; do echo "$$probe partition views:"; cat $(TREE_PROBE)/$$probe/reports/tree_probe.txt; done

# the delay from each reset pin to the ports that it closes, on ECO 3's tops (Plan, ECO 3)
.PHONY: reset-delays
reset-delays: $(ECO3)/final.odb $(ECO3G)/final.odb
	@$(call layout,hagg_eco3,reset_delay)
	@$(call layout,hagg_eco3_1200,reset_delay)
	@for level in hagg_eco3 hagg_eco3_1200; do echo "$$level:"; cat $(BUILD)/$$level/reports/reset_delay.txt; done

# make query-hagg_bucket SCRIPT=check.tcl
query-%: FORCE
	@$(call layout,$*,query,QUERY_SCRIPT=$(abspath $(SCRIPT)))

FORCE:

# model checks of the insert pipeline and the sweep messages (outside CI)
include model/murphi/model.mk

# continuous integration: model and cases, the bench with coverage and mutants at both levels, the
# patched benches of ECO 1, ECO 2 and ECO 3 on both grades, the partition through global placement with its floorplan, scan and equivalence
# checks, and each level's constraints, at 1.06 GHz and at the 1.2 GHz grade, held to the limits
# before routing
CI_OUT := $(BUILD)/ci/signoff
ci: ci-place
	python3 -m pytest -q tests
	python3 model/gen_cases.py --check
	scripts/xprop_check
	signoff run signoff/hagg_bucket.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/hagg_bucket
	signoff run signoff/hagg.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/hagg
	$(MAKE) --no-print-directory eco1-src
	signoff run signoff/hagg_eco1.toml --only lock,design,bench -j 4 --out $(CI_OUT)/hagg_eco1
	$(MAKE) --no-print-directory eco2-src
	signoff run signoff/hagg_eco2.toml --only lock,design,bench -j 4 --out $(CI_OUT)/hagg_eco2
	$(MAKE) --no-print-directory eco3-src eco3-1200-src
	signoff run signoff/hagg_eco3.toml --only lock,design,bench -j 4 --out $(CI_OUT)/hagg_eco3
	signoff run signoff/hagg_eco3_1200.toml --only lock,design,bench -j 4 --out $(CI_OUT)/hagg_eco3_1200
	signoff run signoff/hagg_bucket.toml --early $(BUCKET)/place.def --out $(CI_OUT)/hagg_bucket.early
	$(MAKE) --no-print-directory BUILD=$(BUILD)/ci ci-top-netlist
	signoff run signoff/hagg.toml --early $(BUILD)/ci/hagg/synth/hagg.v --out $(CI_OUT)/hagg.early
	$(MAKE) --no-print-directory grade-src
	signoff run signoff/hagg_bucket_1200.toml --early $(BUCKET)/place.def --out $(CI_OUT)/hagg_bucket_1200.early
	$(MAKE) --no-print-directory BUILD=$(BUILD)/ci ci-grade-netlist
	signoff run signoff/hagg_1200.toml --early $(BUILD)/ci/hagg_1200/synth/hagg.v --out $(CI_OUT)/hagg_1200.early

# the top with the partition as a bare box, whose views CI does not build
.PHONY: ci ci-top-netlist ci-grade-netlist
ci-top-netlist: $(KIT_STAMP)
	@$(call synthesize,hagg,$(TOP_RTL),constraints/hagg_func.sdc,SYNTH_BLACKBOXES=hagg_bucket SYNTH_KEEP_HIERARCHY=hagg_sweep_gather)
ci-grade-netlist: $(KIT_STAMP) $(G_TOP)/src/ready
	@$(call synthesize_in,hagg,$(G_TOP_RTL),constraints/hagg_1200_func.sdc,SYNTH_BLACKBOXES=hagg_bucket SYNTH_KEEP_HIERARCHY=hagg_sweep_gather,$(G_TOP)/synth)

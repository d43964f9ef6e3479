SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS := 4
STEP_TIMEOUT := 3600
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

LAYOUT_LIB := flow/lib/common.tcl flow/lib/checks.tcl tools/hooks.tcl

include tools/tools.mk

.PHONY: all kit synth abstract ci-place equivalence-hagg_bucket equivalence-hagg FORCE
all: $(TOP)/place.odb

# kit set-up; the digest file changes date only when the kit does
kit: $(KIT_STAMP)
$(KIT_STAMP): FORCE
	python3 scripts/kit_setup.py --target $(BUILD)/kit/asap7

# synthesis
synth: $(BUCKET)/synth/hagg_bucket.v $(TOP)/synth/hagg.v

$(BUCKET)/synth/hagg_bucket.v: $(BUCKET_RTL) constraints/hagg_bucket_func.sdc constraints/margins.sdc tools/synth.tcl $(KIT_STAMP)
	@$(call synthesize,hagg_bucket,$(BUCKET_RTL),constraints/hagg_bucket_func.sdc,SYNTH_PARAMETERS=WAYS=$(WAYS))

$(TOP)/synth/hagg.v: $(TOP_RTL) constraints/hagg_func.sdc constraints/margins.sdc tools/synth.tcl $(KIT_STAMP) $(BUCKET_LIB_SS)
	@$(call synthesize,hagg,$(TOP_RTL),constraints/hagg_func.sdc,SYNTH_BLOCK_LIBS=$(BUCKET_LIB_SS) SYNTH_BLACKBOXES=hagg_bucket)

# floorplan: size, macros, taps, grid and pins
$(BUCKET)/floorplan.odb: $(BUCKET)/synth/hagg_bucket.v $(LAYOUT_LIB) flow/lib/floorplan.tcl flow/lib/grid.tcl \
    flow/hagg_bucket/setup.tcl flow/hagg_bucket/floorplan.tcl flow/hagg_bucket/grid.tcl constraints/hagg_bucket_func.sdc
	@$(call layout,hagg_bucket,floorplan)

$(TOP)/floorplan.odb: $(TOP)/synth/hagg.v $(BUCKET_LEF) $(LAYOUT_LIB) flow/lib/floorplan.tcl flow/lib/grid.tcl \
    flow/hagg/setup.tcl flow/hagg/floorplan.tcl flow/hagg/grid.tcl constraints/hagg_func.sdc
	@$(call layout,hagg,floorplan)

# placement, with its timing report at the slow corner
$(BUILD)/%/place.odb: $(BUILD)/%/floorplan.odb $(LAYOUT_LIB) flow/lib/place.tcl flow/lib/timing_report.tcl flow/%/setup.tcl
	@$(call layout,$*,place)
	@grep -E "^(worst slack|tns)" $(BUILD)/$*/reports/place_timing.rpt

# each mode's constraints read alone on the floorplan: no unmatched name, no open endpoint
$(BUILD)/%/reports/modes.ok: $(BUILD)/%/floorplan.odb $(LAYOUT_LIB) flow/lib/modes.tcl constraints/%_func.sdc constraints/%_shift.sdc
	@$(call layout,$*,modes,MODE=func,_func)
	@$(call layout,$*,modes,MODE=shift,_shift)
	@touch $@

# clock tree, a first build for the later stages
$(BUILD)/%/clock.odb: $(BUILD)/%/place.odb $(LAYOUT_LIB) flow/lib/clock.tcl flow/lib/timing_report.tcl flow/%/clock.tcl
	@$(call layout,$*,clock)
	@grep -E "^(worst slack|tns)" $(BUILD)/$*/reports/clock_timing.rpt

# the partition seen from the top: its LEF, and a Liberty view from a session of its own for
# each corner
$(BUCKET_LEF) $(BUCKET_LIB_SS) &: $(BUCKET)/place.odb flow/lib/abstract.tcl constraints/hagg_bucket_func.sdc
	@$(call layout,hagg_bucket,abstract,CORNER=SS,_ss)

$(BUCKET_LIB_FF): $(BUCKET)/place.odb flow/lib/abstract.tcl constraints/hagg_bucket_func.sdc
	@$(call layout,hagg_bucket,abstract,CORNER=FF,_ff)

$(BUCKET_LIB_TT): $(BUCKET)/place.odb flow/lib/abstract.tcl constraints/hagg_bucket_func.sdc
	@$(call layout,hagg_bucket,abstract,CORNER=TT,_tt)

abstract: $(BUCKET_LEF) $(BUCKET_LIB_SS) $(BUCKET_LIB_FF) $(BUCKET_LIB_TT)

# continuous integration: the partition through placement, its checks, then equivalence
ci-place: $(BUCKET)/place.odb $(BUCKET)/reports/modes.ok equivalence-hagg_bucket

# a picture of a stage, such as make picture-hagg_bucket-place
picture-%: FORCE
	BLOCK_LEFS="$(hagg_LEFS)" PICTURE_DEF=$(BUILD)/$(subst -,/,$*).def PICTURE=$(BUILD)/$(subst -,/,$*).png \
	  PICTURE_RESOLUTION=$(if $(findstring hagg-,$*),0.4,0.1) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/lib/picture.tcl > $(BUILD)/picture.log 2>&1

FORCE:

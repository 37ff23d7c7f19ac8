# gardena-rtr implementation flow

LEVEL ?= rtr_link
STAGE ?= 5_cts
LEVELS := rtr_link gardena_rtr
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3
TIMED := /usr/bin/time -f "%e s elapsed, %M kB peak"

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Kit views
VTS := LVT RVT SLVT
LIB_DIR := build/lib
NLDM := $(PLATFORM_DIR)/lib/NLDM
lib_files = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SRAM_NAMES := fakeregfile_128x64 fakeram7_256x32
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS := $(foreach m,$(SRAM_NAMES),$(NLDM)/$(m).lib)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# PLL views
PLL_LEF := views/gardena_pll.lef
pll_lib = views/gardena_pll_$(1).lib

# Sources by level
RTL_COMMON := rtl/rtr_pkg.sv $(filter-out rtl/rtr_pkg.sv,$(wildcard rtl/rtr_sram_*.sv rtl/rtr_clk_*.sv rtl/rtr_sync.sv))
RTL_rtr_link := $(RTL_COMMON) $(wildcard rtl/rtr_link*.sv)
RTL_gardena_rtr := rtl/rtr_pkg.sv $(filter-out rtl/rtr_pkg.sv,$(wildcard rtl/*.sv))
sdc_file = constraints/$(1)_func.sdc

# Write a stamp of the inputs' contents; it changes only when they do
define stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(1)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE all synth floorplan pdn place cts grt route final eco abstract signoff clean-level model libs help ci clock-image

all: place

help:
	@echo "make synth|floorplan|pdn|place|cts|grt|route|final|eco LEVEL=rtr_link|gardena_rtr"
	@echo "make clock-image LEVEL=... STAGE=5_cts   clock tree picture build/LEVEL/STAGE_clock.png"
	@echo "make abstract        partition LEF and timing views in build/rtr_link/views"
	@echo "make model           protocol models (murphi/model.mk)"
	@echo "make ci              the checks that CI runs"
	@echo "make signoff         both levels to GDS, sign-off and the project's own checks (hours)"

synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
pdn: build/$(LEVEL)/3_pdn.odb
place: build/$(LEVEL)/4_place.odb build/$(LEVEL)/4_place.png
cts: build/$(LEVEL)/5_cts.odb
grt: build/$(LEVEL)/6_grt.odb
route: build/$(LEVEL)/7_route.odb
final: build/$(LEVEL)/8_final.odb build/$(LEVEL)/8_final.gds
eco: build/$(LEVEL)/11_swap.odb build/$(LEVEL)/11_swap.gds
clock-image: build/$(LEVEL)/$(STAGE)_clock.png
abstract: $(foreach corner,ss tt ff,build/rtr_link/views/rtr_link_$(corner).lib) build/rtr_link/views/rtr_link.lef

# Full sign-off: both levels to GDS, the command at each level and the project's own checks
signoff:
	bash flow/signoff.sh

# Checks on every landing
ci:
	bash ci/ci.sh

clean-level:
	rm -rf build/$(LEVEL)/[0-9]_* build/$(LEVEL)/logs build/$(LEVEL)/reports

# Unzip the kit's Liberty at run time
libs: $(LIB_DIR)/.done
$(LIB_DIR)/.done:
	@mkdir -p $(LIB_DIR)
	@echo "unzip Liberty into $(LIB_DIR)"
	@for f in $(NLDM)/asap7sc7p5t_*_{LVT,RVT,SLVT}_{SS,FF,TT}_nldm_*.lib.gz; do \
	  gunzip -c $$f > $(LIB_DIR)/$$(basename $$f .gz); done
	@touch $@

# Layers in the layout pictures besides cell outlines, blockages and guides
IMAGE_LAYERS_rtr_link := M5 M6
IMAGE_LAYERS_gardena_rtr := M9

# Scripts that one level's clock tree reads besides its own
CTS_SCRIPTS_rtr_link := flow/clock_leaves.tcl flow/scan.tcl
CTS_SCRIPTS_gardena_rtr := flow/clock_leaves.tcl flow/scan.tcl flow/shift_hold.tcl constraints/gardena_rtr_shift.sdc

# Stages of one level
define level_rules
$(1)_SDC := $(or $(SDC_$(1)),$(call sdc_file,$(1)))
$(1)_LIBS_SS := $(call lib_files,SS) $(SRAM_LIBS) $(call pll_lib,ss)
$(1)_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(PLL_LEF) $(if $(filter gardena_rtr,$(1)),build/rtr_link/views/rtr_link.lef)
$(1)_BLOCK_LIBS_SS := $(if $(filter gardena_rtr,$(1)),build/rtr_link/views/rtr_link_ss.lib)
$(1)_LIBS_FF := $(call lib_files,FF) $(SRAM_LIBS) $(call pll_lib,ff)
$(1)_BLOCK_LIBS_FF := $(if $(filter gardena_rtr,$(1)),build/rtr_link/views/rtr_link_ff.lib)

build/$(1)/1_synth.sha: FORCE $(LIB_DIR)/.done $(PLL_LEF) $(call pll_lib,ss)
	$$(call stamp,flow/synth.tcl flow/$(1)/synth.tcl $(RTL_$(1)) $(call pll_lib,ss))

build/$(1)/1_synth.v: build/$(1)/1_synth.sha
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "synth $(1)"
	@LEVEL=$(1) RTL_FILES="$(RTL_$(1))" LIB_FILES="$$($(1)_LIBS_SS)" \
	  $(TIMED) $(YOSYS) -c flow/synth.tcl -l build/$(1)/logs/1_synth.log > /dev/null 2> build/$(1)/logs/1_synth.time \
	  || { tail -20 build/$(1)/logs/1_synth.log; exit 1; }
	@cat build/$(1)/logs/1_synth.time
	@cat build/$(1)/reports/synth_summary.txt

build/$(1)/2_floorplan.sha: FORCE build/$(1)/1_synth.v $$($(1)_SDC) $$($(1)_LEFS) $$($(1)_BLOCK_LIBS_SS)
	$$(call stamp,flow/common.tcl flow/floorplan.tcl flow/$(1)/config.tcl flow/$(1)/floorplan.tcl \
	  build/$(1)/1_synth.v $$($(1)_SDC) $(PLL_LEF) $(call pll_lib,ss) $$(filter build/%,$$($(1)_LEFS) $$($(1)_BLOCK_LIBS_SS)))

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.sha
	$$(call run_openroad,$(1),floorplan,2_floorplan)

build/$(1)/3_pdn.sha: FORCE build/$(1)/2_floorplan.odb
	$$(call stamp,flow/common.tcl flow/pdn.tcl flow/scan.tcl $$(wildcard flow/$(1)/pdn.tcl) flow/$(1)/config.tcl build/$(1)/2_floorplan.odb $$($(1)_SDC))

build/$(1)/3_pdn.odb: build/$(1)/3_pdn.sha
	$$(call run_openroad,$(1),pdn,3_pdn)

# Placement is the first stage that times the partitions through their views, and a new view can leave
# the floorplan unchanged, so the stamp names the views too
build/$(1)/4_place.sha: FORCE build/$(1)/3_pdn.odb $$($(1)_BLOCK_LIBS_SS)
	$$(call stamp,flow/common.tcl flow/place.tcl flow/place_bound.tcl flow/gates.tcl flow/scan.tcl flow/$(1)/config.tcl build/$(1)/3_pdn.odb $$($(1)_SDC) \
	  $$(filter build/%,$$($(1)_BLOCK_LIBS_SS)))

build/$(1)/4_place.odb: build/$(1)/4_place.sha
	$$(call run_openroad,$(1),place,4_place)

build/$(1)/5_cts.sha: FORCE build/$(1)/4_place.odb $$($(1)_BLOCK_LIBS_FF)
	$$(call stamp,flow/common.tcl flow/cts.tcl flow/$(1)/cts.tcl $(CTS_SCRIPTS_$(1)) flow/$(1)/config.tcl build/$(1)/4_place.odb $$($(1)_SDC) \
	  $$(filter build/%,$$($(1)_BLOCK_LIBS_FF)))

build/$(1)/5_cts.odb: build/$(1)/5_cts.sha
	$$(call run_openroad,$(1),cts,5_cts,ff)
	$(if $(filter gardena_rtr,$(1)),$$(call run_openroad,$(1),shift_hold,5_cts_shift,ff))

build/$(1)/6_grt.sha: FORCE build/$(1)/5_cts.odb
	$$(call stamp,flow/common.tcl flow/grt.tcl $$(wildcard flow/$(1)/grt.tcl) flow/$(1)/config.tcl build/$(1)/5_cts.odb $$($(1)_SDC))

build/$(1)/6_grt.odb: build/$(1)/6_grt.sha
	$$(call run_openroad,$(1),grt,6_grt,ff)

build/$(1)/7_route.sha: FORCE build/$(1)/6_grt.odb
	$$(call stamp,flow/common.tcl flow/route.tcl $$(wildcard flow/$(1)/route.tcl) flow/$(1)/config.tcl build/$(1)/6_grt.odb)

build/$(1)/7_route.odb: build/$(1)/7_route.sha
	$$(call run_openroad,$(1),route,7_route,ff)

build/$(1)/8_final.sha: FORCE build/$(1)/7_route.odb
	$$(call stamp,flow/common.tcl flow/final.tcl flow/$(1)/config.tcl build/$(1)/7_route.odb $$($(1)_SDC))

build/$(1)/8_final.odb: build/$(1)/8_final.sha
	$$(call run_openroad,$(1),final,8_final,ff)

build/$(1)/9_eco.sha: FORCE build/$(1)/8_final.odb
	$$(call stamp,flow/common.tcl flow/eco.tcl flow/skew.tcl flow/$(1)/config.tcl $$(wildcard flow/$(1)/eco.tcl) build/$(1)/8_final.odb build/$(1)/8_final.spef $$($(1)_SDC))

build/$(1)/9_eco.odb: build/$(1)/9_eco.sha
	$$(call run_openroad,$(1),eco,9_eco,ff)

build/$(1)/10_fix.sha: FORCE build/$(1)/9_eco.odb
	$$(call stamp,flow/common.tcl flow/fix.tcl flow/extract.tcl flow/$(1)/config.tcl $$(wildcard flow/$(1)/fix.tcl) build/$(1)/9_eco.odb build/$(1)/reports/eco_drc.rpt $$($(1)_SDC))

build/$(1)/10_fix.odb: build/$(1)/10_fix.sha
	$$(call run_openroad,$(1),fix,10_fix,ff)

build/$(1)/11_swap.sha: FORCE build/$(1)/10_fix.odb
	$$(call stamp,flow/common.tcl flow/swap.tcl flow/$(1)/config.tcl flow/$(1)/swap.tcl build/$(1)/10_fix.odb $$($(1)_SDC))

build/$(1)/11_swap.odb: build/$(1)/11_swap.sha
	$$(call run_openroad,$(1),swap,11_swap,ff)

build/$(1)/8_final.gds: build/$(1)/8_final.odb $(if $(filter gardena_rtr,$(1)),$(PARTITION_GDS))
	$$(call stream_gds,$(1),8_final)

build/$(1)/9_eco.gds: build/$(1)/9_eco.odb $(if $(filter gardena_rtr,$(1)),$(PARTITION_GDS))
	$$(call stream_gds,$(1),9_eco)

build/$(1)/10_fix.gds: build/$(1)/10_fix.odb $(if $(filter gardena_rtr,$(1)),$(PARTITION_GDS))
	$$(call stream_gds,$(1),10_fix)

build/$(1)/11_swap.gds: build/$(1)/11_swap.odb $(if $(filter gardena_rtr,$(1)),$(PARTITION_GDS))
	$$(call stream_gds,$(1),11_swap)

build/$(1)/4_place.png.sha: FORCE build/$(1)/4_place.odb
	$$(call stamp,flow/image.py build/$(1)/4_place.def)

build/$(1)/4_place.png: build/$(1)/4_place.png.sha
	@LEF_FILES="$$($(1)_LEFS)" IMAGE_LAYERS="$(IMAGE_LAYERS_$(1))" $(PYTHON_EXE) flow/image.py build/$(1) 4_place 2> /dev/null \
	  | grep -v "^Warning: No mapping"

build/$(1)/%_clock.png: build/$(1)/%.odb flow/clock_image.tcl flow/clock_image.py
	@mkdir -p build/$(1)/logs
	@LEVEL=$(1) STAGE=$$* LEF_FILES="$$($(1)_LEFS)" $(OPENROAD) -no_init -no_splash -exit -threads 2 flow/clock_image.tcl \
	  -log build/$(1)/logs/$$*_clock.log | grep "^clock image"
	@$(PYTHON_EXE) flow/clock_image.py build/$(1)/$$*_clock.txt $$@
endef

# Run one OpenROAD stage: level, script, checkpoint
define run_openroad
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(2) $(1)"
	@LEVEL=$(1) STAGE=$(3) SDC_FILE="$($(1)_SDC)" SHIFT_SDC_FILE=constraints/$(1)_shift.sdc LEF_FILES="$($(1)_LEFS)" \
	  LIB_FILES="$($(1)_LIBS_SS) $($(1)_BLOCK_LIBS_SS)" \
	  $(if $(4),LIB_FILES_FF="$($(1)_LIBS_FF) $($(1)_BLOCK_LIBS_FF)") \
	  $(TIMED) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/$(2).tcl \
	  -log build/$(1)/logs/$(3).log > /dev/null 2> build/$(1)/logs/$(3).time \
	  || { tail -30 build/$(1)/logs/$(3).log; cat build/$(1)/logs/$(3).time; exit 1; }
	@cat build/$(1)/logs/$(3).time
endef

# The partition's GDS as the top merges it: its via cells renamed apart from the top's, whose DEF can
# give a via of the same name other shapes (flow/partition_gds.py)
PARTITION_GDS := build/rtr_link/8_final_merge.gds
$(PARTITION_GDS): build/rtr_link/8_final.gds flow/partition_gds.py
	@klayout -zz -rd in_file=$< -rd out_file=$@ -rd prefix=rtr_link_ -r flow/partition_gds.py

# Stream one stage's DEF to GDS with the kit's cells; the partition's GDS goes into the top's
define stream_gds
	@echo "gds $(1) $(2)"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) --lef-files $($(1)_LEFS)
	@GDS_ALLOW_EMPTY='fake.*|gardena_pll' $(TIMED) klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/$(2).def \
	  -rd in_files="$(CELL_GDS) $(if $(filter gardena_rtr,$(1)),$(PARTITION_GDS))" -rd seal_file="" \
	  -rd out_file=build/$(1)/$(2).gds -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/$(2)_gds.log 2> build/$(1)/logs/$(2)_gds.time \
	  || { tail -20 build/$(1)/logs/$(2)_gds.log; exit 1; }
	@if grep -q "ERROR" build/$(1)/logs/$(2)_gds.log; then grep ERROR build/$(1)/logs/$(2)_gds.log | head; rm -f build/$(1)/$(2).gds; exit 1; fi
	@cat build/$(1)/logs/$(2)_gds.time
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition abstract: LEF and one timing view a corner, each corner in its own session
# With several corners loaded, the fast view would get the slow clock-to-output.
ABSTRACT_ENV = LEVEL=rtr_link SDC_FILE="$(rtr_link_SDC)" LEF_FILES="$(rtr_link_LEFS)"

build/rtr_link/views/rtr_link.sha: FORCE build/rtr_link/8_final.odb
	$(call stamp,flow/common.tcl flow/abstract.tcl build/rtr_link/8_final.odb build/rtr_link/8_final.spef $(rtr_link_SDC))

build/rtr_link/views/rtr_link.lef build/rtr_link/views/rtr_link_ss.lib &: build/rtr_link/views/rtr_link.sha
	@mkdir -p build/rtr_link/logs
	@echo "abstract rtr_link ss"
	@$(ABSTRACT_ENV) CORNER=ss LIB_FILES="$(rtr_link_LIBS_SS)" $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/abstract.tcl -log build/rtr_link/logs/abstract_ss.log > /dev/null

build/rtr_link/views/rtr_link_%.lib: build/rtr_link/views/rtr_link.sha build/rtr_link/views/rtr_link.lef
	@echo "abstract rtr_link $*"
	@$(ABSTRACT_ENV) CORNER=$* LIB_FILES="$(call lib_files,$(shell echo $* | tr a-z A-Z)) $(SRAM_LIBS) $(call pll_lib,$*)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/abstract.tcl -log build/rtr_link/logs/abstract_$*.log > /dev/null

include flow/checks.mk

# Protocol models
ifneq ($(wildcard murphi/model.mk),)
include murphi/model.mk
else
model:
	@echo "model: murphi/model.mk is missing, no model was run"
	@exit 1
endif

# Print a variable, for scripts that run a stage's tools by hand
print-%:
	@echo $($*)

# IR feed points at the top's bumps, for sign-off
signoff/gardena_rtr_power.toml: build/gardena_rtr/3_pdn.odb flow/power_sources.tcl
	@LEVEL=gardena_rtr LEF_FILES="$(gardena_rtr_LEFS)" LIB_FILES="$(gardena_rtr_LIBS_SS) $(gardena_rtr_BLOCK_LIBS_SS)" \
	  OUT_FILE=$@ THREADS=2 $(OPENROAD) -no_init -no_splash -exit -threads 2 flow/power_sources.tcl

include flow/targets.mk
include flow/handoff.mk
include flow/tests.mk

# Scan and four-state checks

.PHONY: scan-sim scan-sim-broken four-state

scan_sim_dbs = build/rtr_link/8_final.odb $(if $(filter gardena_rtr,$(LEVEL)),build/gardena_rtr/11_swap.odb)

# Shift a pattern through every chain of the final netlists
scan-sim: $(scan_sim_dbs)
	tests/scan_shift/run.sh $(LEVEL) whole

# Show that a cut chain fails the shift
scan-sim-broken: $(scan_sim_dbs)
	tests/scan_shift/run.sh $(LEVEL) broken

# Reset both levels' netlists in Icarus and look for unknown controls
four-state: build/gardena_rtr/1_synth.v build/rtr_link/1_synth.v
	tests/four_state/run.sh netlist

# Static IR drop at the top

# The drop is judged at the typical corner, where the partition's power was signed off and the
# specification's 0.7 V supply applies; IR_CORNER=SS runs it on the slow Liberty instead.
IR_CORNER ?= TT
IR_DESIGN ?= build/gardena_rtr/11_swap.odb
IR_SPEF ?= build/gardena_rtr/11_swap.spef
IR_WORK ?= build/gardena_rtr/reports/ir_check
ir_corner = $(shell echo $(IR_CORNER) | tr A-Z a-z)
ir_libs = $(call lib_files,$(IR_CORNER)) $(SRAM_LIBS) $(call pll_lib,$(ir_corner)) build/rtr_link/views/rtr_link_$(ir_corner).lib

.PHONY: ir-check ir-check-test

# Analyse VDD, VSS, VDDPLL and VSSPLL on the routed top, feeding the core at the bumps
ir-check: | $(LIB_DIR)/.done
	@mkdir -p $(IR_WORK)
	@LEVEL=gardena_rtr THREADS=4 DESIGN=$(IR_DESIGN) SPEF_FILE=$(IR_SPEF) SDC_FILE=$(gardena_rtr_SDC) \
	  LEF_FILES="$(gardena_rtr_LEFS)" LIB_FILES="$(ir_libs)" WORK=$(IR_WORK) \
	  SOURCES_FILE=signoff/gardena_rtr_power.toml LIMITS_FILE=signoff/gardena_rtr.limits.toml \
	  $(TIMED) $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/ir_check.tcl 2>&1 | tee $(IR_WORK)/ir_check.log \
	  | grep -E '^(ir_check:|PASS ir_check|FAIL ir_check|Error|\[ERROR)|s elapsed'; \
	  grep -q '^PASS ir_check' $(IR_WORK)/ir_check.log

# Show that bad feed points and a tight limit fail; FULL=1 adds the analysis of the real inputs
ir-check-test: | $(LIB_DIR)/.done
	tests/ir_check_test.sh $(if $(FULL),--full)

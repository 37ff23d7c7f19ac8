# Hand-off views for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_DB_rtr_link ?= build/rtr_link/8_final.odb
HANDOFF_DB_gardena_rtr ?= build/gardena_rtr/11_swap.odb
LINK_VIEWS ?= build/rtr_link/views
HANDOFF_RUN ?=

# Name one level's Liberty at one corner, the partition's own view included at the top
handoff_libs = $(call lib_files,$(2)) $(SRAM_LIBS) $(call pll_lib,$(3)) \
  $(if $(filter gardena_rtr,$(1)),$(LINK_VIEWS)/rtr_link_$(3).lib)

.PHONY: handoff handoff-test $(addprefix handoff-,$(LEVELS))

# Hand off both levels, the top even when the partition fails
# Neither depends on the flow's databases, so a missing one stops its level with a message instead of
# starting hours of layout.
handoff:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory handoff-$$level || failed=$$((failed + 1)); \
	done; \
	echo "handoff: $$failed of $(words $(LEVELS)) levels failed"; \
	test $$failed -eq 0

$(addprefix handoff-,$(LEVELS)): handoff-%: | $(LIB_DIR)/.done
	@DATABASE=$(HANDOFF_DB_$*) HANDOFF_DIR=$(HANDOFF_DIR) LINK_VIEWS=$(LINK_VIEWS) HANDOFF_RUN="$(HANDOFF_RUN)" \
	  TECH_LEF=$(TECH_LEF) LEF_FILES="$(patsubst build/rtr_link/views/%,$(LINK_VIEWS)/%,$($*_LEFS))" \
	  LIBS_SS="$(call handoff_libs,$*,SS,ss)" LIBS_TT="$(call handoff_libs,$*,TT,tt)" \
	  LIBS_FF="$(call handoff_libs,$*,FF,ff)" OPENROAD=$(OPENROAD) STA=$(STA) PYTHON_EXE=$(PYTHON_EXE) \
	  $(TIMED) bash flow/handoff.sh $*

# Show that a truncated LEF and a GDS with a wrong outline fail the read-back
handoff-test:
	PYTHON_EXE=$(PYTHON_EXE) tests/handoff_test.sh

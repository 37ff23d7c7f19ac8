# Targets that sign-off leaves to the project

TARGETS_PARTITION_DB ?= build/rtr_link/8_final.odb
TARGETS_FLOORPLAN_DB ?= build/rtr_link/3_pdn.odb
TARGETS_TOP_DB ?= build/gardena_rtr/11_swap.odb
TARGETS_LOGS := build/targets
STA ?= sta

# Signoff run folders that hold each level's final netlist and SPEF
TOP_RUN ?= build/signoff/gardena_rtr
LINK_RUN ?= build/signoff/rtr_link
FLAT_SESSIONS := SS-func SS-shift FF-func FF-shift
FLAT_CHECKS ?= timing,skew,forwarded
BUDGET_SESSIONS := SS-func FF-func SS-shift FF-shift

.PHONY: targets flat-timing budgets

# Run every check, then fail if any failed
targets:
	@failed=0; \
	for check in "utilization DESIGN=$(TARGETS_FLOORPLAN_DB) ROUTED=$(TARGETS_PARTITION_DB)" "channels DESIGN=$(TARGETS_TOP_DB)" \
	  "slvt DESIGN=$(TARGETS_PARTITION_DB)" "slvt DESIGN=$(TARGETS_TOP_DB)" \
	  "cells PARTITION=$(TARGETS_PARTITION_DB) TOP=$(TARGETS_TOP_DB)"; do \
	  set -- $$check; name=$$1; shift; \
	  echo "== $$name $$*"; \
	  env "$$@" $(OPENROAD) -no_splash -exit tests/targets/$$name.tcl || failed=$$((failed + 1)); \
	done; \
	echo "targets: $$failed checks failed"; \
	test $$failed -eq 0

# One session for each corner and mode
# The sessions are pattern targets and not phony ones, because make skips implicit rules for
# phony targets; no file of their names is ever written, so they always run.
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing-%:
	@mkdir -p $(TARGETS_LOGS)
	@echo "flat timing $(word 1,$(subst -, ,$*)) $(word 2,$(subst -, ,$*)), log $(TARGETS_LOGS)/flat_$*.log"
	@CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) TOP_RUN=$(TOP_RUN) LINK_RUN=$(LINK_RUN) \
	  TOP_NETLIST=$(TOP_NETLIST) LINK_NETLIST=$(LINK_NETLIST) NO_SPEF=$(NO_SPEF) CHECKS=$(FLAT_CHECKS) WORK=$(TARGETS_LOGS)/$* \
	  $(STA) -no_splash -threads $(THREADS) -exit tests/targets/flat_timing.tcl > $(TARGETS_LOGS)/flat_$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NA) |^WARNING:|^(setup|hold):|^forwarded ' $(TARGETS_LOGS)/flat_$*.log; exit $$status

# Partition budgets in each session, gathered into one table
budgets:
	@mkdir -p $(TARGETS_LOGS); rm -f $(TARGETS_LOGS)/budgets.rst; failed=0; \
	for session in $(BUDGET_SESSIONS); do \
	  corner=$${session%-*}; mode=$${session#*-}; log=$(TARGETS_LOGS)/budgets_$$session.log; \
	  echo "partition budgets $$corner $$mode, log $$log"; \
	  CORNER=$$corner MODE=$$mode TOP_RUN=$(TOP_RUN) LINK_RUN=$(LINK_RUN) TOP_NETLIST=$(TOP_NETLIST) LINK_NETLIST=$(LINK_NETLIST) \
	    WORK=$(TARGETS_LOGS)/budgets/$$session TABLE=$(TARGETS_LOGS)/budgets.rst \
	    $(STA) -no_splash -threads $(THREADS) -exit tests/targets/budgets.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	  grep -E '^FAIL |^worst (setup|hold) margin|^TARGET ' $$log; \
	done; \
	echo "budgets: $$failed of $(words $(BUDGET_SESSIONS)) sessions failed, table $(TARGETS_LOGS)/budgets.rst"; \
	test $$failed -eq 0

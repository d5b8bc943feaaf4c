# Flat timing and clock checks of the tile

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := all
endif

# Each mode and corner is one sta session on the final netlists and SPEF that the
# levels' sign-off runs leave under FLAT_SIGNOFF. FLAT_NETLIST_<level> or
# FLAT_SPEF_<level> (ep_tile, ep_cluster, ep_exchange) points at another file, and
# FLAT_SDC at other constraints.
FLAT_SIGNOFF ?= build/signoff
FLAT_DIR ?= build/flat
FLAT_THREADS ?= 3
FLAT_STA := sta -no_init -threads $(FLAT_THREADS) -exit
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
export FLAT_SIGNOFF FLAT_DIR

.PHONY: check-flat-timing check-flat-clock check-flat-faults
check-flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
check-flat-clock: $(addprefix flat-clock-,$(FLAT_SESSIONS))

# One session: flat-CHECK-MODE-CORNER. The log keeps everything, and the lines from
# the session's first report on are shown.
.PHONY: $(foreach check,timing clock,$(addprefix flat-$(check)-,$(FLAT_SESSIONS)))
$(foreach check,timing clock,$(addprefix flat-$(check)-,$(FLAT_SESSIONS))): flat-%:
	@mkdir -p $(FLAT_DIR)
	@set -- $(subst -, ,$*); \
	FLAT_MODE=$$2 FLAT_CORNER=$$3 $(FLAT_STA) checks/flat_$$1.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	status=$$?; \
	sed -n '/^flat tile/,$$p' $(FLAT_DIR)/$*.log; \
	[ $$status = 0 ] || { echo "flat $*: FAILED, see $(FLAT_DIR)/$*.log"; exit 1; }

# Faults
# Each case writes a damaged copy of one input and names the check's environment and
# the lines its log must hold. The check named by the case's first word must fail on
# it with those lines.
FLAT_FAULTS := $(basename $(notdir $(wildcard tests/cases/flat_faults/timing_*.py tests/cases/flat_faults/clock_*.py)))
FLAT_FAULT_DIR := $(FLAT_DIR)/faults

.PHONY: $(addprefix flat-fault-,$(FLAT_FAULTS))
check-flat-faults: $(addprefix flat-fault-,$(FLAT_FAULTS))
	@echo "flat checks: all $(words $(FLAT_FAULTS)) faults caught"

$(addprefix flat-fault-,$(FLAT_FAULTS)): flat-fault-%:
	@rm -rf $(FLAT_FAULT_DIR)/$*
	@mkdir -p $(FLAT_FAULT_DIR)/$*
	@python3 tests/cases/flat_faults/$*.py $(FLAT_FAULT_DIR)/$* > $(FLAT_FAULT_DIR)/$*/damage.log 2>&1 \
	  || { cat $(FLAT_FAULT_DIR)/$*/damage.log; echo "fault $*: no damaged input written"; exit 1; }
	@if env $$(cat $(FLAT_FAULT_DIR)/$*/env) FLAT_DIR=$(FLAT_FAULT_DIR)/$* \
	  $(FLAT_STA) checks/flat_$(firstword $(subst _, ,$*)).tcl > $(FLAT_FAULT_DIR)/$*/check.log 2>&1; then \
	  echo "fault $*: the check passed the damaged input"; exit 1; fi
	@while read -r pattern; do \
	  grep -Eq -- "$$pattern" $(FLAT_FAULT_DIR)/$*/check.log \
	    || { echo "fault $*: no line matches '$$pattern', see $(FLAT_FAULT_DIR)/$*/check.log"; exit 1; }; \
	done < $(FLAT_FAULT_DIR)/$*/expect
	@echo "fault $*: caught"; grep -E '^FAIL' $(FLAT_FAULT_DIR)/$*/check.log | head -n 3

# Scan shift and reset simulations
# The scan checks read <level>/6_final.v under NETLIST_DIR, so NETLIST_DIR=folder points them
# at other netlists laid out the same way.

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := all
endif

NETLIST_DIR ?= build
SIM_DIR ?= build/sim
SIM_THREADS ?= 3
SCAN_LEVELS := ep_cluster ep_exchange ep_tile
SCAN_SHIFT := python3 checks/scan_shift.py
RESET_X := python3 checks/reset_x.py
BENCH_FAULTS := python3 checks/bench_faults.py

.PHONY: $(addprefix check-scan-,$(SCAN_LEVELS)) check-reset-x check-scan-faults check-reset-faults \
  check-bench-faults

$(addprefix check-scan-,$(SCAN_LEVELS)): check-scan-%:
	$(SCAN_SHIFT) $* --netlists $(NETLIST_DIR) --work $(SIM_DIR)/scan_$* --threads $(SIM_THREADS)

check-reset-x:
	$(RESET_X) --work $(SIM_DIR)/reset_x

# Faults
# A scan fault damages a copy of the cluster's netlist, or under scan_faults/ep_tile a copy of
# the tile's beside the partitions' own, and a reset fault patches a copy of the RTL. The check
# must fail on it with a line of the rule that the fault's name begins with.
SCAN_FAULTS := $(filter-out _%,$(basename $(notdir $(wildcard tests/cases/scan_faults/*.py))))
SCAN_TILE_FAULTS := $(basename $(notdir $(wildcard tests/cases/scan_faults/ep_tile/*.py)))
SCAN_FAULT_DIR := $(SIM_DIR)/scan_faults
RESET_FAULTS := $(basename $(notdir $(wildcard tests/cases/reset_faults/*.patch)))
RESET_FAULT_DIR := $(SIM_DIR)/reset_faults

.PHONY: $(addprefix scan-fault-,$(SCAN_FAULTS)) $(addprefix scan-fault-ep_tile-,$(SCAN_TILE_FAULTS)) \
  $(addprefix reset-fault-,$(RESET_FAULTS))

check-scan-faults: check-scan-ep_cluster check-scan-ep_tile $(addprefix scan-fault-,$(SCAN_FAULTS)) \
  $(addprefix scan-fault-ep_tile-,$(SCAN_TILE_FAULTS))
	@echo "scan shift check: all $(words $(SCAN_FAULTS) $(SCAN_TILE_FAULTS)) faults caught"

$(addprefix scan-fault-,$(SCAN_FAULTS)): scan-fault-%:
	@rm -rf $(SCAN_FAULT_DIR)/$*
	@mkdir -p $(SCAN_FAULT_DIR)/$*/ep_cluster
	python3 tests/cases/scan_faults/$*.py $(NETLIST_DIR)/ep_cluster/6_final.v $(SCAN_FAULT_DIR)/$*/ep_cluster/6_final.v
	@if $(SCAN_SHIFT) ep_cluster --netlists $(SCAN_FAULT_DIR)/$* --work $(SCAN_FAULT_DIR)/$*/work \
	    > $(SCAN_FAULT_DIR)/$*/check.log 2>&1; then \
	  echo "scan fault $*: the scan shift check passed the damaged netlist"; exit 1; fi
	@grep -m 3 "^FAIL $(firstword $(subst _, ,$*)):" $(SCAN_FAULT_DIR)/$*/check.log \
	  || { echo "scan fault $*: no $(firstword $(subst _, ,$*)) failure, see $(SCAN_FAULT_DIR)/$*/check.log"; exit 1; }

$(addprefix scan-fault-ep_tile-,$(SCAN_TILE_FAULTS)): scan-fault-ep_tile-%:
	@rm -rf $(SCAN_FAULT_DIR)/ep_tile/$*
	@mkdir -p $(SCAN_FAULT_DIR)/ep_tile/$*/ep_tile $(SCAN_FAULT_DIR)/ep_tile/$*/ep_cluster $(SCAN_FAULT_DIR)/ep_tile/$*/ep_exchange
	python3 tests/cases/scan_faults/ep_tile/$*.py $(NETLIST_DIR)/ep_tile/6_final.v $(SCAN_FAULT_DIR)/ep_tile/$*/ep_tile/6_final.v
	@for level in ep_cluster ep_exchange; do \
	  ln -s $(abspath $(NETLIST_DIR))/$$level/6_final.v $(SCAN_FAULT_DIR)/ep_tile/$*/$$level/6_final.v; done
	@if $(SCAN_SHIFT) ep_tile --netlists $(SCAN_FAULT_DIR)/ep_tile/$* --work $(SCAN_FAULT_DIR)/ep_tile/$*/work \
	    --threads $(SIM_THREADS) > $(SCAN_FAULT_DIR)/ep_tile/$*/check.log 2>&1; then \
	  echo "scan fault ep_tile/$*: the scan shift check passed the damaged netlist"; exit 1; fi
	@grep -m 3 "^FAIL $(firstword $(subst _, ,$*)):" $(SCAN_FAULT_DIR)/ep_tile/$*/check.log \
	  || { echo "scan fault ep_tile/$*: no $(firstword $(subst _, ,$*)) failure, see $(SCAN_FAULT_DIR)/ep_tile/$*/check.log"; exit 1; }

check-reset-faults: check-reset-x $(addprefix reset-fault-,$(RESET_FAULTS))
	@echo "reset check: all $(words $(RESET_FAULTS)) faults caught"

$(addprefix reset-fault-,$(RESET_FAULTS)): reset-fault-%:
	@rm -rf $(RESET_FAULT_DIR)/$*
	@mkdir -p $(RESET_FAULT_DIR)/$*
	cp -r rtl $(RESET_FAULT_DIR)/$*/rtl
	patch -s --fuzz=0 -d $(RESET_FAULT_DIR)/$*/rtl -p1 < tests/cases/reset_faults/$*.patch
	@if $(RESET_X) --rtl $(RESET_FAULT_DIR)/$*/rtl --work $(RESET_FAULT_DIR)/$*/work \
	    > $(RESET_FAULT_DIR)/$*/check.log 2>&1; then \
	  echo "reset fault $*: the reset check passed the patched RTL"; exit 1; fi
	@grep -m 3 "^FAIL $(firstword $(subst _, ,$*)):" $(RESET_FAULT_DIR)/$*/check.log \
	  || { echo "reset fault $*: no $(firstword $(subst _, ,$*)) failure, see $(RESET_FAULT_DIR)/$*/check.log"; exit 1; }

# Each bench fault patches a copy of the RTL, and the tile testbench's run named by the fault's
# folder must fail on it with the line that the patch names.
check-bench-faults:
	$(BENCH_FAULTS) --work $(SIM_DIR)/bench_faults --threads $(SIM_THREADS)

# Reset synchronizer structure of the RTL in functional mode. RESET_SYNC_RTL=folder points the
# check at other RTL, and each fault patches a copy of rtl/ and must fail with a line of the
# rule that the fault's name begins with.
RESET_SYNC := python3 checks/reset_sync.py
RESET_SYNC_RTL ?= rtl
RESET_SYNC_FAULTS := $(basename $(notdir $(wildcard tests/cases/reset_sync_faults/*.patch)))
RESET_SYNC_FAULT_DIR := $(SIM_DIR)/reset_sync_faults

.PHONY: check-reset-sync check-reset-sync-faults $(addprefix reset-sync-fault-,$(RESET_SYNC_FAULTS))

check-reset-sync:
	$(RESET_SYNC) --rtl $(RESET_SYNC_RTL) --work $(SIM_DIR)/reset_sync

check-reset-sync-faults: check-reset-sync $(addprefix reset-sync-fault-,$(RESET_SYNC_FAULTS))
	@echo "reset synchronizer check: all $(words $(RESET_SYNC_FAULTS)) faults caught"

$(addprefix reset-sync-fault-,$(RESET_SYNC_FAULTS)): reset-sync-fault-%:
	@rm -rf $(RESET_SYNC_FAULT_DIR)/$*
	@mkdir -p $(RESET_SYNC_FAULT_DIR)/$*
	cp -r rtl $(RESET_SYNC_FAULT_DIR)/$*/rtl
	patch -s --fuzz=0 -d $(RESET_SYNC_FAULT_DIR)/$*/rtl -p1 < tests/cases/reset_sync_faults/$*.patch
	@if $(RESET_SYNC) --rtl $(RESET_SYNC_FAULT_DIR)/$*/rtl --work $(RESET_SYNC_FAULT_DIR)/$*/work \
	    > $(RESET_SYNC_FAULT_DIR)/$*/check.log 2>&1; then \
	  echo "reset synchronizer fault $*: the check passed the patched RTL"; exit 1; fi
	@grep -m 3 "^FAIL $(firstword $(subst _, ,$*)):" $(RESET_SYNC_FAULT_DIR)/$*/check.log \
	  || { echo "reset synchronizer fault $*: no $(firstword $(subst _, ,$*)) failure, see $(RESET_SYNC_FAULT_DIR)/$*/check.log"; exit 1; }

# Directed run of the AHB slave with the control registers. A register write is cut by an eval
# reset that falls just before an edge, the slave's state and request are placed split at that
# edge, and the read after the reset must complete with OKAY. The run without the placed split
# is the bench's own control. In the late runs a fabric reset falls just before the edge that
# takes a write's data, and the write must not be handed over, also where the fabric reset
# synchronizer's first stage is placed to resolve one clock late. SLAVE_SPLIT_RTL=folder points
# it at other RTL, and each fault patches a copy of rtl/ and must fail with a line of the rule
# that its name begins with.
SLAVE_SPLIT_RTL ?= rtl
SLAVE_SPLIT_DIR ?= $(SIM_DIR)/slave_split
SLAVE_SPLIT_SOURCES := ep_ahb_slave.v ep_regs.v ep_sync.v ep_clock_gate.v ep_reset_sync.v
SLAVE_SPLIT_RUNS := split1_phase211 split1_phase587 split1_phase1043 split0_phase211 \
  late1_phase211 late1_phase587 late0_phase211
SLAVE_SPLIT_FAULTS := $(basename $(notdir $(wildcard tests/cases/slave_split_faults/*.patch)))
SLAVE_SPLIT_FAULT_DIR := $(SIM_DIR)/slave_split_faults

.PHONY: check-slave-split check-slave-split-faults $(addprefix slave-split-fault-,$(SLAVE_SPLIT_FAULTS))

check-slave-split:
	@rm -rf $(SLAVE_SPLIT_DIR)
	@mkdir -p $(SLAVE_SPLIT_DIR)
	iverilog -g2012 -s slave_split_tb -o $(SLAVE_SPLIT_DIR)/tb.vvp checks/slave_split_tb.v \
	  $(addprefix $(SLAVE_SPLIT_RTL)/,$(SLAVE_SPLIT_SOURCES)) > $(SLAVE_SPLIT_DIR)/compile.log 2>&1 \
	  || { cat $(SLAVE_SPLIT_DIR)/compile.log; echo "FAIL tool: iverilog could not compile the bench"; exit 1; }
	@status=0; \
	for run in $(SLAVE_SPLIT_RUNS); do \
	  kind=$${run%%_*}; phase=$${run##*phase}; \
	  case $$kind in \
	    split*) mode=+placed_split=$${kind#split} ;; \
	    late*) mode=+late_reset=$${kind#late} ;; \
	  esac; \
	  vvp -n $(SLAVE_SPLIT_DIR)/tb.vvp $$mode +eval_phase=$$phase \
	    > $(SLAVE_SPLIT_DIR)/$$run.log 2>&1; \
	  grep -E "^(FAIL|  |slave_split)" $(SLAVE_SPLIT_DIR)/$$run.log; \
	  grep -q "^slave_split: PASS" $(SLAVE_SPLIT_DIR)/$$run.log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "check-slave-split: PASS, $(words $(SLAVE_SPLIT_RUNS)) runs"; \
	else echo "check-slave-split: FAILED, see $(SLAVE_SPLIT_DIR)"; exit 1; fi

check-slave-split-faults: check-slave-split $(addprefix slave-split-fault-,$(SLAVE_SPLIT_FAULTS))
	@echo "slave split check: all $(words $(SLAVE_SPLIT_FAULTS)) faults caught"

$(addprefix slave-split-fault-,$(SLAVE_SPLIT_FAULTS)): slave-split-fault-%:
	@rm -rf $(SLAVE_SPLIT_FAULT_DIR)/$*
	@mkdir -p $(SLAVE_SPLIT_FAULT_DIR)/$*
	cp -r rtl $(SLAVE_SPLIT_FAULT_DIR)/$*/rtl
	patch -s --fuzz=0 -d $(SLAVE_SPLIT_FAULT_DIR)/$*/rtl -p1 < tests/cases/slave_split_faults/$*.patch
	@if $(MAKE) --no-print-directory check-slave-split SLAVE_SPLIT_RTL=$(SLAVE_SPLIT_FAULT_DIR)/$*/rtl \
	    SLAVE_SPLIT_DIR=$(SLAVE_SPLIT_FAULT_DIR)/$*/work > $(SLAVE_SPLIT_FAULT_DIR)/$*/check.log 2>&1; then \
	  echo "slave split fault $*: the check passed the patched RTL"; exit 1; fi
	@grep -m 3 "^FAIL $(firstword $(subst _, ,$*)):" $(SLAVE_SPLIT_FAULT_DIR)/$*/check.log \
	  || { echo "slave split fault $*: no $(firstword $(subst _, ,$*)) failure, see $(SLAVE_SPLIT_FAULT_DIR)/$*/check.log"; exit 1; }

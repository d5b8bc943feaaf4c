# Implementation of the hardened partitions
# Each stage restarts from the database that the stage before it saved, and runs
# again only when the content of its inputs has changed (flow/scripts/run_stage.sh).

LEVELS := ep_cluster ep_exchange
STAGES := synth floorplan pdn place
THREADS ?= 8
export THREADS

STAGE := flow/scripts/run_stage.sh
FLOORPLAN_CHECK := openroad -no_init -no_splash -exit flow/scripts/check_floorplan.tcl
SHELL := /bin/bash
COMMA := ,

.PHONY: all ci-place $(foreach level,$(LEVELS),$(addsuffix -$(level),$(STAGES) cts groute route eco final gds check check-floorplan))

all: $(addprefix place-,$(LEVELS))

define level_rules
synth-$(1):
	$(STAGE) $(1) synth
floorplan-$(1): synth-$(1)
	$(STAGE) $(1) floorplan
pdn-$(1): floorplan-$(1)
	$(STAGE) $(1) pdn
place-$(1): pdn-$(1)
	$(STAGE) $(1) place
cts-$(1): place-$(1)
	$(STAGE) $(1) cts
groute-$(1): cts-$(1)
	$(STAGE) $(1) groute
route-$(1): groute-$(1)
	$(STAGE) $(1) route
eco-$(1): route-$(1)
	$(STAGE) $(1) eco
final-$(1): eco-$(1)
	$(STAGE) $(1) final
gds-$(1): final-$(1)
	$(STAGE) $(1) gds
check-$(1): place-$(1)
	$(STAGE) $(1) check
check-floorplan-$(1): place-$(1)
	LEVEL=$(1) CHECK_DB=build/$(1)/3_place.odb $(FLOORPLAN_CHECK)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include flow/ep_tile/tile.mk
include checks/phys.mk
include checks/sim.mk
include checks/flat.mk
include eco/revb.mk

# Synthesis through placement of the cluster, then the sign-off preconditions:
# every endpoint constrained, every SDC object found, macros legal, every supply
# pin on the grid.
ci-place: check-ep_cluster

# Floorplan and scan targets of the placed top, on whatever database its flow has written
.PHONY: check-floorplan-ep_tile check-floorplan-faults
check-floorplan-ep_tile:
	LEVEL=ep_tile CHECK_DB=build/ep_tile/3_place.odb $(FLOORPLAN_CHECK)

# Each fault damages a copy of the placed cluster, and the check must fail on it
# with a line of the rule that the fault's name begins with.
FAULTS := $(basename $(notdir $(wildcard tests/cases/floorplan_faults/*.tcl)))
FAULT_DIR := build/floorplan_faults

.PHONY: $(addprefix fault-,$(FAULTS))
check-floorplan-faults: check-floorplan-ep_cluster $(addprefix fault-,$(FAULTS))
	@echo "floorplan check: all $(words $(FAULTS)) faults caught"

$(addprefix fault-,$(FAULTS)): fault-%: place-ep_cluster
	@mkdir -p $(FAULT_DIR)
	@rm -f $(FAULT_DIR)/$*.odb
	FAULT_SOURCE=build/ep_cluster/3_place.odb FAULT_DB=$(FAULT_DIR)/$*.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_faults/$*.tcl > $(FAULT_DIR)/$*.fault.log 2>&1 \
	  || { cat $(FAULT_DIR)/$*.fault.log; exit 1; }
	@test -f $(FAULT_DIR)/$*.odb || { echo "fault $*: no damaged database written"; exit 1; }
	@if LEVEL=ep_cluster CHECK_DB=$(FAULT_DIR)/$*.odb $(FLOORPLAN_CHECK) > $(FAULT_DIR)/$*.log 2>&1; then \
	  echo "fault $*: the floorplan check passed the damaged database"; exit 1; fi
	@grep "^FAIL $(firstword $(subst _, ,$*)):" $(FAULT_DIR)/$*.log \
	  || { echo "fault $*: no $(firstword $(subst _, ,$*)) failure, see $(FAULT_DIR)/$*.log"; exit 1; }

# Sign-off of every level of both revisions from the routed databases, with the project's own checks
# Each level's run goes to build/signoff/LEVEL, where the tile's run finds the partitions', and
# writes its main figures to runs/signoff.csv, which the record check compares.
# Every part runs, and the target fails at the end if any part failed.
# The three partition runs go side by side with the own checks that read no sign-off run, then
# both tiles, which need the partitions' runs, then the own checks that read the runs beside
# revision B's. Runs that share a phase start three minutes apart, so that no two rewrite
# runs/signoff.csv at the same moment.
SIGNOFF_JOBS ?= 8
SIGNOFF_PARTITION_JOBS := 5
SIGNOFF_TILE_JOBS := 7
SIGNOFF_STAGGER := 180
SIGNOFF_LEVELS := ep_cluster ep_exchange ep_tile
OWN_CHECKS_BUILD := check-floorplan-ep_cluster check-floorplan-ep_exchange check-floorplan-ep_tile \
  check-floorplan-faults check-scan-ep_cluster check-scan-ep_exchange check-scan-ep_tile \
  check-scan-faults check-reset-x check-reset-faults check-bench-faults \
  check-reset-sync check-reset-sync-faults check-slave-split check-slave-split-faults
OWN_CHECKS_RUNS := check-phys check-phys-faults check-flat-timing check-flat-clock check-flat-faults
OWN_CHECKS := $(OWN_CHECKS_BUILD) $(OWN_CHECKS_RUNS)

.PHONY: signoff own-checks own-checks-build own-checks-runs revb-checks \
  $(addprefix signoff-,$(SIGNOFF_LEVELS))
# usage: $(call side_by_side,TARGETS,JOBS)
define side_by_side
delay=0; pids=; \
for target in $(1); do \
  ( sleep $$delay; $(MAKE) --no-print-directory -k SIGNOFF_JOBS=$(2) REVB_SIGNOFF_JOBS=$(2) $$target ) & \
  pids="$$pids $$!"; delay=$$((delay + $(SIGNOFF_STAGGER))); \
done; \
for job in $$pids; do wait $$job || status=1; done
endef

signoff: handoff
	@status=0; \
	$(call side_by_side,signoff-ep_cluster signoff-ep_exchange signoff-ep_exchange_revb own-checks-build,$(SIGNOFF_PARTITION_JOBS)); \
	$(call side_by_side,signoff-ep_tile signoff-ep_tile_revb,$(SIGNOFF_TILE_JOBS)); \
	$(call side_by_side,own-checks-runs revb-checks,$(SIGNOFF_TILE_JOBS)); \
	[ $$status = 0 ] && echo "make signoff: every level and own check passed" || echo "make signoff: FAILED"; \
	exit $$status

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_JOBS) --record > build/signoff_$*.txt 2>&1; \
	  code=$$?; tail -n 40 build/signoff_$*.txt; exit $$code

own-checks: $(OWN_CHECKS)
own-checks-build: $(OWN_CHECKS_BUILD)
own-checks-runs: $(OWN_CHECKS_RUNS)
revb-checks: check-revb check-revb-flat check-revb-ir

# Revision B's flat timing, flat clock and summed IR drop, on the revision B runs of the tile
# and the exchange and revision A's cluster run
REVB_RUNS := build/revb_runs
.PHONY: check-revb-flat check-revb-ir revb-runs
revb-runs:
	@mkdir -p $(REVB_RUNS)
	ln -sfn $(abspath build/signoff/ep_tile_revb) $(REVB_RUNS)/ep_tile
	ln -sfn $(abspath build/signoff/ep_exchange_revb) $(REVB_RUNS)/ep_exchange
	ln -sfn $(abspath build/signoff/ep_cluster) $(REVB_RUNS)/ep_cluster

check-revb-flat: revb-runs
	$(MAKE) --no-print-directory -k check-flat-timing check-flat-clock FLAT_SIGNOFF=$(REVB_RUNS) \
	  FLAT_DIR=build/flat_revb FLAT_SDC_func=$(abspath build/ep_tile_revb/ep_tile_func.sdc)

check-revb-ir: revb-runs
	$(MAKE) --no-print-directory check-ir IR_REPORTS=$(REVB_RUNS) IR_TILE_DB=build/ep_tile_revb/6_final.odb \
	  IR_TILE_DIR=build/ir_tile_revb

# Landing check
# The parts run side by side, each logging to build/ci, with threads pinned for a
# 15-core machine. The tile's mutants take most of the time, a few core-minutes for
# each of some 50 simulated mutants, so they get most of the cores.
CI_DIR := build/ci
CI_PARTS := ci-model ci-tile-signoff ci-cluster-signoff ci-exchange-signoff ci-cluster ci-exchange ci-tile
CI_FLOW_THREADS := 3
CI_MUTANT_JOBS := 12

.PHONY: ci $(CI_PARTS) ci-cluster-early
ci:
	@mkdir -p $(CI_DIR)
	@status=0; \
	for part in $(CI_PARTS); do \
	  ( start=$$(date +%s); \
	    $(MAKE) --no-print-directory -j 3 -Otarget THREADS=$(CI_FLOW_THREADS) $$part > $(CI_DIR)/$$part.log 2>&1; \
	    code=$$?; \
	    echo "$$part: $$([ $$code = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; \
	    [ $$code = 0 ] || tail -n 30 $(CI_DIR)/$$part.log; \
	    exit $$code ) & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status = 0 ] && echo "ci: passed" || echo "ci: FAILED"; \
	exit $$status

# signoff exits 0 on PASS, OPEN and PARTIAL, and the verdict line is read as well.
# usage: $(call signoff_run,ARGUMENTS,OUT)
define signoff_run
signoff run $(1) --out build/signoff/$(2) > $(CI_DIR)/$(2).txt 2>&1; code=$$?; cat $(CI_DIR)/$(2).txt; \
  [ $$code = 0 ] && tail -n 1 $(CI_DIR)/$(2).txt | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) '
endef

# Reference model, the bench programs regenerated into a scratch copy, and the reset and
# revision B step key tests
ci-model:
	python3 model/test_model.py
	rm -rf $(CI_DIR)/cases
	mkdir -p $(CI_DIR)/cases/model $(CI_DIR)/cases/tests/cases
	cp model/*.py $(CI_DIR)/cases/model/
	python3 $(CI_DIR)/cases/model/gen_cases.py > $(CI_DIR)/cases/gen_cases.txt
	diff -r -x '*_faults' -x revb_keys tests/cases $(CI_DIR)/cases/tests/cases
	$(MAKE) --no-print-directory check-reset-x check-reset-faults SIM_DIR=$(CI_DIR)/sim
	$(MAKE) --no-print-directory check-reset-sync-faults check-slave-split-faults SIM_DIR=$(CI_DIR)/sim
	$(MAKE) --no-print-directory test-revb-keys

ci-tile-signoff:
	$(call signoff_run,signoff/ep_tile.toml -j $(CI_MUTANT_JOBS) --only lock$(COMMA)design$(COMMA)bench$(COMMA)coverage$(COMMA)mutants,ci_tile)

# The partitions' benches are the tile's bench run at their instances, so each runs as a
# part of its own rather than one after the other.
ci-cluster-signoff:
	$(call signoff_run,signoff/ep_cluster.toml -j 1 --only lock$(COMMA)design$(COMMA)bench,ci_cluster)

ci-exchange-signoff:
	$(call signoff_run,signoff/ep_exchange.toml -j 1 --only lock$(COMMA)design$(COMMA)bench,ci_exchange)

# Cluster through global placement with its checks, its constraints and taps on the
# placed database, and the floorplan check with its faults
ci-cluster: ci-place ci-cluster-early check-floorplan-faults
ci-cluster-early: place-ep_cluster
	$(call signoff_run,signoff/ep_cluster.toml -j 1 --early build/ep_cluster/3_place.odb,ci_cluster_early)

# Synthesis of the exchange and the top, each with its constraints on the netlist
ci-exchange: synth-ep_exchange
	$(call signoff_run,signoff/ep_exchange.toml -j 1 --early build/ep_exchange/1_synth.v,ci_exchange_early)

ci-tile: synth-ep_tile
	$(call signoff_run,signoff/ep_tile.toml -j 1 --early build/ep_tile/1_synth.v,ci_tile_early)

# Implementation of the hardened partitions
# Each stage restarts from the database that the stage before it saved, and runs
# again only when the content of its inputs has changed (flow/scripts/run_stage.sh).

LEVELS := ep_cluster ep_exchange
STAGES := synth floorplan pdn place
THREADS ?= 8
export THREADS

STAGE := flow/scripts/run_stage.sh

.PHONY: all ci-place $(foreach level,$(LEVELS),$(addsuffix -$(level),$(STAGES) check))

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
check-$(1): place-$(1)
	$(STAGE) $(1) check
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Synthesis through placement of the cluster, then the sign-off preconditions:
# every endpoint constrained, every SDC object found, macros legal, every supply
# pin on the grid.
ci-place: check-ep_cluster

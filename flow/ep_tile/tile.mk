# Tile top level and the partitions' abstracts
# Included by the Makefile. Each stage and each abstract view restarts only when the
# content of its inputs has changed (flow/ep_tile/run_stage.sh).

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := all
endif

TILE_STAGE := flow/ep_tile/run_stage.sh
PARTITIONS := ep_cluster ep_exchange

# Abstracts come from the placed partitions until they are routed.
ABSTRACT_SOURCE ?= 3_place
export ABSTRACT_SOURCE

.PHONY: $(addprefix abstract-,$(PARTITIONS)) synth-ep_tile floorplan-ep_tile pdn-ep_tile \
  place-ep_tile image-ep_tile

# One openroad session for each corner
define abstract_rules
abstract-$(1): $(if $(filter 3_place,$(ABSTRACT_SOURCE)),place-$(1))
	$(TILE_STAGE) abstract $(1) slow
	$(TILE_STAGE) abstract $(1) fast
	$(TILE_STAGE) abstract $(1) typical
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

synth-ep_tile:
	$(TILE_STAGE) synth
floorplan-ep_tile: synth-ep_tile $(addprefix abstract-,$(PARTITIONS))
	$(TILE_STAGE) floorplan
pdn-ep_tile: floorplan-ep_tile
	$(TILE_STAGE) pdn
place-ep_tile: pdn-ep_tile
	$(TILE_STAGE) place
image-ep_tile: place-ep_tile
	$(TILE_STAGE) image

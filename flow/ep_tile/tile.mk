# Tile top level and the partitions' abstracts
# Included by the Makefile. Each stage and each abstract view restarts only when the
# content of its inputs has changed (flow/ep_tile/run_stage.sh).

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := all
endif

TILE_STAGE := flow/ep_tile/run_stage.sh
PARTITIONS := ep_cluster ep_exchange

# Abstracts come from the routed partitions with their extracted parasitics.
ABSTRACT_SOURCE ?= 6_final
export ABSTRACT_SOURCE

.PHONY: $(addprefix abstract-,$(PARTITIONS)) synth-ep_tile floorplan-ep_tile pdn-ep_tile \
  place-ep_tile cts-ep_tile groute-ep_tile route-ep_tile eco-ep_tile trim-ep_tile slew-ep_tile final-ep_tile gds-ep_tile image-ep_tile

# One openroad session for each corner
define abstract_rules
abstract-$(1): $(if $(filter 3_place,$(ABSTRACT_SOURCE)),place-$(1),final-$(1))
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
cts-ep_tile: place-ep_tile
	$(TILE_STAGE) cts
groute-ep_tile: cts-ep_tile
	$(TILE_STAGE) groute
route-ep_tile: groute-ep_tile
	$(TILE_STAGE) route
eco-ep_tile: route-ep_tile
	$(TILE_STAGE) eco
trim-ep_tile: eco-ep_tile
	$(TILE_STAGE) trim
slew-ep_tile: trim-ep_tile
	$(TILE_STAGE) slew
final-ep_tile: slew-ep_tile
	$(TILE_STAGE) final
gds-ep_tile: final-ep_tile $(addprefix gds-,$(PARTITIONS))
	$(TILE_STAGE) gds
image-ep_tile: place-ep_tile
	$(TILE_STAGE) image

# Hand-off views of both revisions and every level: GDS, LEF, Liberty at each corner, netlist,
# SPEF at each corner and the SDC of each mode. Revision B's clusters are revision A's.
HANDOFF_DIR := build/handoff
HANDOFF := flow/scripts/handoff.sh

.PHONY: handoff handoff-reva handoff-revb
handoff: handoff-reva handoff-revb

handoff-reva: gds-ep_tile
	$(HANDOFF) ep_cluster build/ep_cluster constraints/ep_cluster_func.sdc $(HANDOFF_DIR)/reva/ep_cluster
	$(HANDOFF) ep_exchange build/ep_exchange constraints/ep_exchange_func.sdc $(HANDOFF_DIR)/reva/ep_exchange
	$(HANDOFF) ep_tile build/ep_tile constraints/ep_tile_func.sdc $(HANDOFF_DIR)/reva/ep_tile \
	  build/ep_cluster build/ep_exchange

handoff-revb: gds-ep_tile_revb abstract-ep_exchange_revb
	$(HANDOFF) ep_exchange $(REVB_EXCHANGE) $(REVB_EXCHANGE)/ep_exchange_func.sdc $(HANDOFF_DIR)/revb/ep_exchange
	$(HANDOFF) ep_tile $(REVB_TILE) $(REVB_TILE)/ep_tile_func.sdc $(HANDOFF_DIR)/revb/ep_tile \
	  $(REVA_CLUSTER) $(REVB_EXCHANGE)

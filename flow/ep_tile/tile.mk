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
  place-ep_tile cts-ep_tile groute-ep_tile route-ep_tile eco-ep_tile final-ep_tile gds-ep_tile image-ep_tile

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
final-ep_tile: eco-ep_tile
	$(TILE_STAGE) final
gds-ep_tile: final-ep_tile $(addprefix gds-,$(PARTITIONS))
	$(TILE_STAGE) gds
image-ep_tile: place-ep_tile
	$(TILE_STAGE) image

# The tile's own views for the chip, one corner a session like the partitions'
.PHONY: abstract-ep_tile
abstract-ep_tile: final-ep_tile
	ABSTRACT_SOURCE=6_final $(TILE_STAGE) abstract ep_tile slow
	ABSTRACT_SOURCE=6_final $(TILE_STAGE) abstract ep_tile fast
	ABSTRACT_SOURCE=6_final $(TILE_STAGE) abstract ep_tile typical

# Hand-off views of every level: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC
HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := ep_cluster ep_exchange ep_tile

.PHONY: handoff
handoff: gds-ep_tile abstract-ep_tile
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  for file in 6_final.gds 6_final.v 6_final.spef $$level.lef $${level}_slow.lib $${level}_fast.lib \
	    $${level}_typical.lib; do \
	    test -f build/$$level/$$file || { echo "handoff: build/$$level/$$file is missing"; exit 1; }; \
	    cp build/$$level/$$file $(HANDOFF_DIR)/$$level/$${file/6_final/$$level}; \
	  done; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF_DIR)/$$level/; \
	done
	@ls -l $(HANDOFF_DIR)/*

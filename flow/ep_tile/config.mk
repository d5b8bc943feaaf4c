# Tile top level: ORFS synthesis settings
REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export PLATFORM = asap7
export DESIGN_NAME = ep_tile
export DESIGN_NICKNAME = ep_tile

# The partitions enter as port-only black boxes, written from their RTL into the build
# folder, so that the top is synthesized without their views.
RTL_DIR ?= $(REPO)/rtl
TILE_BUILD ?= $(REPO)/build/ep_tile
export PARTITION_RTL = $(addprefix $(RTL_DIR)/, ep_cluster.v ep_exchange.v)
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
  ep_tile.v ep_reset_sync.v ep_ahb_slave.v ep_regs.v ep_cycle_ctrl.v ep_xport.v \
  ep_ring.v ep_sync.v ep_clock_gate.v) \
  $(TILE_BUILD)/partitions.v
export SDC_FILE ?= $(REPO)/constraints/ep_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

include $(REPO)/flow/scripts/synth.mk

# Abstracts of the placed partitions, written by flow/scripts/abstract.tcl
PARTITIONS := ep_cluster ep_exchange
export ADDITIONAL_LEFS = $(foreach level,$(PARTITIONS),$(REPO)/build/$(level)/$(level).lef)
export TILE_SLOW_LIBS = $(foreach level,$(PARTITIONS),$(REPO)/build/$(level)/$(level)_slow.lib)
export TILE_FAST_LIBS = $(foreach level,$(PARTITIONS),$(REPO)/build/$(level)/$(level)_fast.lib)
export TILE_TYPICAL_LIBS = $(foreach level,$(PARTITIONS),$(REPO)/build/$(level)/$(level)_typical.lib)

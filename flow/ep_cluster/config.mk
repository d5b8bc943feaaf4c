# Evaluation cluster: ORFS synthesis settings
REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export PLATFORM = asap7
export DESIGN_NAME = ep_cluster
export DESIGN_NICKNAME = ep_cluster

RTL_DIR ?= $(REPO)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
  ep_cluster.v ep_sched_store.v ep_net_store.v ep_eval_core.v ep_eval_lane.v \
  ep_level_seq.v ep_change_tracker.v ep_level_decoder.v ep_level_scan.v \
  ep_level_thermometer.v ep_load_unit.v ep_clock_gate.v \
  ep_sram_256x128.v ep_regfile_128x64.v ep_sram_64x256.v ep_sram_64x28.v)
export SDC_FILE ?= $(REPO)/constraints/ep_cluster_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

include $(REPO)/flow/scripts/synth.mk

export ADDITIONAL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
  fakeram_256x128.lef fakeregfile_128x64.lef fakeram7_64x256.lef fakeram7_64x28.lef)
export ADDITIONAL_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  fakeram_256x128.lib fakeregfile_128x64.lib fakeram7_64x256.lib fakeram7_64x28.lib)

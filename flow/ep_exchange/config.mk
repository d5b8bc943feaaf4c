# Exchange: ORFS synthesis settings
REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export PLATFORM = asap7
export DESIGN_NAME = ep_exchange
export DESIGN_NICKNAME = ep_exchange

RTL_DIR ?= $(REPO)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
  ep_exchange.v ep_exchange_load.v ep_xbar.v ep_xbar_mux.v ep_clock_gate.v \
  ep_sram_256x128.v)
export SDC_FILE ?= $(REPO)/constraints/ep_exchange_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

include $(REPO)/flow/scripts/synth.mk

# ABC maps nearly half of the crossbar to SLVT, so the exchange is mapped
# without it. Placement repair may still swap single cells on the worst paths.
export ASAP7_USE_VT = LVT RVT

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

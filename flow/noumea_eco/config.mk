# Release 1.2 synthesis settings
# The frozen chip's settings, with the RTL taken from the patched copy.

include $(dir $(lastword $(MAKEFILE_LIST)))../noumea/config.mk

NOUMEA_ECO_RTL ?= $(NOUMEA_ROOT)/build/eco/rtl
export VERILOG_FILES = $(NOUMEA_ECO_RTL)/noumea_pkg.sv \
  $(filter-out %/noumea_pkg.sv %/model_bank.sv %/sram_2048x64.sv,$(sort $(wildcard $(NOUMEA_ECO_RTL)/*.sv)))

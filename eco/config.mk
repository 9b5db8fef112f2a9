# Synthesis of the patched copy: the released settings with the copy's RTL

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/eco/src/rtl/*.v))

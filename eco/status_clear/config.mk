# The release 1.0 top's settings, with the patched copy of the RTL as its sources.
# The layout steps of the ECO read the 1.0 configuration itself.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/aflao_rast/config.mk

STATUS_CLEAR_SOURCE ?= $(PROJECT_ROOT)/build/eco/status_clear/source
export VERILOG_FILES = $(shell python3 $(FLOW_DIR)/aflao_rast/sources.py $(STATUS_CLEAR_SOURCE))

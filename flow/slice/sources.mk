# SOURCES
SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_VARIANT ?= base
SLICE_RTL_FILES ?= $(sort $(wildcard $(SLICE_ROOT)/rtl/slice/*.sv) $(wildcard $(SLICE_ROOT)/rtl/common/*.sv))

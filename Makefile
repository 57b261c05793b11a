# Dhulera-DPD build. Tool command lines live in tools/*.mk; the rest of the
# flow is plain scripts and settings.

TOP      := dhulera_dpd
BUILD    := build
export PDK_ROOT ?= /opt/pdk

.PHONY: all
all: bench flow-place

include $(wildcard mk/*.mk)
include $(wildcard tests/unit/unit.mk)
include $(wildcard tools/*.mk)

# A level's own settings are read last, over the released ones.
ifneq ($(LEVEL_SETTINGS),)
include $(LEVEL_SETTINGS)
endif

# =============================================================================
# Makefile : build, test and sign-off entry points
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        ?= build
THREADS      ?= 4
LEVELS       := uoc_bank uoc_delivery siskin_uoc

# Revision A0 is the frozen RTL in rtl/. B0 is made from it by eco/b0.patch
# in build/b0/rtl, where REVISION=B0 points the testbench, the function
# checks, synthesis and equivalence checking.
REVISION     ?= A0
ifeq ($(REVISION),B0)
REVISION_DIR := b0/
RTL_DIR      := $(BUILD)/b0/rtl
else ifeq ($(REVISION),A0)
REVISION_DIR :=
else
$(error REVISION is A0 or B0, not $(REVISION))
endif

# The machine image sets FLOW_HOME; a shell without it gets the installed flow
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: test

include $(sort $(wildcard mk/*.mk))

# =============================================================================
# Makefile : build, test and sign-off entry points
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        ?= build
THREADS      ?= 4
LEVELS       := uoc_bank uoc_delivery siskin_uoc

# The machine image sets FLOW_HOME; a shell without it gets the installed flow
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: test

include $(sort $(wildcard mk/*.mk))

# =============================================================================
# Makefile : build, test and sign-off entry points
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        ?= build
THREADS      ?= 4
LEVELS       := uoc_bank uoc_delivery siskin_uoc

.PHONY: all
all: test

include $(sort $(wildcard mk/*.mk))

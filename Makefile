# stage targets live in the fragments below, one per area of the flow
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 4
export THREADS

.PHONY: all
all: place

include tb/bench.mk
include formal/model.mk
include flow/synth.mk
include flow/pnr.mk

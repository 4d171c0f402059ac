# Holbaek-SCH build: RTL to hand-off views for the carrier partition and the top

BUILD ?= build
THREADS ?= 4

export BUILD THREADS

.PHONY: all test model synth place signoff clean

all: place

include tools/tools.mk
include flow/carrier.mk
include flow/top.mk
include tb/bench.mk
include murphi/model.mk

clean:
	rm -rf $(BUILD)/*

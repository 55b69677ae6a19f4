# Secchia-BRX bonding receiver: build, flow and sign-off

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# threads for each flow run; runs repeat exactly at a fixed count
THREADS ?= 8

.PHONY: all test ci model bench signoff clean

all: place

-include flow/carrier/carrier.mk
-include flow/top/top.mk
-include model/model.mk
-include tb/bench.mk

test: ci

ci:
	.ci/run

clean:
	rm -rf $(BUILD)/*

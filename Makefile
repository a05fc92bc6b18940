# bingata-cdec build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build

include tools/tools.mk
include flow/lib/asap7.mk
include flow/lib/flow.mk

.PHONY: all FORCE
all: cdec_part

include flow/cdec_part/part.mk
-include flow/bingata_cdec/top.mk
-include scripts/checks.mk
-include scripts/spares.mk
-include scripts/base_layers.mk
-include scripts/bist.mk
-include scripts/tap_status.mk
-include scripts/wake.mk
-include scripts/power.mk
-include scripts/handoff.mk
-include scripts/timing.mk
-include scripts/ci.mk
-include scripts/signoff.mk

# Sharjah-CLA build
SHELL := /bin/bash
TRACKER_DEPTH ?= 8
THREADS ?= 8
SIGNOFF_OUT ?= build/signoff

RTL_FILES := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all lint bench mutants early signoff ci clean
all: gds

-include flow/Makefile.inc
-include model/Makefile.inc
-include scripts/Makefile.inc
-include eco/Makefile.inc

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module cla -Irtl $(RTL_FILES) models/*.v

# Bench on RTL through the sign-off command
bench:
	signoff run signoff/cla.toml --only lock,design,bench

mutants:
	signoff run signoff/cla.toml --only lock,design,bench,mutants

clean:
	rm -rf build/*

# Continuous integration: RTL checks, the flow through global placement, early sign-off and the floorplan check
ci:
	$(MAKE) xcheck xcheck-selftest
	signoff run signoff/cla.toml --only lock,design,bench,mutants --out build/signoff_ci
	$(MAKE) -f flow/Makefile.inc build/flow/3_1_global.odb THREADS=$(THREADS)
	signoff run signoff/cla.toml --early build/flow/3_1_global.odb --out build/signoff_early
	$(MAKE) -f flow/Makefile.inc check-floorplan check-floorplan-bad THREADS=$(THREADS)

# Sharjah-CLA build
SHELL := /bin/bash
TRACKER_DEPTH ?= 8
THREADS ?= 8
SIGNOFF_OUT ?= build/signoff
# cores for the sign-off command; its whole run reads the layout for hours, alone on the machine
SIGNOFF_JOBS ?= 14

RTL_FILES := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all lint bench mutants early signoff signoff-base signoff-own signoff-eco ci clean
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
	signoff run signoff/cla.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci
	$(MAKE) -f flow/Makefile.inc build/flow/3_1_global.odb THREADS=$(THREADS)
	signoff run signoff/cla.toml --early build/flow/3_1_global.odb --out build/signoff_early
	$(MAKE) -f flow/Makefile.inc check-floorplan check-floorplan-bad THREADS=$(THREADS)

# Full rebuild and sign-off: base design to GDS and views, the sign-off command, the project's own checks, then the
# two functional ECOs on the base routed database. Each part is also a target of its own. Run alone, make signoff
# takes them one after the other; make -j 3 signoff SIGNOFF_JOBS=7 runs the base sign-off, the own checks and the
# two ECO builds side by side once the base is built, then the two ECO sign-offs side by side. The ECOs' detailed
# routes never run together (ECO_ROUTE_LOCK). While an own check fails (the clock figures, listed in
# signoff/pending), make stops starting new parts after it: make -k signoff runs every part and still exits non-zero.
.PHONY: base-build signoff-eco1 signoff-eco2
signoff: signoff-base signoff-own signoff-eco

# The whole pass routes in detail even a global route that the route stage would refuse (ROUTE_ANYWAY=1),
# so that sign-off judges the layout; the route log then says so.
base-build:
	$(MAKE) -f flow/Makefile.inc gds views THREADS=$(THREADS) ROUTE_ANYWAY=1
	$(MAKE) power-sources

# A whole sign-off run writes its figures to runs/signoff.csv (--record), which the record check reads from the
# commit.
signoff-base: base-build
	signoff run signoff/cla.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/cla | tee build/signoff_cla.log
	tail -1 build/signoff_cla.log | grep -Eq "SIGNOFF (PASS|OPEN)"

# -k runs every own check even after one fails; the target still fails then
signoff-own: base-build
	$(MAKE) -k xcheck xcheck-selftest
	$(MAKE) -k -f flow/Makefile.inc check-floorplan check-floorplan-bad clock-figures clock-figures-bad clock-figures-port-bad \
	  vt-mix vt-mix-bad scan-flush scan-flush-bad THREADS=$(THREADS)

signoff-eco: signoff-eco1 signoff-eco2
signoff-eco1 signoff-eco2: signoff-eco%: base-build
	$(MAKE) eco$* THREADS=$(THREADS)
	$(MAKE) -f flow/Makefile.inc views-eco$* THREADS=$(THREADS)
	signoff run signoff/cla_eco$*.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/cla_eco$* | tee build/signoff_cla_eco$*.log
	tail -1 build/signoff_cla_eco$*.log | grep -Eq "SIGNOFF (PASS|OPEN)"

# Functional ECO sources: base RTL and bench copied under build/ecoN/src with the ECO's patch applied
SHELL := /bin/bash

# The base sources come from the committed HEAD, because the working tree can hold edits that are not the base.
# ECO_BASE names a checkout of the base revision to copy from instead.
ECO_BASE ?=
ECO_COPY := rtl tb models design.json
ECO_PATCH_eco1 := eco/eco1_borrowing.patch
ECO_PATCH_eco2 := eco/eco2_early_release.patch
ECO_THREADS ?= 4

.PHONY: eco-src eco1-src eco2-src eco1-bench eco2-bench
eco-src: eco1-src eco2-src

# The patch is tried first without fuzz, so a base that moved under it stops here and changes no file.
eco1-src eco2-src: eco%-src:
	rm -rf build/eco$*/src build/eco$*/design.json
	mkdir -p build/eco$*/src
ifeq ($(ECO_BASE),)
	set -o pipefail; git archive HEAD $(ECO_COPY) | tar -x -C build/eco$*/src
else
	cd $(ECO_BASE) && cp -r $(ECO_COPY) $(abspath build/eco$*/src)/
endif
	@if ! patch -p1 --dry-run --batch --fuzz=0 -d build/eco$*/src < $(ECO_PATCH_eco$*) > build/eco$*/patch.log; then \
	  cat build/eco$*/patch.log; \
	  echo "eco$*: $(ECO_PATCH_eco$*) does not apply to the base sources; rebase the patch"; \
	  exit 1; \
	fi
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d build/eco$*/src < $(ECO_PATCH_eco$*)
	python3 -c 'import json, sys; \
	  root = sys.argv[1]; \
	  design = json.load(open(root + "/src/design.json")); \
	  design["files"] = [root + "/src/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [root + "/src/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(root + "/design.json", "w"), indent=2)' build/eco$*

# bench of one ECO through the sign-off command
eco1-bench eco2-bench: eco%-bench: eco%-src
	signoff run signoff/cla_eco$*.toml --only lock,design,bench --out build/signoff_eco$* -j $(ECO_THREADS)

# Physical ECO: the patched sources synthesized as the base was, then the changed cones
# patched into the base routed database
ECO_START ?= build/flow/6_final.odb
ECO_BASE_BUILD ?= build/flow
ECO_SCOPE_eco1 := u_metadata_cache.* u_repack_engine.*
ECO_SCOPE_eco2 := u_read_tracker.* u_memory_port.* u_front_end.*
ECO_RTL = python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "fakeram" not in f))'
ECO_STAGE = /usr/bin/time -f "elapsed %e s, peak %M KB" openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

.PHONY: eco1 eco2 eco1-synth eco2-synth eco1-phys eco2-phys eco1-gds eco2-gds eco1-equiv eco2-equiv
# The sub-makes run one target after the other (-j 1): each reads what the one before wrote,
# and under make -j their order is otherwise not kept.
eco1 eco2: eco%: eco%-synth
	$(MAKE) -j 1 -f eco/Makefile.inc eco$*-phys eco$*-gds eco$*-equiv eco$*-equiv-bad eco$*-scan-flush

eco1-synth eco2-synth: eco%-synth: eco%-src
	$(MAKE) -f flow/Makefile.inc BUILD=build/eco$*/synth THREADS=$(ECO_THREADS) \
	  TRACKER_DEPTH=$$(cat $(ECO_BASE_BUILD)/tracker_depth) RTL_FILES="$$($(ECO_RTL) build/eco$*/design.json)" \
	  build/eco$*/synth/synth.v
	cp build/eco$*/synth/synth.v build/eco$*/1_synth.v

# The netlist is linked in a session of its own, whose database the patch reads beside the base.
# The patch ends at the incremental global route. The detailed route (eco/eco_route.tcl) holds
# every other wire as special wiring and takes the lock named by ECO_ROUTE_LOCK, if any, so
# that it never runs beside another large route. The repair then works on the extracted wires
# of that route, and the nets that it changed are routed again in the same way. The finish
# stage adds filler.
ECO_ROUTE_LOCK ?= build/eco_route.lock
ECO_LOCKED = $(if $(ECO_ROUTE_LOCK),flock $(ECO_ROUTE_LOCK))
eco1-phys eco2-phys: eco%-phys:
	mkdir -p build/eco$*/logs
	ECO_NETLIST=build/eco$*/1_synth.v ECO_NETLIST_ODB=build/eco$*/synth/netlist.odb \
	  $(ECO_STAGE) eco/eco_netlist.tcl > build/eco$*/logs/netlist.log 2>&1
	set -o pipefail; ECO=eco$* ECO_START=$(ECO_START) ECO_OUT=build/eco$* ECO_SCOPE="$(ECO_SCOPE_eco$*)" \
	  ECO_NETLIST_ODB=build/eco$*/synth/netlist.odb BUILD=build/eco$* THREADS=$(ECO_THREADS) \
	  $(ECO_STAGE) eco/eco_patch.tcl 2>&1 | tee build/eco$*/logs/patch.log
	$(MAKE) -j 1 -f eco/Makefile.inc eco$*-route eco$*-repair eco$*-finish eco$*-timing

.PHONY: eco1-route eco2-route eco1-repair eco2-repair eco1-finish eco2-finish eco1-timing eco2-timing
# ECO_SKIP_DETAIL_ROUTE=1 leaves the ECO's nets with their global routes only, and skips the
# repair, which needs extracted wires.
ECO_SKIP_DETAIL_ROUTE ?= 0
ECO_ROUTE = set -o pipefail; ECO_ROUTE_INPUT=build/eco$*/$(1) ECO_ROUTE_OUTPUT=build/eco$*/$(2) \
  ECO_ROUTE_WORK=build/eco$*/$(3) BUILD=build/eco$* THREADS=$(ECO_THREADS) \
  $(ECO_LOCKED) $(ECO_STAGE) eco/eco_route.tcl 2>&1 | tee build/eco$*/logs/$(3).log
eco1-route eco2-route: eco%-route:
ifneq ($(ECO_SKIP_DETAIL_ROUTE),1)
	$(call ECO_ROUTE,5_eco_groute.odb,5_eco_route.odb,route)
endif

# Repair on the routed patch, then the held route of what it changed, in two rounds as in the
# base flow: on ECO 2 of run P10 the first round's session read +10.2 ps of setup and its
# routed result -10.8 ps, so the second round repairs on the new wires. A round that finds
# nothing to repair changes no net, and its route is skipped.
ECO_REPAIR_ROUNDS ?= 2
ECO_REPAIR = set -o pipefail; ECO_START=$(ECO_START) ECO_REPAIR_INPUT=build/eco$*/$(1) \
  ECO_REPAIR_OUTPUT=build/eco$*/$(2) ECO_REPAIR_ROUND=$(4) BUILD=build/eco$* THREADS=$(ECO_THREADS) \
  $(ECO_STAGE) eco/eco_repair.tcl 2>&1 | tee build/eco$*/logs/repair$(4).log; \
  if grep -qx "nets_to_route 0" build/eco$*/reports/eco_repair$(4)_cells.txt; then \
    cp build/eco$*/$(2) build/eco$*/$(3); \
  else \
    $(call ECO_ROUTE,$(2),$(3),repair$(4)_route); \
  fi
ECO_REPAIR_LAST = $(if $(filter 2,$(ECO_REPAIR_ROUNDS)),5_eco_repair2_route.odb,5_eco_repair_route.odb)
eco1-repair eco2-repair: eco%-repair:
ifneq ($(ECO_SKIP_DETAIL_ROUTE),1)
	$(call ECO_REPAIR,5_eco_route.odb,5_eco_repair_groute.odb,5_eco_repair_route.odb,1)
ifeq ($(ECO_REPAIR_ROUNDS),2)
	$(call ECO_REPAIR,5_eco_repair_route.odb,5_eco_repair2_groute.odb,5_eco_repair2_route.odb,2)
endif
endif

eco1-finish eco2-finish: eco%-finish:
	set -o pipefail; ECO_OUT=build/eco$* BUILD=build/eco$* THREADS=$(ECO_THREADS) \
	  ECO_FINISH_INPUT=build/eco$*/$(if $(filter 1,$(ECO_SKIP_DETAIL_ROUTE)),5_eco_groute.odb,$(ECO_REPAIR_LAST)) \
	  ECO_SKIP_DETAIL_ROUTE=$(ECO_SKIP_DETAIL_ROUTE) $(ECO_STAGE) eco/eco_finish.tcl 2>&1 | tee build/eco$*/logs/finish.log

# timing of the ECO database on its extracted wires, the base's in build/flow/reports
eco1-timing eco2-timing: eco%-timing:
	set -o pipefail; ODB=build/eco$*/6_final.odb REPORT=build/eco$*/reports/eco_timing_routed.txt BUILD=build/eco$* \
	  THREADS=$(ECO_THREADS) $(ECO_STAGE) eco/eco_timing.tcl 2>&1 | tee build/eco$*/logs/timing.log

.PHONY: eco-base-timing
eco-base-timing:
	set -o pipefail; ODB=$(ECO_START) REPORT=$(ECO_BASE_BUILD)/reports/eco_base_timing.txt BUILD=$(ECO_BASE_BUILD) \
	  THREADS=$(ECO_THREADS) $(ECO_STAGE) eco/eco_timing.tcl 2>&1 | tee $(ECO_BASE_BUILD)/logs/eco_base_timing.log

# GDS by the base flow's own rule; the database and DEF are the ECO's and are not remade
eco1-gds eco2-gds: eco%-gds:
	$(MAKE) -f flow/Makefile.inc BUILD=build/eco$* -o build/eco$*/6_final.odb -o build/eco$*/6_final.def \
	  build/eco$*/6_final.gds

# Own quick equivalence: registers cut by name, the combinational miter proved by ABC
eco1-equiv eco2-equiv: eco%-equiv:
	ECO_GOLD=build/eco$*/1_synth.v ECO_GATE=build/eco$*/6_final.v ECO_PAIRS=build/eco$*/reports/register_pairs.txt \
	  ECO_WORK=build/eco_phys/equiv_eco$* yosys -q -l build/eco$*/logs/equiv.log -c eco/eco_equiv.tcl > /dev/null
	yosys-abc -c "read build/eco_phys/equiv_eco$*/miter.aig; &get; &cec -m" | tee -a build/eco$*/logs/equiv.log
	grep -q "Networks are equivalent" build/eco$*/logs/equiv.log

# The same check once on a netlist with a wrong patch, one new gate turned to its opposite,
# which it must find unequal
.PHONY: eco1-equiv-bad eco2-equiv-bad
eco1-equiv-bad eco2-equiv-bad: eco%-equiv-bad:
	ODB=build/eco$*/6_final.odb PREFIX=eco$* NETLIST=build/eco$*/eco_patch_bad.v \
	  $(ECO_STAGE) tests/cases/eco_patch_bad.tcl > build/eco$*/logs/equiv_bad_case.log 2>&1
	ECO_GOLD=build/eco$*/1_synth.v ECO_GATE=build/eco$*/eco_patch_bad.v ECO_PAIRS=build/eco$*/reports/register_pairs.txt \
	  ECO_WORK=build/eco_phys/equiv_bad_eco$* yosys -q -l build/eco$*/logs/equiv_bad.log -c eco/eco_equiv.tcl > /dev/null
	yosys-abc -c "read build/eco_phys/equiv_bad_eco$*/miter.aig; &get; &cec -m" | tee -a build/eco$*/logs/equiv_bad.log
	grep -qi "Networks are NOT equivalent" build/eco$*/logs/equiv_bad.log

# Scan shift simulation of the ECO netlist through the base's chains, which the ECO keeps
.PHONY: eco1-scan-flush eco2-scan-flush
eco1-scan-flush eco2-scan-flush: eco%-scan-flush:
	python3 scripts/scan_flush.py --netlist build/eco$*/6_final.v --chains $(ECO_BASE_BUILD)/scan_chains.txt \
	  --out build/eco$*/scan_flush

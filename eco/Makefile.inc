# Functional ECO sources: base RTL and bench copied under build/ecoN/src with the ECO's patch applied
SHELL := /bin/bash

# ECO_BASE names another checkout of the base revision to build from
ECO_BASE ?= .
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
	cd $(ECO_BASE) && cp -r $(ECO_COPY) $(abspath build/eco$*/src)/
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

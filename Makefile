SHELL := /bin/bash
NUM_CORES ?= 8

.PHONY: all ci ci-function ci-layout ci-early signoff images model model-faults model-test clean

all: ci

# tool rules: synthesis, layout, simulation and equivalence
include tools/tools.mk

# checks of every landing
ci: ci-function ci-layout ci-early

ci-function:
	signoff run signoff/dsv_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice -j $(NUM_CORES)
	signoff run signoff/dsv_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j $(NUM_CORES)

ci-layout: place-slice equivalence-slice floorplan-check-slice

# the slice is judged on its placed DEF, the top on its synthesized netlist
ci-early: place-slice synth-top
	signoff run signoff/dsv_slice.toml --early build/dsv_slice/global_place.def --out build/signoff/ci_slice_early -j $(NUM_CORES)
	signoff run signoff/dsv_top.toml --early build/dsv_top/synth/dsv_top.v --out build/signoff/ci_top_early -j $(NUM_CORES)

# whole sign-off of every level from the routed layouts
signoff: route-slice views-slice route-top
	signoff run signoff/dsv_slice.toml -j $(NUM_CORES)
	signoff run signoff/dsv_top.toml -j $(NUM_CORES)

# committed pictures of the placed levels
images: picture-slice picture-top
	mkdir -p doc/images
	cp build/dsv_slice/placed.png doc/images/dsv_slice_placed.png
	cp build/dsv_top/placed.png doc/images/dsv_top_placed.png

model-test:
	/usr/bin/python3 -m pytest -q model

model model-faults:
	$(MAKE) -f model/murphi/murphi.mk $@

clean:
	rm -rf build/*

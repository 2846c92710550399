SHELL := /bin/bash
NUM_CORES ?= 8

.PHONY: all ci ci-function ci-layout ci-early congestion congestion-fault resolved-sdc resolved-sdc-fault signoff signoff-baseline signoff-eco eco handoff targets targets-fault \
  targets-eco targets-fault-eco targets-metal-eco targets-fault-metal-eco metal-eco-record metal-eco-record-fault \
  own-checks own-checks-eco own-checks-metal-eco signoff-metal-eco images model model-faults model-test metal-eco-source metal-eco-model-test metal-eco-bench clean

all: ci

# tool rules: synthesis, layout, simulation and equivalence
include tools/tools.mk

# checks of every landing
ci: ci-function ci-layout ci-early

# the metal ECO configuration names the kit update's extraction rules for its corners
ci-function: bench-four-state bench-four-state-fault metal-eco-source $(KIT_UPDATE)/rcx_patterns.rules
	signoff run signoff/dsv_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice -j $(NUM_CORES)
	signoff run signoff/dsv_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j $(NUM_CORES)
	signoff run signoff/dsv_top_metal_eco.toml --only design,bench,coverage,mutants --out build/signoff/ci_top_metal_eco -j $(NUM_CORES)

ci-layout: place-slice equivalence-slice floorplan-check-slice scan-chains-slice scan-chains-cases scan-chains-fault targets-fault \
  targets-fault-eco targets-fault-metal-eco metal-eco-record-fault

# the slice is judged on its placed DEF, the top on its synthesized netlist, whose reset paths are
# listed first
ci-early: place-slice synth-top reset-paths reset-paths-fault
	signoff run signoff/dsv_slice.toml --early build/dsv_slice/global_place.def --out build/signoff/ci_slice_early -j $(NUM_CORES)
	signoff run signoff/dsv_top.toml --early build/dsv_top/synth/dsv_top.v --out build/signoff/ci_top_early -j $(NUM_CORES)

# whole sign-off of every level from the routed layouts, the baseline and then the kit update's ECO;
# every level is run and every check made even after a failure, and the target fails at the end;
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
signoff:
	status=0; \
	  $(MAKE) signoff-baseline || status=1; \
	  $(MAKE) signoff-eco || status=1; \
	  $(MAKE) signoff-metal-eco || status=1; \
	  exit $$status

# the targets read the flat timing figures, so the own checks run first
signoff-baseline: route-slice views-slice route-top
	status=0; \
	  signoff run signoff/dsv_slice.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	  signoff run signoff/dsv_top.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k own-checks targets || status=1; \
	  exit $$status

# the kit update taken by ECO on the signed-off layouts of both levels
eco: eco-top

signoff-eco: eco-top
	status=0; \
	  signoff run signoff/dsv_slice_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	  signoff run signoff/dsv_top_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k own-checks-eco targets-eco || status=1; \
	  python3 flow/eco/eco_record.py -o build/eco/eco_record.rst || status=1; \
	  exit $$status

# the counter freeze taken in the metal layers on the ECO top's spare cells, with its own checks, its
# targets and its record
signoff-metal-eco: metal-eco
	status=0; \
	  signoff run signoff/dsv_top_metal_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k own-checks-metal-eco targets-metal-eco metal-eco-record || status=1; \
	  exit $$status

# hand-off of both routed levels before and after the ECO: layout, abstract, timing views at each
# corner, netlist, the sign-off extraction, constraints by mode (as written and resolved at each
# corner) and pin order, with their checksums, the ECO record and the metal ECO's record
HANDOFF = build/handoff
RESOLVED_SDC = build/resolved_sdc
handoff_files = $(2)/final/$(1).gds $(2)/final/$(1).v $(2)/views/$(1).lef \
  $(foreach corner,slow fast typical,$(2)/views/$(1)_$(corner).lib) \
  $(foreach mode,func scan shift,constraints/$(1).$(mode).sdc) build/$(1)/floorplan/pin_order.tcl \
  $(foreach mode,func shift,$(foreach corner,SS FF TT,$(RESOLVED_SDC)/$(4)/$(1).$(mode).$(corner).sdc))

# sign-off extracts once for all three corners (one rule set on ASAP7); a level whose corners
# differed would need one file a corner, so the copy stops there
define handoff_level
	mkdir -p $(HANDOFF)/$(4)/$(1)
	cp $(call handoff_files,$(1),$(2),$(3),$(4)) $(HANDOFF)/$(4)/$(1)
	cmp build/signoff/$(3)/parasitics/SS.spef build/signoff/$(3)/parasitics/FF.spef
	cmp build/signoff/$(3)/parasitics/SS.spef build/signoff/$(3)/parasitics/TT.spef
	cp build/signoff/$(3)/parasitics/SS.spef $(HANDOFF)/$(4)/$(1)/$(1).spef
endef

handoff: route-slice views-slice route-top views-top views-top-eco views-top-metal-eco resolved-sdc
	rm -rf $(HANDOFF)
	$(call handoff_level,dsv_slice,build/dsv_slice,dsv_slice,baseline)
	$(call handoff_level,dsv_top,build/dsv_top,dsv_top,baseline)
	$(call handoff_level,dsv_slice,build/dsv_slice_eco,dsv_slice_eco,eco)
	$(call handoff_level,dsv_top,build/dsv_top_eco,dsv_top_eco,eco)
	$(call handoff_level,dsv_top,build/dsv_top_metal_eco,dsv_top_metal_eco,metal_eco)
	cp build/eco/eco_record.rst $(HANDOFF)/eco/
	cp build/eco/metal_eco_record.rst $(HANDOFF)/metal_eco/
	cp $(RESOLVED_SDC)/check.txt $(HANDOFF)/resolved_sdc_check.txt
	cd $(HANDOFF) && sha256sum */*/* eco/eco_record.rst metal_eco/metal_eco_record.rst resolved_sdc_check.txt \
	  > SHA256SUMS && cat SHA256SUMS

# the constraints resolved for an integrator's timer, for each layout, mode and corner, from the
# routed netlists and the last whole sign-off runs' extraction; each is read back into a fresh
# timer session that sources no file and must give sign-off's worst setup and hold slack
resolved_sdc = python3 flow/resolved_sdc.py $(1) --out $(RESOLVED_SDC) --platform $(ASAP7_DIR) --jobs $(NUM_CORES)

resolved-sdc:
	$(call resolved_sdc,write)
	$(call resolved_sdc,check) > $(RESOLVED_SDC)/check.txt; status=$$?; cat $(RESOLVED_SDC)/check.txt; exit $$status
	$(MAKE) --no-print-directory resolved-sdc-fault

# the unresolved SDC must fail to load, and a file compared with another mode's figures must differ
resolved-sdc-fault:
	$(call resolved_sdc,fault) > $(RESOLVED_SDC)/fault.txt; status=$$?; cat $(RESOLVED_SDC)/fault.txt; exit $$status

# the project's own checks of the routed levels: chains traced and shifted, four-state reset, flat timing
own-checks: scan-chains-top scan-shift-slice scan-shift-top scan-shift-fault reset-x reset-x-fault \
  flat-timing flat-timing-fault

# the same on the ECO levels; the four-state reset simulation runs on the RTL, which the ECO keeps
own-checks-eco: scan-shift-eco flat-timing-eco

# the metal ECO top: chains shifted, four-state reset on the patched RTL, flat timing with the ECO slice
own-checks-metal-eco: scan-shift-metal-eco reset-x-metal-eco flat-timing-metal-eco

# targets that sign-off does not judge, from the routed levels, their last whole sign-off runs and flat
# timing; TARGETS_BUILD names another build folder to judge
TARGETS_BUILD ?= build
# the constraints as the flat timing sessions are given them
FLAT_SDC_FILES = $(FLAT_TOP_SDC)

targets:
	mkdir -p build/targets
	python3 flow/check_targets.py --build $(TARGETS_BUILD) --flat-sdc $(FLAT_SDC_FILES) --json build/targets/targets.json

# the ECO levels, with what they changed against the baseline's layouts
targets-eco:
	mkdir -p build/targets
	python3 flow/check_targets.py --eco --build $(TARGETS_BUILD) --flat-sdc $(FLAT_SDC_FILES) \
	  --json build/targets/targets_eco.json

# the top's metal-only ECO, against the ECO layout it started from
targets-metal-eco:
	mkdir -p build/targets
	python3 flow/check_targets.py --metal-eco --build $(TARGETS_BUILD) --json build/targets/targets_metal_eco.json

# the same checks on small layouts that miss every target; passes only when each check fails
TARGETS_CASE_CONFIG = --config dsv_slice=tests/cases/targets/config/dsv_slice.mk \
  --config dsv_top=tests/cases/targets/config/dsv_top.mk

targets-fault:
	mkdir -p build/targets
	python3 flow/check_targets.py --build tests/cases/targets $(TARGETS_CASE_CONFIG) \
	  --pin-order dsv_slice=tests/cases/targets/dsv_slice/pin_order.tcl \
	  --pin-order dsv_top=tests/cases/targets/dsv_top/pin_order.tcl \
	  --cell-budget dsv_slice=2 --cell-budget dsv_top=2 \
	  --top-cells-max 4 --block-cells-max 24 --top-area-max 0.5 --top-power-max 0.1 --overflow-cap 10 \
	  --configs tests/cases/targets/signoff --flat-sdc tests/cases/targets/constraints/dsv_top.flat.sdc \
	  --expect-fail --json build/targets/fault.json

targets-fault-eco:
	mkdir -p build/targets
	python3 flow/check_targets.py --eco --build tests/cases/targets $(TARGETS_CASE_CONFIG) \
	  --pin-order dsv_slice=tests/cases/targets/dsv_slice/pin_order.tcl \
	  --pin-order dsv_top=tests/cases/targets/dsv_top/pin_order.tcl \
	  --cell-budget dsv_slice=2 --cell-budget dsv_top=2 \
	  --top-cells-max 4 --block-cells-max 24 --top-area-max 0.5 --top-power-max 0.1 --overflow-cap 10 \
	  --configs tests/cases/targets/signoff --flat-sdc tests/cases/targets/constraints/dsv_top.flat.sdc \
	  --expect-fail --json build/targets/fault_eco.json

targets-fault-metal-eco:
	mkdir -p build/targets
	python3 flow/check_targets.py --metal-eco --build tests/cases/targets $(TARGETS_CASE_CONFIG) \
	  --pin-order dsv_top=tests/cases/targets/dsv_top/pin_order.tcl --top-cells-max 4 --top-area-max 0.5 \
	  --expect-fail --json build/targets/fault_metal_eco.json

# the record of the top's metal-only ECO: spare cells used, nets rerouted, wiring by layer and figures
metal-eco-record:
	python3 flow/metal_eco/metal_eco_record.py -o build/eco/metal_eco_record.rst

# the record of the small metal ECO case must be written, and a missing layout, a DEF cut off in its
# nets and a via on no layer must each stop it with its own message
METAL_ECO_FAULT = build/eco/metal_eco_fault
metal_eco_record_case = python3 flow/metal_eco/metal_eco_record.py --build tests/cases/targets \
  -o $(METAL_ECO_FAULT)/$(1).rst $(2) > $(METAL_ECO_FAULT)/$(1).log 2>&1
metal_eco_record_stops = if $(call metal_eco_record_case,$(1),--final $(2)); then \
  echo "metal-eco-record-fault: the record was written from the $(1) case"; exit 1; fi; \
  grep "$(3)" $(METAL_ECO_FAULT)/$(1).log || { echo "metal-eco-record-fault: no '$(3)' in the $(1) case"; exit 1; }

metal-eco-record-fault:
	mkdir -p $(METAL_ECO_FAULT)
	$(call metal_eco_record_case,case) || { cat $(METAL_ECO_FAULT)/case.log; exit 1; }
	grep -q 'A to ``n2``' $(METAL_ECO_FAULT)/case.rst && grep -q 'Y to ``freeze_n``' $(METAL_ECO_FAULT)/case.rst
	sed '/^END NETS/,$$d' tests/cases/targets/dsv_top_metal_eco/final/dsv_top.def > $(METAL_ECO_FAULT)/cut.def
	sed 's/VIA34$$/VIA35/' tests/cases/targets/dsv_top_metal_eco/final/dsv_top.def > $(METAL_ECO_FAULT)/via.def
	$(call metal_eco_record_stops,missing,$(METAL_ECO_FAULT)/none.def,no layout)
	$(call metal_eco_record_stops,cut,$(METAL_ECO_FAULT)/cut.def,has no NETS section)
	$(call metal_eco_record_stops,via,$(METAL_ECO_FAULT)/via.def,unknown via VIA35)
	@echo "metal-eco-record-fault: the record stopped on each bad input"

# scan chains traced from the placed levels; the top reads the slice netlist that its views came from
SCAN_PLACED_SLICE = $(if $(wildcard build/dsv_slice/final/dsv_slice.v),build/dsv_slice/final/dsv_slice.v,build/dsv_slice/global_place.v)

.PHONY: scan-chains-slice scan-chains-top scan-chains-cases scan-chains-fault
scan-chains-slice: build/dsv_slice/global_place.v
	mkdir -p $(SCAN_SIM)
	set -o pipefail; $(PYTHON) flow/scan_chains.py $< --top dsv_slice --expect-chains 4 --rtl $(SYNTH_RTL) \
	  --json $(SCAN_SIM)/chains_slice.json | tee $(SCAN_SIM)/chains_slice.txt

scan-chains-top: build/dsv_top/global_place.v
	mkdir -p $(SCAN_SIM)
	set -o pipefail; $(PYTHON) flow/scan_chains.py $< --top dsv_top --slice-netlist $(SCAN_PLACED_SLICE) \
	  --expect-chains 17 --rtl $(SYNTH_RTL) --json $(SCAN_SIM)/chains_top.json | tee $(SCAN_SIM)/chains_top.txt

# each case names its arguments, its exit status and a line that the report must hold
scan-chains-cases:
	mkdir -p $(SCAN_SIM)/cases
	failed=0; for case in tests/cases/scan_chains_*.v; do \
	  name=$$(basename $$case .v); log=$(SCAN_SIM)/cases/$$name.log; \
	  $(PYTHON) flow/scan_chains.py $$case $$(sed -n 's#^// args: ##p' $$case) > $$log 2>&1; status=$$?; \
	  expect=$$(sed -n 's#^// expect: ##p' $$case); \
	  if test $$status -eq $$(sed -n 's#^// exit: ##p' $$case) && grep -qF -- "$$expect" $$log; then \
	    echo "$$name: exit $$status, $$expect"; \
	  else \
	    echo "$$name: exit $$status, no line '$$expect'"; failed=1; \
	  fi; \
	done; exit $$failed

# the trace of the placed slice with one flop cut out of chain 2 must fail
$(SCAN_SIM)/fault_placed/dsv_slice.v: build/dsv_slice/global_place.v tests/cases/break_scan_link.py flow/scan_chains.py
	mkdir -p $(@D)
	$(PYTHON) tests/cases/break_scan_link.py $< --top dsv_slice --chain 2 --position 100 -o $@

scan-chains-fault: $(SCAN_SIM)/fault_placed/dsv_slice.v
	$(PYTHON) flow/scan_chains.py $< --top dsv_slice --expect-chains 4 --rtl $(SYNTH_RTL) \
	  > $(SCAN_SIM)/fault_placed/chains.txt; status=$$?; grep -E "^violation|SCAN CHAINS" $(SCAN_SIM)/fault_placed/chains.txt; \
	  if test $$status -eq 1 && grep -q "is on no chain" $(SCAN_SIM)/fault_placed/chains.txt; then \
	    echo "scan-chains-fault: the trace of the cut chain failed, as it must"; \
	  else \
	    echo "scan-chains-fault: the trace of the cut chain did not fail (exit $$status)"; exit 1; \
	  fi

# committed pictures of the placed and routed levels
# the metal ECO's new and rerouted nets, highlighted over the cells' outlines; highlighting needs the
# viewer's own mode
METAL_PICTURE_HIDE = Nets/Power Nets/Ground Nets/Clock Nets/Signal Misc/Instances/Pins Misc/Instances/Blockages \
  {Instances/Physical/Fill cell} Instances/StdCells/Sequential Instances/StdCells/Combinational

.PHONY: picture-metal-eco
picture-metal-eco: build/dsv_top_metal_eco/final/dsv_top.def
	PICTURE_LEFS="$(picture_lefs) build/dsv_slice_eco/views/dsv_slice.lef" PICTURE_DEF=$< \
	  PICTURE_PNG=build/dsv_top_metal_eco/wiring.png PICTURE_RESOLUTION=0.06 PICTURE_NETS="metal_eco_*" \
	  PICTURE_HIDE="$(METAL_PICTURE_HIDE)" QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit flow/picture.tcl \
	  > build/dsv_top_metal_eco/picture.log 2>&1

images: picture-slice picture-top picture-routed-slice picture-routed-top picture-metal-eco
	mkdir -p doc/images
	cp build/dsv_top_metal_eco/wiring.png doc/images/dsv_top_metal_eco_wiring.png
	cp build/dsv_slice/placed.png doc/images/dsv_slice_placed.png
	cp build/dsv_top/placed.png doc/images/dsv_top_placed.png
	cp build/dsv_slice/routed.png doc/images/dsv_slice_routed.png
	cp build/dsv_top/routed.png doc/images/dsv_top_routed.png

# where the top's global route overflows: the router's congestion markers, counted by floorplan
# region and drawn over the floorplan (by a Python that has the klayout module); a route without
# markers passes when the router's own final total is 0
PYTHON_EXE ?= python3
TOP_CONGESTION = build/dsv_top/flow/reports/asap7/dsv_top/base/congestion.rpt
TOP_GRT_LOG = build/dsv_top/flow/logs/asap7/dsv_top/base/5_1_grt.log
congestion_picture = $(PYTHON_EXE) flow/congestion_picture.py $(1) --def $(2) --log $(3) \
  --lef build/dsv_slice/views/dsv_slice.lef --lef $(ASAP7_DIR)/lef/fakeram_256x64.lef --png $(4)

congestion: route-top
	mkdir -p build/congestion
	python3 flow/congestion_regions.py $(TOP_CONGESTION) --def build/dsv_top/placed.def --log $(TOP_GRT_LOG) \
	  > build/congestion/regions.txt
	cat build/congestion/regions.txt
	$(call congestion_picture,$(TOP_CONGESTION),build/dsv_top/placed.def,$(TOP_GRT_LOG),build/congestion/dsv_top_congestion.png)

# both scripts must stop on a report without markers from a route that overflowed, on a log without
# the final total and on a floorplan without four slices
congestion-fault: route-top
	mkdir -p build/congestion/fault
	: > build/congestion/fault/empty.rpt
	sed -E 's#^(Total .*/ *)[0-9]+ *$$#\17#' $(TOP_GRT_LOG) > build/congestion/fault/overflow.log
	grep -v "^Total" $(TOP_GRT_LOG) > build/congestion/fault/no_total.log
	grep -v "^ *- u_slice3 " build/dsv_top/placed.def > build/congestion/fault/three_slices.def
	for case in "build/congestion/fault/empty.rpt build/dsv_top/placed.def build/congestion/fault/overflow.log" \
	            "$(TOP_CONGESTION) build/dsv_top/placed.def build/congestion/fault/no_total.log" \
	            "$(TOP_CONGESTION) build/congestion/fault/three_slices.def $(TOP_GRT_LOG)"; do \
	  set -- $$case; \
	  if python3 flow/congestion_regions.py $$1 --def $$2 --log $$3; then echo "congestion-fault: regions passed on $$*"; exit 1; fi; \
	  if $(call congestion_picture,$$1,$$2,$$3,build/congestion/fault/picture.png); then \
	    echo "congestion-fault: picture passed on $$*"; exit 1; fi; \
	done
	@echo "congestion-fault: both scripts stopped on each bad input"

model-test:
	/usr/bin/python3 -m pytest -q model

# the metal ECO's design: a copy of rtl/, tb/ and model/ with the counter freeze patches of eco/,
# made again whenever a file of either changes; a hunk that does not apply exactly stops make
METAL_COPY = $(BUILD)/metal_eco
METAL_ECO_SOURCE = $(METAL_COPY)/source
METAL_ECO_FILES = $(shell find rtl tb model -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | sort)
METAL_ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/model.patch

$(METAL_COPY)/inputs.sha: FORCE
	mkdir -p $(@D)
	@sha256sum $(METAL_ECO_FILES) $(METAL_ECO_PATCHES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METAL_COPY)/source.done: $(METAL_COPY)/inputs.sha
	rm -rf $(METAL_ECO_SOURCE) $@
	mkdir -p $(METAL_ECO_SOURCE)
	cp --parents $(METAL_ECO_FILES) $(METAL_ECO_SOURCE)
	for patch in $(METAL_ECO_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

metal-eco-source: $(METAL_COPY)/source.done

metal-eco-model-test: metal-eco-source
	cd $(METAL_ECO_SOURCE)/model && /usr/bin/python3 -m pytest -q -p no:cacheprovider

# every run of the patched bench on the patched RTL in the four-state simulator
metal-eco-bench: metal-eco-source
	$(MAKE) --no-print-directory bench-four-state BENCH_FOUR_STATE=$(METAL_COPY)/bench_four_state \
	  BENCH_FOUR_STATE_FILES="$(patsubst $(PROJECT_ROOT)/%,$(METAL_ECO_SOURCE)/%,$(BENCH_FOUR_STATE_FILES))" \
	  BENCH_FOUR_STATE_RUNS=$(METAL_ECO_SOURCE)/tb/runs.txt

model model-faults:
	$(MAKE) -f model/murphi/murphi.mk $@

clean:
	rm -rf build/*

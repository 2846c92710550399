PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(PROJECT_ROOT)/build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
comma := ,

include $(PROJECT_ROOT)/flow/common.mk

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

SYNTH_RTL = $(PROJECT_ROOT)/rtl/dsv_pkg.sv $(filter-out %/dsv_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

# synthesis

SLICE_SYNTH = $(BUILD)/dsv_slice/synth
TOP_SYNTH = $(BUILD)/dsv_top/synth
SLICE_VIEWS = $(BUILD)/dsv_slice/views

synth_libs = $(dsv_ss_libs) $(addprefix $(ASAP7_LIB_DIR)/,$(1))
synth_lefs = $(dsv_cell_lefs) $(addprefix $(ASAP7_DIR)/lef/,$(1))

.PHONY: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)/dsv_slice.v
synth-top: $(TOP_SYNTH)/dsv_top.v

$(SLICE_SYNTH)/dsv_slice.v: $(SYNTH_RTL) $(PROJECT_ROOT)/tools/synth.tcl \
    $(PROJECT_ROOT)/constraints/dsv_slice.func.sdc $(PROJECT_ROOT)/constraints/dsv_slice.scan.sdc
	rm -rf $(SLICE_SYNTH) && mkdir -p $(SLICE_SYNTH)
	NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(call synth_libs,fakeram7_128x64.lib)" \
	SYNTH_LEFS="$(call synth_lefs,fakeram7_128x64.lef)" \
	SYNTH_DONT_USE="$(DSV_DONT_USE)" \
	SYNTH_BLACKBOXES="" \
	SYNTH_FILES="$(SYNTH_RTL)" \
	SYNTH_SDC="$(PROJECT_ROOT)/constraints/dsv_slice.func.sdc $(PROJECT_ROOT)/constraints/dsv_slice.scan.sdc" \
	$(GATESYN) --run-record $(SLICE_SYNTH)/run.json $(PROJECT_ROOT)/tools/synth.tcl dsv_slice $(SLICE_SYNTH) \
	  > $(SLICE_SYNTH)/synth.log 2>&1 || (tail -30 $(SLICE_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(SLICE_SYNTH)/synth.log || true

# the slice is a hardened block at the top, timed by its routed slow view. The top's register enables
# become clock gates (release 1.2): 3,171 registers of the refill arbiter, most of them loaded rarely,
# took a clock edge every cycle and 4.2 mW on the workload, with an AND-OR multiplexer each (run r91).
# Registers on the ports' paths keep their multiplexers, so that they stay on the tree's mean arrival.
TOP_CLOCK_GATE = ICGx1_ASAP7_75t_L
TOP_CLOCK_GATE_MAX_BITS = 64
TOP_CLOCK_GATE_EXCEPT = u_return_merge.out_* u_return_merge.skid_* u_return_merge.*_pointer* \
  u_request_input.* u_refill_arbiter.rfq_* u_refill_arbiter.fifo_*_pointer* u_refill_arbiter.state* \
  u_registers.counter* u_drain_control.* u_apb_bridge.*

# the register block's write strobe and the read data bit of CONTROL that a spare-cell change in
# the metal layers reaches (release 1.3)
TOP_KEEP_NETS = u_registers.write u_registers.access_read_data[1]

# the clock gating settings, rewritten only when they change, so that synthesis is redone on a change
$(BUILD)/dsv_top/clock_gating.txt: FORCE
	mkdir -p $(@D)
	echo "$(TOP_CLOCK_GATE) $(TOP_CLOCK_GATE_MAX_BITS) $(TOP_CLOCK_GATE_EXCEPT) $(TOP_KEEP_NETS)" > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

$(TOP_SYNTH)/dsv_top.v: $(SYNTH_RTL) $(PROJECT_ROOT)/tools/synth.tcl $(BUILD)/dsv_top/clock_gating.txt \
    $(PROJECT_ROOT)/constraints/dsv_top.func.sdc $(PROJECT_ROOT)/constraints/dsv_top.scan.sdc \
    $(SLICE_VIEWS)/dsv_slice_slow.lib
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(call synth_libs,fakeram_256x64.lib) $(SLICE_VIEWS)/dsv_slice_slow.lib" \
	SYNTH_LEFS="$(call synth_lefs,fakeram_256x64.lef) $(SLICE_VIEWS)/dsv_slice.lef" \
	SYNTH_DONT_USE="$(DSV_DONT_USE)" \
	SYNTH_BLACKBOXES="dsv_slice" \
	SYNTH_FILES="$(SYNTH_RTL)" \
	SYNTH_SDC="$(PROJECT_ROOT)/constraints/dsv_top.func.sdc $(PROJECT_ROOT)/constraints/dsv_top.scan.sdc" \
	SYNTH_CLOCK_GATE="$(TOP_CLOCK_GATE)" SYNTH_CLOCK_GATE_MAX_BITS="$(TOP_CLOCK_GATE_MAX_BITS)" \
	SYNTH_CLOCK_GATE_EXCEPT="$(TOP_CLOCK_GATE_EXCEPT)" SYNTH_KEEP_NETS="$(TOP_KEEP_NETS)" \
	$(GATESYN) --run-record $(TOP_SYNTH)/run.json $(PROJECT_ROOT)/tools/synth.tcl dsv_top $(TOP_SYNTH) \
	  > $(TOP_SYNTH)/synth.log 2>&1 || (tail -30 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(TOP_SYNTH)/synth.log || true

# floorplan and pin order

floorplan_lefs = $(foreach vt,L R SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(BUILD)/dsv_slice/floorplan/floorplan.mk: $(SLICE_SYNTH)/dsv_slice.v $(PROJECT_ROOT)/flow/floorplan.py \
    $(PROJECT_ROOT)/flow/pin_order.py $(PROJECT_ROOT)/rtl/dsv_slice.sv
	$(PYTHON) $(PROJECT_ROOT)/flow/floorplan.py dsv_slice --netlist $< $(floorplan_lefs) \
	  --lef $(ASAP7_DIR)/lef/fakeram7_128x64.lef --out $(@D)
	$(PYTHON) $(PROJECT_ROOT)/flow/pin_order.py dsv_slice --rtl $(PROJECT_ROOT)/rtl/dsv_slice.sv \
	  --floorplan $(@D)/floorplan.json --out $(@D)/pin_order.tcl

$(BUILD)/dsv_top/floorplan/floorplan.mk: $(TOP_SYNTH)/dsv_top.v $(SLICE_VIEWS)/dsv_slice.lef $(PROJECT_ROOT)/flow/floorplan.py \
    $(PROJECT_ROOT)/flow/pin_order.py $(PROJECT_ROOT)/rtl/dsv_top.sv
	$(PYTHON) $(PROJECT_ROOT)/flow/floorplan.py dsv_top --netlist $< $(floorplan_lefs) \
	  --lef $(ASAP7_DIR)/lef/fakeram_256x64.lef --lef $(SLICE_VIEWS)/dsv_slice.lef --out $(@D)
	$(PYTHON) $(PROJECT_ROOT)/flow/pin_order.py dsv_top --rtl $(PROJECT_ROOT)/rtl/dsv_top.sv \
	  --floorplan $(@D)/floorplan.json --out $(@D)/pin_order.tcl

# the flow reads one constraint file: the functional one, the scan ports, and the release of the scan
# ports for layout; placed timing is judged on the first two alone, as sign-off's functional mode
$(BUILD)/%/flow.sdc: $(PROJECT_ROOT)/constraints/%.func.sdc $(PROJECT_ROOT)/constraints/%.scan.sdc \
    $(PROJECT_ROOT)/flow/scan_release.sdc
	mkdir -p $(@D)
	cat $^ > $@

# the top's layout adds its own setting for the scan ports
$(BUILD)/dsv_top/flow.sdc: $(PROJECT_ROOT)/constraints/dsv_top.func.sdc $(PROJECT_ROOT)/constraints/dsv_top.scan.sdc \
    $(PROJECT_ROOT)/flow/scan_release.sdc $(PROJECT_ROOT)/flow/dsv_top/scan_release.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(BUILD)/%/func.sdc: $(PROJECT_ROOT)/constraints/%.func.sdc $(PROJECT_ROOT)/constraints/%.scan.sdc
	mkdir -p $(@D)
	cat $^ > $@

# layout by OpenROAD-flow-scripts with laypnr in place of openroad

# the netlist and constraints enter the flow as its synthesis results, copied only when they changed,
# and the flow's own synthesis step is passed over (-o), so its rules restart from the first stage
# whose inputs are newer.
# a level's own settings of the router's optimizer, given as environment
level_env = $(if $(wildcard $(PROJECT_ROOT)/tools/$(1).env),$(shell grep -v '^\#' $(PROJECT_ROOT)/tools/$(1).env))

orfs = $(call level_env,$(1)) $(MAKE) --no-print-directory -C $(BUILD)/$(1)/flow -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk DSV_BUILD=$(BUILD)/$(1) SLICE_VIEWS=$(SLICE_VIEWS) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DSV_DONT_USE)" \
  POST_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/tools/$(if $(wildcard $(PROJECT_ROOT)/tools/$(1).post_route.tcl),$(1).post_route.tcl,post_route.tcl) \
  -o results/asap7/$(1)/base/1_1_yosys_canonicalize.rtlil
results = $(BUILD)/$(1)/flow/results/asap7/$(1)/base

# the flow's own rules go by dates, so a change in the layout scripts or settings restarts it from the
# floorplan by a touch of its netlist; the scripts' content is compared, not their dates
flow_scripts = $(addprefix $(PROJECT_ROOT)/flow/,common.mk dont_use.tcl pins.tcl scan_swap.tcl scan_stitch.tcl \
  scan_release.sdc release_macro_clocks.tcl post_cts.tcl scan_reorder.tcl scan_pool.tcl \
  post_global_place.tcl spare_cells.tcl) $(sort $(wildcard $(PROJECT_ROOT)/flow/$(1)/* \
  $(BUILD)/$(1)/floorplan/*.tcl $(BUILD)/$(1)/floorplan/*.mk $(PROJECT_ROOT)/tools/$(1).env \
  $(PROJECT_ROOT)/tools/$(1).post_route.tcl)) $(PROJECT_ROOT)/tools/post_route.tcl

define flow_inputs
	mkdir -p $(call results,$(1))
	cmp -s $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v \
	  || cp -p $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cmp -s $(BUILD)/$(1)/flow.sdc $(call results,$(1))/1_2_yosys.sdc \
	  || cp -p $(BUILD)/$(1)/flow.sdc $(call results,$(1))/1_2_yosys.sdc
	cat $(call flow_scripts,$(1)) | sha256sum > $(BUILD)/$(1)/flow_scripts.sha
	cmp -s $(BUILD)/$(1)/flow_scripts.sha $(call results,$(1))/flow_scripts.sha \
	  || (touch $(call results,$(1))/1_2_yosys.v; cp $(BUILD)/$(1)/flow_scripts.sha $(call results,$(1))/flow_scripts.sha)
endef

# each stage's database is kept; a DEF and netlist of it go beside for the checks
define export_stage
	EXPORT_ODB=$(call results,$(1))/$(2).odb EXPORT_DEF=$(BUILD)/$(1)/$(3).def EXPORT_VERILOG=$(BUILD)/$(1)/$(3).v \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/flow/export.tcl > $(BUILD)/$(1)/export_$(3).log 2>&1
	REPORT_ODB=$(call results,$(1))/$(2).odb REPORT_SDC=$(BUILD)/$(1)/func.sdc PLATFORM_DIR=$(ASAP7_DIR) \
	  REPORT_LIBS="$(dsv_ss_libs) $(4)" \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/flow/report_placed.tcl > $(BUILD)/$(1)/$(3).timing.rpt 2>&1
	grep -E "^(wns|tns|hold) " $(BUILD)/$(1)/$(3).timing.rpt
endef

# the placed level fails on an unconstrained endpoint, an unclocked register, a constraint that
# matches nothing, an open supply pin or an illegal macro
check_failures = unconstrained endpoint|unclocked|missing set_(input|output)_delay|not found|STA-[0-9]+|^Error|supply pins: [1-9]|illegal macros: [1-9]

define check_placed
	CHECK_ODB=$(call results,$(1))/$(2).odb CHECK_SDC=$(BUILD)/$(1)/func.sdc CHECK_LIBS="$(dsv_ss_libs) $(3)" \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/flow/check_placed.tcl > $(BUILD)/$(1)/check_placed.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/check_placed.log; exit 1)
	grep -E "supply pins|illegal macros" $(BUILD)/$(1)/check_placed.log
	! grep -v -E "^read |STA-1122|STA-1140" $(BUILD)/$(1)/check_placed.log | grep -E "$(check_failures)"
endef

SLICE_FLOW_INPUTS = $(SLICE_SYNTH)/dsv_slice.v $(BUILD)/dsv_slice/flow.sdc $(BUILD)/dsv_slice/func.sdc \
  $(BUILD)/dsv_slice/floorplan/floorplan.mk
SLICE_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram7_128x64.lib

.PHONY: floorplan-slice place-slice place-slice-full
floorplan-slice: $(SLICE_FLOW_INPUTS)
	$(call flow_inputs,dsv_slice)
	$(call orfs,dsv_slice) floorplan

place-slice: $(SLICE_FLOW_INPUTS)
	$(call flow_inputs,dsv_slice)
	$(call orfs,dsv_slice) 3_3_place_gp
	$(call export_stage,dsv_slice,3_3_place_gp,global_place,$(SLICE_MACRO_LIBS))
	$(call check_placed,dsv_slice,3_3_place_gp,$(SLICE_MACRO_LIBS))

# detailed placement, then a round of timing repair on it
place-slice-full: place-slice
	$(call orfs,dsv_slice) place_repair_timing
	$(call export_stage,dsv_slice,3_6_place_repair_timing,placed,$(SLICE_MACRO_LIBS))

# clock tree, routing and GDS of the slice

# timing of a stage at the slow and fast corners, with the clock propagated through the tree
define report_stage
	REPORT_ODB=$(call results,$(1))/$(2).odb REPORT_SDC=$(BUILD)/$(1)/func.sdc PLATFORM_DIR=$(ASAP7_DIR) \
	  REPORT_SLOW_LIBS="$(call dsv_corner_libs,SS) $(4)" REPORT_FAST_LIBS="$(call dsv_corner_libs,FF) $(5)" \
	  REPORT_PARASITICS=$(6) $(LAYPNR) -exit $(PROJECT_ROOT)/flow/report_stage.tcl > $(BUILD)/$(1)/$(3).timing.rpt 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/$(3).timing.rpt; exit 1)
	grep -E "^(wns|tns|hold|hold_slow) " $(BUILD)/$(1)/$(3).timing.rpt
endef

define export_routed
	EXPORT_ODB=$(call results,$(1))/$(2).odb EXPORT_DEF=$(BUILD)/$(1)/$(3).def EXPORT_VERILOG=$(BUILD)/$(1)/$(3).v \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/flow/export.tcl > $(BUILD)/$(1)/export_$(3).log 2>&1
endef

# the final DEF, GDS and netlist, each replaced only when it changed, so that the views and the
# top restart only after a new layout; the GDS is written without its dates, which a rebuild of the
# same layout otherwise changes
define final_files
	mkdir -p $(BUILD)/$(1)/final
	$(PYTHON) $(PROJECT_ROOT)/flow/escape_def_names.py $(call results,$(1))/6_final.def $(BUILD)/$(1)/final/escaped.def
	cmp -s $(BUILD)/$(1)/final/escaped.def $(BUILD)/$(1)/final/$(1).def \
	  && rm $(BUILD)/$(1)/final/escaped.def || mv $(BUILD)/$(1)/final/escaped.def $(BUILD)/$(1)/final/$(1).def
	$(PYTHON) $(PROJECT_ROOT)/flow/gds_zero_dates.py $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final/undated.gds
	cmp -s $(BUILD)/$(1)/final/undated.gds $(BUILD)/$(1)/final/$(1).gds \
	  && rm $(BUILD)/$(1)/final/undated.gds || mv $(BUILD)/$(1)/final/undated.gds $(BUILD)/$(1)/final/$(1).gds
	cmp -s $(call results,$(1))/6_final.v $(BUILD)/$(1)/final/$(1).v \
	  || cp $(call results,$(1))/6_final.v $(BUILD)/$(1)/final/$(1).v
endef

SLICE_LOGS = $(BUILD)/dsv_slice/flow/logs/asap7/dsv_slice/base
SLICE_FINAL = $(BUILD)/dsv_slice/final

.PHONY: cts-slice grt-slice route-slice
cts-slice: place-slice
	$(call orfs,dsv_slice) cts
	grep -E "released macro|clk on |^worst slack" $(SLICE_LOGS)/4_1_cts.log
	$(call export_routed,dsv_slice,4_1_cts,cts)
	$(call report_stage,dsv_slice,4_1_cts,cts,$(SLICE_MACRO_LIBS),$(SLICE_MACRO_LIBS),placement)

# overflow and timing are judged here, before the detailed router starts
grt-slice: cts-slice
	$(call orfs,dsv_slice) grt
	grep -E "GRT-0096|GRT-0101|Final congestion|^Total|overflow" $(SLICE_LOGS)/5_1_grt.log | tail -12
	$(call report_stage,dsv_slice,5_1_grt,global_route,$(SLICE_MACRO_LIBS),$(SLICE_MACRO_LIBS),placement)

route-slice: grt-slice
	$(call orfs,dsv_slice) route
	grep -E "Number of violations|DRT-0199" $(SLICE_LOGS)/5_2_route.log | tail -3
	$(call orfs,dsv_slice) finish
	$(call final_files,dsv_slice)
	$(call report_stage,dsv_slice,6_final,final,$(SLICE_MACRO_LIBS),$(SLICE_MACRO_LIBS),extracted)

# slice views for the top, written from the placed slice

dsv_corner_libs = $(foreach vt,$(DSV_VT), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

define slice_view
	DESIGN_NAME=dsv_slice VIEW_CORNER=$(1) VIEW_LIBS="$(call dsv_corner_libs,$(2)) $(SLICE_MACRO_LIBS)" \
	  VIEW_ODB=$(call results,dsv_slice)/$(if $(4),$(4),3_6_place_repair_timing).odb VIEW_SDC=$(BUILD)/dsv_slice/flow.sdc \
	  VIEW_LIB=$(SLICE_VIEWS)/dsv_slice_$(1).lib $(3) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/flow/write_views.tcl > $(SLICE_VIEWS)/$(1).log 2>&1 \
	  || (tail -20 $(SLICE_VIEWS)/$(1).log; exit 1)
endef

.PHONY: abstract-slice views-slice
abstract-slice: $(SLICE_VIEWS)/dsv_slice.lef

# the views come from the routed slice, on extracted wires; a clean build routes it first
$(SLICE_FINAL)/dsv_slice.def:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk route-slice

$(SLICE_VIEWS)/dsv_slice.lef: $(SLICE_FINAL)/dsv_slice.def $(PROJECT_ROOT)/flow/write_views.tcl
	mkdir -p $(SLICE_VIEWS)
	$(call slice_view,slow,SS,VIEW_LEF=$(SLICE_VIEWS)/dsv_slice.lef VIEW_ROUTED=1,6_final)
	$(call slice_view,fast,FF,VIEW_ROUTED=1,6_final)
	$(call slice_view,typical,TT,VIEW_ROUTED=1,6_final)

$(SLICE_VIEWS)/dsv_slice_slow.lib $(SLICE_VIEWS)/dsv_slice_fast.lib: $(SLICE_VIEWS)/dsv_slice.lef ;

views-slice: route-slice
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk $(SLICE_VIEWS)/dsv_slice.lef

# the top, with the slice as a hardened block

TOP_FLOW_INPUTS = $(TOP_SYNTH)/dsv_top.v $(BUILD)/dsv_top/flow.sdc $(BUILD)/dsv_top/func.sdc \
  $(BUILD)/dsv_top/floorplan/floorplan.mk \
  $(SLICE_VIEWS)/dsv_slice.lef
TOP_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(SLICE_VIEWS)/dsv_slice_slow.lib

.PHONY: place-top
place-top: $(TOP_FLOW_INPUTS)
	$(call flow_inputs,dsv_top)
	$(call orfs,dsv_top) 3_3_place_gp
	$(call export_stage,dsv_top,3_3_place_gp,global_place,$(TOP_MACRO_LIBS))
	$(call orfs,dsv_top) place_repair_timing
	$(call export_stage,dsv_top,3_6_place_repair_timing,placed,$(TOP_MACRO_LIBS))

# clock tree, routing and GDS of the top, the slices' layout merged in

TOP_LOGS = $(BUILD)/dsv_top/flow/logs/asap7/dsv_top/base
TOP_FINAL = $(BUILD)/dsv_top/final
TOP_FAST_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(SLICE_VIEWS)/dsv_slice_fast.lib

.PHONY: cts-top grt-top route-top
cts-top: place-top
	$(call orfs,dsv_top) cts
	grep -E "released macro|clk on |^worst slack|CTS-0901" $(TOP_LOGS)/4_1_cts.log
	$(call export_routed,dsv_top,4_1_cts,cts)
	$(call report_stage,dsv_top,4_1_cts,cts,$(TOP_MACRO_LIBS),$(TOP_FAST_MACRO_LIBS),placement)

grt-top: cts-top
	$(call orfs,dsv_top) grt
	grep -E "GRT-0096|GRT-9010|GRT-9011|^Total" $(TOP_LOGS)/5_1_grt.log | tail -6
	$(call report_stage,dsv_top,5_1_grt,global_route,$(TOP_MACRO_LIBS),$(TOP_FAST_MACRO_LIBS),placement)

# the slice is routed and its views written first, since its GDS is merged into the top's
route-top: views-slice grt-top
	$(call orfs,dsv_top) route
	grep -E "Number of violations" $(TOP_LOGS)/5_2_route.log | tail -1
	$(call orfs,dsv_top) finish
	$(call final_files,dsv_top)
	$(call report_stage,dsv_top,6_final,final,$(TOP_MACRO_LIBS),$(TOP_FAST_MACRO_LIBS),extracted)

# equivalence of the slice placed through global placement against the RTL, in functional mode with the
# stitched scan outputs left out of both; eqcheck refuses paths through links and inputs in its own
# folder, so it runs in the real folder with the inputs one below
SLICE_EQ = $(realpath $(BUILD))/dsv_slice/eqcheck

.PHONY: eqcheck-slice
eqcheck-slice: $(BUILD)/dsv_slice/global_place.v
	rm -rf $(SLICE_EQ) && mkdir -p $(SLICE_EQ)/in
	$(GATESYN) ref --top dsv_slice $(addprefix --lib ,$(call synth_libs,fakeram7_128x64.lib)) --remove-port scan_out \
	  -o $(SLICE_EQ)/in/ref.v --findings $(SLICE_EQ)/in/ref.findings $(SYNTH_RTL) > $(SLICE_EQ)/ref.log 2>&1
	$(PYTHON) $(PROJECT_ROOT)/flow/drop_ports.py $(BUILD)/dsv_slice/global_place.v --top dsv_slice --port scan_out \
	  -o $(SLICE_EQ)/in/net.v
	cp -r $(SLICE_SYNTH)/stages $(SLICE_EQ)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dsv_slice'"; \
	  echo "verilog_design2_top: 'dsv_slice'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(call synth_libs,fakeram7_128x64.lib)))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case)' $(SLICE_EQ)/in/ref.findings; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" ) > $(SLICE_EQ)/job.yaml
	cd $(SLICE_EQ) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# floorplan and scan targets on the globally placed levels

check_lefs = $(foreach vt,L R SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: floorplan-check-slice floorplan-check-top
floorplan-check-slice: $(BUILD)/dsv_slice/global_place.def
	$(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py dsv_slice --def $< \
	  --floorplan $(BUILD)/dsv_slice/floorplan/floorplan.json --pin-order $(BUILD)/dsv_slice/floorplan/pin_order.tcl \
	  --config $(PROJECT_ROOT)/flow/dsv_slice/config.mk --netlist $(SLICE_SYNTH)/dsv_slice.v \
	  $(check_lefs) --lef $(ASAP7_DIR)/lef/fakeram7_128x64.lef

floorplan-check-top: $(BUILD)/dsv_top/global_place.def
	$(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py dsv_top --def $< \
	  --floorplan $(BUILD)/dsv_top/floorplan/floorplan.json --pin-order $(BUILD)/dsv_top/floorplan/pin_order.tcl \
	  --config $(PROJECT_ROOT)/flow/dsv_top/config.mk --netlist $(TOP_SYNTH)/dsv_top.v \
	  $(check_lefs) --lef $(ASAP7_DIR)/lef/fakeram_256x64.lef --lef $(SLICE_VIEWS)/dsv_slice.lef

# pictures of the placed levels, drawn by OpenROAD from the DEF

OPENROAD ?= openroad
picture_lefs = $(dsv_cell_lefs) $(ASAP7_DIR)/lef/fakeram7_128x64.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef

# the slice's flow ends placement at its detailed placement (3_place), which the routed build keeps
$(BUILD)/dsv_slice/placed.def: $(SLICE_FINAL)/dsv_slice.def
	$(call export_routed,dsv_slice,3_place,placed)

.PHONY: picture-slice picture-top
picture-slice: $(BUILD)/dsv_slice/placed.def
	PICTURE_LEFS="$(picture_lefs)" PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/dsv_slice/placed.png PICTURE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/flow/picture.tcl > $(BUILD)/dsv_slice/picture.log 2>&1

picture-top: $(BUILD)/dsv_top/placed.def
	PICTURE_LEFS="$(picture_lefs) $(SLICE_VIEWS)/dsv_slice.lef" PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/dsv_top/placed.png \
	  PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/flow/picture.tcl \
	  > $(BUILD)/dsv_top/picture.log 2>&1

# pictures of the routed levels
.PHONY: picture-routed-slice picture-routed-top
picture-routed-slice: $(SLICE_FINAL)/dsv_slice.def
	PICTURE_LEFS="$(picture_lefs)" PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/dsv_slice/routed.png PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/flow/picture.tcl > $(BUILD)/dsv_slice/picture_routed.log 2>&1

# the routed top shows its signal wires over the outlines of the band's cells, the slices and the
# metadata SRAMs, without the supply grid, the cells' pins and the blocks' obstructions
TOP_PICTURE_HIDE = Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Blockages {Instances/Physical/Fill cell}

picture-routed-top: $(TOP_FINAL)/dsv_top.def
	PICTURE_LEFS="$(picture_lefs) $(SLICE_VIEWS)/dsv_slice.lef" PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/dsv_top/routed.png \
	  PICTURE_RESOLUTION=0.25 PICTURE_HIDE="$(TOP_PICTURE_HIDE)" QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit \
	  $(PROJECT_ROOT)/flow/picture.tcl > $(BUILD)/dsv_top/picture_routed.log 2>&1

# four-state reset simulation of the top from an unknown start, and its fault run, which holds
# core_rst_n unknown and passes only when the simulation fails
POPPY ?= poppy
RESET_X = $(BUILD)/reset_x
RESET_X_RTL ?= $(SYNTH_RTL)
RESET_X_FILES = $(RESET_X_RTL) $(sort $(wildcard $(PROJECT_ROOT)/tb/models/*.sv)) $(PROJECT_ROOT)/tb/dsv_reset_x_tb.sv
reset_x_sim = $(POPPY) sim -f $(RESET_X)/files.f --timescale 1ns/1ps --threads 4 --top dsv_reset_x_tb --seed 1

$(RESET_X)/files.f: $(RESET_X_FILES)
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

.PHONY: reset-x reset-x-fault
reset-x: $(RESET_X)/files.f
	$(reset_x_sim) > $(RESET_X)/reset_x.log 2>&1; status=$$?; \
	  grep -E "^(UNKNOWN|unknown|ERROR|FATAL|RESET X)" $(RESET_X)/reset_x.log | head -40; \
	  test $$status -eq 0 && grep -q "^RESET X PASS" $(RESET_X)/reset_x.log

reset-x-fault: $(RESET_X)/files.f
	$(reset_x_sim) +core_reset_x > $(RESET_X)/reset_x_fault.log 2>&1; status=$$?; \
	  grep -E "^(unknown|RESET X)" $(RESET_X)/reset_x_fault.log; \
	  if test $$status -ne 0 && grep -q "^RESET X FAIL" $(RESET_X)/reset_x_fault.log; then \
	    echo "reset-x-fault: the simulation with core_rst_n unknown failed (exit $$status), as it must"; \
	  else \
	    echo "reset-x-fault: the simulation with core_rst_n unknown did not fail (exit $$status)"; exit 1; \
	  fi

# every run of the bench on the RTL in the four-state simulator, one after another, and its fault
# run; the bench reports its own failures without changing the exit status, so a run passes only
# when the simulator exits 0 and the log ends in BENCH PASS
BENCH_FOUR_STATE = $(BUILD)/bench_four_state
BENCH_FOUR_STATE_FILES = $(SYNTH_RTL) $(sort $(wildcard $(PROJECT_ROOT)/tb/models/*.sv)) \
  $(PROJECT_ROOT)/tb/dsv_tb_pkg.sv $(PROJECT_ROOT)/tb/dsv_top_tb.sv
BENCH_FOUR_STATE_RUNS ?= $(PROJECT_ROOT)/tb/runs.txt
BENCH_FOUR_STATE_OPTIONS ?=
bench_period_ns = $(shell $(PYTHON) -c "import json; print(json.load(open('$(PROJECT_ROOT)/designs/dsv_top.json'))['clocks'][0]['period_ns'])")

.PHONY: bench-four-state bench-four-state-fault
bench-four-state: $(BENCH_FOUR_STATE_FILES)
	test -s $(BENCH_FOUR_STATE_RUNS)
	test -n "$(bench_period_ns)"
	mkdir -p $(BENCH_FOUR_STATE)
	rm -f $(BENCH_FOUR_STATE)/run.*.log
	@printf '%s\n' $(BENCH_FOUR_STATE_FILES) > $(BENCH_FOUR_STATE)/files.f
	@cd $(PROJECT_ROOT) || exit 1; runs=0; failed=0; \
	while read -r run || test -n "$$run"; do \
	  test -n "$$run" || continue; \
	  runs=$$((runs + 1)); \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  log="$(BENCH_FOUR_STATE)/run.$$name.log"; \
	  timeout 300 $(POPPY) sim -f $(BENCH_FOUR_STATE)/files.f --timescale 1ns/1ps --threads 4 --top dsv_top_tb \
	    --seed 1 $(BENCH_FOUR_STATE_OPTIONS) $$run +period_ns=$(bench_period_ns) > "$$log" 2>&1; status=$$?; \
	  if test $$status -eq 0 && test "$$(tail -n 1 "$$log")" = "BENCH PASS" && ! grep -q "BENCH FAIL" "$$log"; then \
	    echo "$$name: pass"; \
	  else \
	    echo "$$name: FAIL (exit $$status, $$(grep -c '^ERROR' "$$log") error lines)"; \
	    grep -m 3 -E "^(ERROR|FATAL)|^poppy: error|BENCH FAIL" "$$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_FOUR_STATE_RUNS); \
	echo "bench-four-state: $$failed of $$runs runs failed"; \
	test $$runs -gt 0 && test $$failed -eq 0

# one test that the bench does not know, which ends in BENCH FAIL with exit status 0
bench-four-state-fault:
	mkdir -p $(BENCH_FOUR_STATE)/fault
	echo "+test=no_such_test" > $(BENCH_FOUR_STATE)/fault/runs.txt
	if $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk bench-four-state \
	  BENCH_FOUR_STATE=$(BENCH_FOUR_STATE)/fault BENCH_FOUR_STATE_RUNS=$(BENCH_FOUR_STATE)/fault/runs.txt \
	  > $(BENCH_FOUR_STATE)/fault/make.log 2>&1; then \
	  cat $(BENCH_FOUR_STATE)/fault/make.log; echo "bench-four-state-fault: the unknown test passed, but must fail"; exit 1; \
	fi
	grep "^test=no_such_test: FAIL" $(BENCH_FOUR_STATE)/fault/make.log
	grep "^BENCH FAIL" $(BENCH_FOUR_STATE)/fault/make.log
	@echo "bench-four-state-fault: the unknown test failed, as it must"

# scan shift simulation of the routed levels: every chain shifts a pseudo-random sequence, which must
# come out after the traced number of flops with the traced inversion parity
SCAN_SIM = $(BUILD)/scan_sim
SCAN_SLICE_NETLIST ?= $(SLICE_FINAL)/dsv_slice.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/dsv_top.v
SCAN_CELL_MODELS = $(ASAP7_DIR)/verilog/stdcell
SCAN_OWN_MODELS = $(sort $(wildcard $(PROJECT_ROOT)/tb/models/*.sv))
SCAN_LIBRARY = $(sort $(wildcard $(SCAN_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) \
  $(SCAN_SIM)/models/asap7_L.v $(SCAN_SIM)/models/asap7_SL.v $(SCAN_OWN_MODELS)
scan_shift_sim = timeout 900 $(POPPY) sim -f $(1)/files.f -nospecify --timescale 1ns/1ps --threads 4 \
  --top $(2) --seed 1 +chain_table=$(3)

# the kit ships RVT models only, so the LVT and SLVT cells get renamed copies, apart from the
# cells that tb/models holds
$(SCAN_SIM)/models/asap7_%.v: $(PROJECT_ROOT)/tb/kit_cell_models.py $(SCAN_OWN_MODELS)
	mkdir -p $(@D)
	$(PYTHON) $< --kit $(SCAN_CELL_MODELS) --flavour $* --skip $(SCAN_OWN_MODELS) -o $@

# $(1) folder, $(2) netlists, $(3) bench
define scan_shift_files
	mkdir -p $(1)
	printf -- '-v %s\n' $(SCAN_LIBRARY) > $(1)/files.f
	printf '%s\n' $(2) $(PROJECT_ROOT)/tb/dsv_scan_shifter.sv $(PROJECT_ROOT)/tb/$(3).sv >> $(1)/files.f
endef

$(SCAN_SIM)/slice/chains.table: $(SCAN_SLICE_NETLIST) $(PROJECT_ROOT)/flow/scan_chains.py
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT_ROOT)/flow/scan_chains.py $< --top dsv_slice --expect-chains 4 --rtl $(SYNTH_RTL) \
	  --table $@.new > $(@D)/chains.txt || (cat $(@D)/chains.txt; exit 1)
	mv $@.new $@

$(SCAN_SIM)/top/chains.table: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(PROJECT_ROOT)/flow/scan_chains.py
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT_ROOT)/flow/scan_chains.py $< --top dsv_top --slice-netlist $(SCAN_SLICE_NETLIST) \
	  --expect-chains 17 --rtl $(SYNTH_RTL) --table $@.new > $(@D)/chains.txt || (cat $(@D)/chains.txt; exit 1)
	mv $@.new $@

SCAN_SIM_INPUTS = $(SCAN_SIM)/models/asap7_L.v $(SCAN_SIM)/models/asap7_SL.v $(PROJECT_ROOT)/tb/dsv_scan_shifter.sv

.PHONY: scan-sim-slice scan-sim-top scan-sim-fault
scan-sim-slice: $(SCAN_SIM)/slice/chains.table $(SCAN_SIM_INPUTS) $(PROJECT_ROOT)/tb/dsv_slice_scan_tb.sv
	$(call scan_shift_files,$(SCAN_SIM)/slice,$(SCAN_SLICE_NETLIST),dsv_slice_scan_tb)
	$(call scan_shift_sim,$(SCAN_SIM)/slice,dsv_slice_scan_tb,$<) > $(SCAN_SIM)/slice/shift.log 2>&1; \
	  status=$$?; grep -E "^chain |SCAN SHIFT|^ERROR" $(SCAN_SIM)/slice/shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SCAN_SIM)/slice/shift.log

scan-sim-top: $(SCAN_SIM)/top/chains.table $(SCAN_SIM_INPUTS) $(PROJECT_ROOT)/tb/dsv_top_scan_tb.sv
	$(call scan_shift_files,$(SCAN_SIM)/top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),dsv_top_scan_tb)
	$(call scan_shift_sim,$(SCAN_SIM)/top,dsv_top_scan_tb,$<) > $(SCAN_SIM)/top/shift.log 2>&1; \
	  status=$$?; grep -E "^chain |SCAN SHIFT|^ERROR" $(SCAN_SIM)/top/shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SCAN_SIM)/top/shift.log

# the slice with flop 100 of chain 2 cut out, shifted with the intact netlist's table; passes only
# when the simulation fails on chain 2
$(SCAN_SIM)/fault/dsv_slice.v: $(SCAN_SLICE_NETLIST) $(PROJECT_ROOT)/tests/cases/break_scan_link.py \
    $(PROJECT_ROOT)/flow/scan_chains.py
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT_ROOT)/tests/cases/break_scan_link.py $< --top dsv_slice --chain 2 --position 100 -o $@

scan-sim-fault: $(SCAN_SIM)/fault/dsv_slice.v $(SCAN_SIM)/slice/chains.table $(SCAN_SIM_INPUTS) \
    $(PROJECT_ROOT)/tb/dsv_slice_scan_tb.sv
	$(call scan_shift_files,$(SCAN_SIM)/fault,$<,dsv_slice_scan_tb)
	$(call scan_shift_sim,$(SCAN_SIM)/fault,dsv_slice_scan_tb,$(SCAN_SIM)/slice/chains.table) \
	  > $(SCAN_SIM)/fault/shift.log 2>&1; status=$$?; \
	  grep -E "^chain 2|SCAN SHIFT" $(SCAN_SIM)/fault/shift.log; \
	  if test $$status -ne 0 && grep -q "SCAN SHIFT FAIL" $(SCAN_SIM)/fault/shift.log \
	    && grep -q "^chain 2: .*FAIL" $(SCAN_SIM)/fault/shift.log; then \
	    echo "scan-sim-fault: the shift through the cut chain failed (exit $$status), as it must"; \
	  else \
	    echo "scan-sim-fault: the shift through the cut chain did not fail on chain 2 (exit $$status)"; exit 1; \
	  fi

# tool-neutral names for the main Makefile
.PHONY: scan-shift-slice scan-shift-top scan-shift-fault
scan-shift-slice: scan-sim-slice
scan-shift-top: scan-sim-top
scan-shift-fault: scan-sim-fault

# flat timing of the top with the four slices' routed netlists and parasitics, one corner a session
# (setup at the slow corner, hold at the fast one), against the top timed on the slice's views
FLAT_TIMING = $(BUILD)/flat_timing
# FLAT_VARIANT=eco times the ECO layouts on the kit update's wires, and metal_eco the metal ECO's top
# with the ECO slice
FLAT_VARIANT ?= base
flat_eco = $(filter eco metal_eco,$(FLAT_VARIANT))
flat_metal = $(filter metal_eco,$(FLAT_VARIANT))
FLAT_TOP_SPEF = $(if $(flat_metal),$(metal_eco_results),$(if $(flat_eco),$(call eco_results,dsv_top),$(call results,dsv_top)))/6_final.spef
FLAT_SLICE_SPEF = $(if $(flat_eco),$(call eco_results,dsv_slice),$(call results,dsv_slice))/6_final.spef
FLAT_TOP_FINAL = $(if $(flat_metal),$(METAL_ECO)/final,$(if $(flat_eco),$(TOP_ECO)/final,$(TOP_FINAL)))
FLAT_SLICE_FINAL = $(if $(flat_eco),$(SLICE_ECO)/final,$(SLICE_FINAL))
FLAT_SLICE_VIEWS = $(if $(flat_eco),$(SLICE_ECO_VIEWS),$(SLICE_VIEWS))

FLAT_TOP_SDC = $(PROJECT_ROOT)/constraints/dsv_top.func.sdc $(PROJECT_ROOT)/constraints/dsv_top.scan.sdc
flat_timing = FLAT_CORNER=$(1) FLAT_TOP=dsv_top FLAT_SLICES="u_slice0 u_slice1 u_slice2 u_slice3" \
  FLAT_SDC="$(FLAT_TOP_SDC)" \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_MACROS="*/fakeram7_128x64" FLAT_UNANNOTATED_LIMIT=10 $(2) \
  $(LAYPNR) -threads 4 -exit $(PROJECT_ROOT)/flow/flat_timing.tcl

flat_view_inputs = FLAT_LIBS="$(call dsv_corner_libs,$(2)) $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(FLAT_SLICE_VIEWS)/dsv_slice_$(1).lib" \
  FLAT_NETLISTS="$(FLAT_TOP_FINAL)/dsv_top.v" FLAT_FIGURES=$(FLAT_TIMING)/views_$(1).figures

flat_inputs = FLAT_LIBS="$(call dsv_corner_libs,$(2)) $(ASAP7_LIB_DIR)/fakeram7_128x64.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib" \
  FLAT_NETLISTS="$(FLAT_TOP_FINAL)/dsv_top.v $(FLAT_SLICE_FINAL)/dsv_slice.v" FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  FLAT_FIGURES=$(FLAT_TIMING)/flat_$(1).figures FLAT_REFERENCE=$(FLAT_TIMING)/views_$(1).figures

define flat_session
	$(call flat_timing,$(1),$(2)) > $(FLAT_TIMING)/$(3).log 2>&1 || (tail -20 $(FLAT_TIMING)/$(3).log; exit 1)
	sed -n '/^unannotated nets/p; /^port delays/p; /^group  *check/,/^all /p; /flat against/,/^the views/p; /^flat timing:/p' $(FLAT_TIMING)/$(3).log
endef

.PHONY: flat-timing flat-timing-fault flat-timing-eco flat-timing-metal-eco
flat-timing-eco:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk flat-timing FLAT_VARIANT=eco FLAT_TIMING=$(BUILD)/flat_timing_eco

flat-timing-metal-eco:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk flat-timing FLAT_VARIANT=metal_eco \
	  FLAT_TIMING=$(BUILD)/flat_timing_metal_eco

flat-timing:
	mkdir -p $(FLAT_TIMING)
	$(call flat_session,slow,$(call flat_view_inputs,slow,SS),views_slow)
	$(call flat_session,fast,$(call flat_view_inputs,fast,FF),views_fast)
	$(call flat_session,slow,$(call flat_inputs,slow,SS),flat_slow)
	$(call flat_session,fast,$(call flat_inputs,fast,FF),flat_fast)

# bad inputs, each of which must stop the flat run: a missing slice SPEF, a slice SPEF cut after
# 10,000 of its nets, a slice instance that the top does not have, and a slice netlist newer than
# the top's layout
FLAT_FAULT = $(FLAT_TIMING)/fault

define flat_fault
	if $(call flat_timing,slow,$(call flat_inputs,slow,SS) FLAT_FIGURES=$(FLAT_FAULT)/$(1).figures FLAT_REFERENCE= $(2)) \
	  > $(FLAT_FAULT)/$(1).log 2>&1; then \
	  echo "flat-timing-fault: $(1) passed, but must fail"; exit 1; fi
	grep -E "^Error: .*flat timing: $(3)" $(FLAT_FAULT)/$(1).log
endef

flat-timing-fault:
	mkdir -p $(FLAT_FAULT)
	awk '/^\*D_NET/ { nets++ } nets <= 10000' $(FLAT_SLICE_SPEF) > $(FLAT_FAULT)/cut.spef
	$(call flat_fault,missing_spef,FLAT_SLICE_SPEF=$(FLAT_FAULT)/none.spef,cannot read .*none.spef)
	$(call flat_fault,cut_spef,FLAT_SLICE_SPEF=$(FLAT_FAULT)/cut.spef,[0-9]+ unannotated and [0-9]+ partly annotated nets)
	$(call flat_fault,wrong_path,FLAT_SLICES="u_slice0 u_slice1 u_slice2 u_slice4",the top holds the copies)
	cp $(SLICE_FINAL)/dsv_slice.v $(FLAT_FAULT)/dsv_slice.v
	$(call flat_fault,newer_slice,FLAT_NETLISTS="$(TOP_FINAL)/dsv_top.v $(FLAT_FAULT)/dsv_slice.v",.*dsv_slice.v is newer than)
	@echo "flat-timing-fault: every bad input stopped the flat run"

# paths from the reset pins of the top in each mode at the slow corner, one session a mode, on the
# synthesized netlist unless RESET_PATHS_NETLIST names another (a routed one with RESET_PATHS_SPEF); the
# functional mode passes only when every path ends at a synchronizer's asynchronous clear and none passes
# a bypass cell, and the shift mode only when every data pin that a reset pin reaches keeps its hold check
RESET_PATHS = $(BUILD)/reset_paths
RESET_PATHS_NETLIST ?= $(TOP_SYNTH)/dsv_top.v
RESET_PATHS_SPEF ?=
reset_paths = RESET_LIBS="$(dsv_ss_libs) $(TOP_MACRO_LIBS)" RESET_NETLIST=$(1) RESET_SPEF=$(RESET_PATHS_SPEF) RESET_TOP=dsv_top \
  RESET_PORTS="core_rst_n apb_rst_n" RESET_MODE=$(2) RESET_EXPECT=$(3) RESET_REPORT=$(4).paths \
  RESET_SDC="$(if $(5),$(5),$(PROJECT_ROOT)/constraints/dsv_top.$(2).sdc) $(PROJECT_ROOT)/constraints/dsv_top.scan.sdc" \
  $(LAYPNR) -threads 4 -exit $(PROJECT_ROOT)/flow/reset_paths.tcl > $(4).log 2>&1

.PHONY: reset-paths reset-paths-fault
reset-paths: $(RESET_PATHS_NETLIST)
	mkdir -p $(RESET_PATHS)
	$(call reset_paths,$<,func,clear_only,$(RESET_PATHS)/func); status=$$?; \
	  sed -n '/^reset paths/,$$p' $(RESET_PATHS)/func.log; exit $$status
	$(call reset_paths,$<,shift,any,$(RESET_PATHS)/shift); status=$$?; \
	  sed -n '/^reset paths/,$$p' $(RESET_PATHS)/shift.log; exit $$status

# the same netlist with each bypass cell's select tied to 1, so the reset pins pass the bypass in
# functional mode; passes only when the functional check fails on it
$(RESET_PATHS)/fault/dsv_top.v: $(RESET_PATHS_NETLIST)
	mkdir -p $(@D)
	awk '/_bypass\.u_mux / { mux = 1 } mux && /\.A2\(scan_mode\)/ { sub(/scan_mode/, "1'"'"'b1"); tied++ } \
	  /\);/ { mux = 0 } { print } END { if (tied == 0) exit 1 }' $< > $@.new
	mv $@.new $@

# the shift constraints with the hold check taken off every path from the APB clock into the core clock,
# the APB reset's paths through the bypass included
$(RESET_PATHS)/fault/dsv_top.shift.sdc: $(PROJECT_ROOT)/constraints/dsv_top.shift.sdc
	mkdir -p $(@D)
	cat $< > $@.new
	echo 'set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]' >> $@.new
	mv $@.new $@

reset-paths-fault: $(RESET_PATHS)/fault/dsv_top.v $(RESET_PATHS)/fault/dsv_top.shift.sdc $(RESET_PATHS_NETLIST)
	if $(call reset_paths,$<,func,clear_only,$(RESET_PATHS)/fault/func); then \
	  echo "reset-paths-fault: the tied bypass passed, but must fail"; exit 1; fi
	grep -E "^FAIL: .*(passes the bypass|no asynchronous clear)" $(RESET_PATHS)/fault/func.log
	@echo "reset-paths-fault: the tied bypass failed the functional check, as it must"
	if $(call reset_paths,$(RESET_PATHS_NETLIST),shift,any,$(RESET_PATHS)/fault/shift,$(RESET_PATHS)/fault/dsv_top.shift.sdc); then \
	  echo "reset-paths-fault: the shift mode without the APB reset's hold check passed, but must fail"; exit 1; fi
	grep -E "^FAIL: apb_rst_n .*no hold check" $(RESET_PATHS)/fault/shift.log
	@echo "reset-paths-fault: the shift mode without the APB reset's hold check failed, as it must"

# tool-neutral names for the main Makefile
.PHONY: equivalence-slice
equivalence-slice: eqcheck-slice

# views of the routed top for the chip, one corner a session like the slice's, from the layout
# constraints with the clocks' driving cell left out, since a timing model counts it into every arc
TOP_VIEWS = $(BUILD)/dsv_top/views

$(TOP_VIEWS)/views.sdc: $(BUILD)/dsv_top/flow.sdc
	mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@
	grep -q "^set_driving_cell .*\[all_inputs -no_clocks\]$$" $@

define top_view
	DESIGN_NAME=dsv_top VIEW_CORNER=$(1) VIEW_ROUTED=1 VIEW_ODB=$(call results,dsv_top)/6_final.odb \
	  VIEW_LIBS="$(call dsv_corner_libs,$(2)) $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(SLICE_VIEWS)/dsv_slice_$(1).lib" \
	  VIEW_SDC=$(TOP_VIEWS)/views.sdc VIEW_LIB=$(TOP_VIEWS)/dsv_top_$(1).lib $(3) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/flow/write_views.tcl > $(TOP_VIEWS)/$(1).log 2>&1 \
	  || (tail -20 $(TOP_VIEWS)/$(1).log; exit 1)
endef

$(TOP_FINAL)/dsv_top.def:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk route-top

$(TOP_VIEWS)/dsv_top.lef: $(TOP_FINAL)/dsv_top.def $(TOP_VIEWS)/views.sdc $(PROJECT_ROOT)/flow/write_views.tcl
	$(call top_view,slow,SS,VIEW_LEF=$(TOP_VIEWS)/dsv_top.lef)
	$(call top_view,fast,FF)
	$(call top_view,typical,TT)

.PHONY: views-top
views-top: route-top
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk $(TOP_VIEWS)/dsv_top.lef

# kit update ECO of both levels, run on their signed-off databases: the repair on the new wire
# values in one session, then the flow's fill, final report and GDS as the variant eco

KIT_UPDATE = $(BUILD)/kit_update
SLICE_ECO = $(BUILD)/dsv_slice_eco
TOP_ECO = $(BUILD)/dsv_top_eco
SLICE_ECO_VIEWS = $(SLICE_ECO)/views
eco_results = $(BUILD)/$(1)/flow/results/asap7/$(1)/eco
config_value = $(shell sed -n 's/^export $(2) = //p' $(PROJECT_ROOT)/flow/$(1)/config.mk)

$(KIT_UPDATE)/rcx_patterns.rules: $(PROJECT_ROOT)/flow/eco/kit_update.py
	$(PYTHON) $< --platform $(ASAP7_DIR) --out $(@D)

$(KIT_UPDATE)/setRC.tcl: $(KIT_UPDATE)/rcx_patterns.rules ;

# an ECO is redone when the content of its inputs changes
.PHONY: content-changed
content-changed:

define content_stamp
	mkdir -p $(@D)
	cat $(1) | sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# $(1) level, $(2) layer RC, $(3) and $(4) macro libraries at the slow and fast corner, $(5) flow settings
define eco_level
	mkdir -p $(call eco_results,$(1)) $(BUILD)/$(1)_eco/final
	cp $(call results,$(1))/5_1_grt.sdc $(call results,$(1))/5_route.sdc $(call eco_results,$(1))
	$(call level_env,$(1)) ECO_SLOW_LIBS="$(call dsv_corner_libs,SS) $(3)" ECO_FAST_LIBS="$(call dsv_corner_libs,FF) $(4)" \
	  ECO_START_ODB=$(call results,$(1))/6_final.odb ECO_SDC=$(BUILD)/$(1)/flow.sdc ECO_LAYER_RC=$(2) \
	  ECO_RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules ECO_REPAIR_TCL=$(PROJECT_ROOT)/tools/eco_repair.tcl \
	  ECO_ODB=$(call eco_results,$(1))/5_2_route.odb DONT_USE_CELLS="$(DSV_DONT_USE)" DSV_KIT_UPDATE=$(KIT_UPDATE) \
	  DSV_ROUTED_HOLD_MARGIN=$(call config_value,$(1),DSV_ROUTED_HOLD_MARGIN) \
	  DSV_ECO_SETUP_MARGIN=$(call config_value,$(1),DSV_ECO_SETUP_MARGIN) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/eco/eco.tcl > $(BUILD)/$(1)_eco/eco.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)_eco/eco.log; exit 1)
	grep -E "^eco:|^worst slack|^tns" $(BUILD)/$(1)_eco/eco.log
	$(call orfs,$(1)) FLOW_VARIANT=eco LAYER_PARASITICS_FILE=$(2) RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	  DSV_KIT_UPDATE=$(KIT_UPDATE) $(5) do-5_3_fillcell do-5_route do-finish do-gds
	$(PYTHON) $(PROJECT_ROOT)/flow/escape_def_names.py $(call eco_results,$(1))/6_final.def $(BUILD)/$(1)_eco/final/$(1).def
	$(PYTHON) $(PROJECT_ROOT)/flow/gds_zero_dates.py $(call eco_results,$(1))/6_final.gds $(BUILD)/$(1)_eco/final/$(1).gds
	cp $(call eco_results,$(1))/6_final.v $(BUILD)/$(1)_eco/final/$(1).v
endef

SLICE_ECO_INPUTS = $(SLICE_FINAL)/dsv_slice.def $(BUILD)/dsv_slice/flow.sdc $(KIT_UPDATE)/rcx_patterns.rules \
  $(KIT_UPDATE)/setRC.tcl $(PROJECT_ROOT)/flow/eco/eco.tcl $(PROJECT_ROOT)/tools/eco_repair.tcl \
  $(PROJECT_ROOT)/flow/dsv_slice/config.mk

$(SLICE_ECO)/inputs.sha: content-changed $(SLICE_ECO_INPUTS)
	$(call content_stamp,$(SLICE_ECO_INPUTS))

$(SLICE_ECO)/final/dsv_slice.def: $(SLICE_ECO)/inputs.sha
	$(call eco_level,dsv_slice,$(KIT_UPDATE)/setRC.tcl,$(SLICE_MACRO_LIBS),$(SLICE_MACRO_LIBS))

# the ECO slice's views for the top, timed on the kit update's wires, one corner a session
define eco_slice_view
	DESIGN_NAME=dsv_slice VIEW_CORNER=$(1) VIEW_LIBS="$(call dsv_corner_libs,$(2)) $(SLICE_MACRO_LIBS)" \
	  VIEW_ODB=$(call eco_results,dsv_slice)/6_final.odb VIEW_SDC=$(BUILD)/dsv_slice/flow.sdc VIEW_ROUTED=1 \
	  VIEW_LIB=$(SLICE_ECO_VIEWS)/dsv_slice_$(1).lib $(3) PLATFORM_DIR=$(KIT_UPDATE) \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/flow/write_views.tcl > $(SLICE_ECO_VIEWS)/$(1).log 2>&1 \
	  || (tail -20 $(SLICE_ECO_VIEWS)/$(1).log; exit 1)
endef

$(SLICE_ECO_VIEWS)/dsv_slice.lef: $(SLICE_ECO)/final/dsv_slice.def $(PROJECT_ROOT)/flow/write_views.tcl
	mkdir -p $(SLICE_ECO_VIEWS)
	$(call eco_slice_view,slow,SS,VIEW_LEF=$(SLICE_ECO_VIEWS)/dsv_slice.lef)
	$(call eco_slice_view,fast,FF)
	$(call eco_slice_view,typical,TT)

TOP_ECO_INPUTS = $(TOP_FINAL)/dsv_top.def $(BUILD)/dsv_top/flow.sdc $(KIT_UPDATE)/rcx_patterns.rules \
  $(KIT_UPDATE)/setRC.tcl $(PROJECT_ROOT)/flow/eco/eco.tcl $(PROJECT_ROOT)/tools/eco_repair.tcl \
  $(PROJECT_ROOT)/flow/eco/dsv_top_layer_rc.tcl $(PROJECT_ROOT)/flow/dsv_top/config.mk $(PROJECT_ROOT)/tools/dsv_top.env \
  $(SLICE_ECO_VIEWS)/dsv_slice.lef $(SLICE_ECO_VIEWS)/dsv_slice_slow.lib $(SLICE_ECO_VIEWS)/dsv_slice_fast.lib \
  $(SLICE_ECO)/final/dsv_slice.gds

$(SLICE_ECO_VIEWS)/dsv_slice_slow.lib $(SLICE_ECO_VIEWS)/dsv_slice_fast.lib: $(SLICE_ECO_VIEWS)/dsv_slice.lef ;
$(SLICE_ECO)/final/dsv_slice.gds: $(SLICE_ECO)/final/dsv_slice.def ;

$(TOP_ECO)/inputs.sha: content-changed $(TOP_ECO_INPUTS)
	$(call content_stamp,$(TOP_ECO_INPUTS))

TOP_ECO_SLOW_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(SLICE_ECO_VIEWS)/dsv_slice_slow.lib
TOP_ECO_FAST_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(SLICE_ECO_VIEWS)/dsv_slice_fast.lib
TOP_ECO_FLOW = SLICE_VIEWS=$(SLICE_ECO_VIEWS) ADDITIONAL_GDS=$(SLICE_ECO)/final/dsv_slice.gds

$(TOP_ECO)/final/dsv_top.def: $(TOP_ECO)/inputs.sha
	$(call eco_level,dsv_top,$(PROJECT_ROOT)/flow/eco/dsv_top_layer_rc.tcl,$(TOP_ECO_SLOW_LIBS),$(TOP_ECO_FAST_LIBS),$(TOP_ECO_FLOW))

.PHONY: eco-slice eco-top
eco-slice: route-slice
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk $(SLICE_ECO_VIEWS)/dsv_slice.lef

eco-top: eco-slice route-top
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk $(TOP_ECO)/final/dsv_top.def

# views of the ECO top for the chip, on the kit update's wires
TOP_ECO_VIEWS = $(TOP_ECO)/views

define eco_top_view
	DESIGN_NAME=dsv_top VIEW_CORNER=$(1) VIEW_ROUTED=1 VIEW_ODB=$(call eco_results,dsv_top)/6_final.odb \
	  VIEW_LIBS="$(call dsv_corner_libs,$(2)) $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(SLICE_ECO_VIEWS)/dsv_slice_$(1).lib" \
	  VIEW_SDC=$(TOP_VIEWS)/views.sdc VIEW_LIB=$(TOP_ECO_VIEWS)/dsv_top_$(1).lib $(3) PLATFORM_DIR=$(KIT_UPDATE) \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/flow/write_views.tcl > $(TOP_ECO_VIEWS)/$(1).log 2>&1 \
	  || (tail -20 $(TOP_ECO_VIEWS)/$(1).log; exit 1)
endef

$(TOP_ECO_VIEWS)/dsv_top.lef: $(TOP_ECO)/final/dsv_top.def $(TOP_VIEWS)/views.sdc $(PROJECT_ROOT)/flow/write_views.tcl
	mkdir -p $(TOP_ECO_VIEWS)
	$(call eco_top_view,slow,SS,VIEW_LEF=$(TOP_ECO_VIEWS)/dsv_top.lef)
	$(call eco_top_view,fast,FF)
	$(call eco_top_view,typical,TT)

# the ECO levels' chains shifted through their final netlists
.PHONY: views-top-eco scan-shift-eco
views-top-eco: eco-top
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk $(TOP_ECO_VIEWS)/dsv_top.lef

scan-shift-eco:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk scan-sim-slice scan-sim-top SCAN_SIM=$(BUILD)/scan_sim_eco \
	  SCAN_SLICE_NETLIST=$(SLICE_ECO)/final/dsv_slice.v SCAN_TOP_NETLIST=$(TOP_ECO)/final/dsv_top.v

# cells that a routed level gains after synthesis, by class and cause, with each class's worst setup
# and hold slack on the extraction of the level's last whole sign-off run
BREAKDOWN = $(BUILD)/breakdown
breakdown_macro_libs = $(if $(filter dsv_top,$(1)),$(ASAP7_LIB_DIR)/fakeram_256x64.lib $(SLICE_VIEWS)/dsv_slice_$(2).lib,$(SLICE_MACRO_LIBS))

define cell_breakdown
	mkdir -p $(BREAKDOWN)
	$(PYTHON) $(PROJECT_ROOT)/flow/cell_breakdown.py --synth $(BUILD)/$(1)/synth/$(1).v --final $(BUILD)/$(1)/final/$(1).v \
	  --def $(BUILD)/$(1)/final/$(1).def --classes $(BREAKDOWN)/$(1).classes.tcl > /dev/null
	REPORT_SLOW_LIBS="$(call dsv_corner_libs,SS) $(call breakdown_macro_libs,$(1),slow)" \
	  REPORT_FAST_LIBS="$(call dsv_corner_libs,FF) $(call breakdown_macro_libs,$(1),fast)" \
	  REPORT_ODB=$(call results,$(1))/6_final.odb REPORT_SDC=$(BUILD)/$(1)/flow.sdc \
	  REPORT_SLOW_SPEF=$(BUILD)/signoff/$(1)/parasitics/SS.spef REPORT_FAST_SPEF=$(BUILD)/signoff/$(1)/parasitics/FF.spef \
	  REPORT_CLASSES=$(BREAKDOWN)/$(1).classes.tcl REPORT_TABLE=$(BREAKDOWN)/$(1).slack.tsv \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/flow/class_slack.tcl > $(BREAKDOWN)/$(1).slack.log 2>&1 \
	  || (tail -20 $(BREAKDOWN)/$(1).slack.log; exit 1)
	set -o pipefail; $(PYTHON) $(PROJECT_ROOT)/flow/cell_breakdown.py --synth $(BUILD)/$(1)/synth/$(1).v \
	  --final $(BUILD)/$(1)/final/$(1).v --def $(BUILD)/$(1)/final/$(1).def --slack $(BREAKDOWN)/$(1).slack.tsv \
	  | tee $(BREAKDOWN)/$(1).txt
endef

.PHONY: cell-breakdown
cell-breakdown:
	$(call cell_breakdown,dsv_slice)
	$(call cell_breakdown,dsv_top)

# the counter freeze taken in the metal layers on the kit update's top (release 1.3): the patched RTL
# is synthesized as the top is, for the equivalence check, and the change itself is made on spare
# cells of the routed database, then filled, reported and merged as the variant metal_eco
METAL_SOURCE = $(BUILD)/metal_eco/source
METAL_SYNTH = $(BUILD)/metal_eco/synth
METAL_ECO = $(BUILD)/dsv_top_metal_eco
METAL_RTL = $(patsubst $(PROJECT_ROOT)/rtl/%,$(METAL_SOURCE)/rtl/%,$(SYNTH_RTL))
metal_eco_results = $(BUILD)/dsv_top/flow/results/asap7/dsv_top/metal_eco

$(METAL_RTL): $(BUILD)/metal_eco/source.done ;

$(METAL_SYNTH)/dsv_top.v: $(METAL_RTL) $(PROJECT_ROOT)/tools/synth.tcl $(BUILD)/dsv_top/clock_gating.txt \
    $(PROJECT_ROOT)/constraints/dsv_top.func.sdc $(PROJECT_ROOT)/constraints/dsv_top.scan.sdc \
    $(SLICE_ECO_VIEWS)/dsv_slice_slow.lib
	rm -rf $(METAL_SYNTH) && mkdir -p $(METAL_SYNTH)
	NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(call synth_libs,fakeram_256x64.lib) $(SLICE_ECO_VIEWS)/dsv_slice_slow.lib" \
	SYNTH_LEFS="$(call synth_lefs,fakeram_256x64.lef) $(SLICE_ECO_VIEWS)/dsv_slice.lef" \
	SYNTH_DONT_USE="$(DSV_DONT_USE)" \
	SYNTH_BLACKBOXES="dsv_slice" \
	SYNTH_FILES="$(METAL_RTL)" \
	SYNTH_SDC="$(PROJECT_ROOT)/constraints/dsv_top.func.sdc $(PROJECT_ROOT)/constraints/dsv_top.scan.sdc" \
	SYNTH_CLOCK_GATE="$(TOP_CLOCK_GATE)" SYNTH_CLOCK_GATE_MAX_BITS="$(TOP_CLOCK_GATE_MAX_BITS)" \
	SYNTH_CLOCK_GATE_EXCEPT="$(TOP_CLOCK_GATE_EXCEPT) u_registers.freeze*" SYNTH_KEEP_NETS="$(TOP_KEEP_NETS)" \
	$(GATESYN) --run-record $(METAL_SYNTH)/run.json $(PROJECT_ROOT)/tools/synth.tcl dsv_top $(METAL_SYNTH) \
	  > $(METAL_SYNTH)/synth.log 2>&1 || (tail -30 $(METAL_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(METAL_SYNTH)/synth.log || true

METAL_ECO_INPUTS = $(TOP_ECO)/final/dsv_top.def $(BUILD)/dsv_top/flow.sdc $(PROJECT_ROOT)/flow/metal_eco/freeze.tcl \
  $(PROJECT_ROOT)/flow/eco/dsv_top_layer_rc.tcl $(KIT_UPDATE)/rcx_patterns.rules $(PROJECT_ROOT)/flow/dsv_top/config.mk

$(METAL_ECO)/inputs.sha: content-changed $(METAL_ECO_INPUTS)
	$(call content_stamp,$(METAL_ECO_INPUTS))

$(METAL_ECO)/final/dsv_top.def: $(METAL_ECO)/inputs.sha
	mkdir -p $(metal_eco_results) $(METAL_ECO)/final
	cp $(call eco_results,dsv_top)/5_1_grt.sdc $(call eco_results,dsv_top)/5_route.sdc $(metal_eco_results)
	METAL_SLOW_LIBS="$(call dsv_corner_libs,SS) $(TOP_ECO_SLOW_LIBS)" METAL_FAST_LIBS="$(call dsv_corner_libs,FF) $(TOP_ECO_FAST_LIBS)" \
	  METAL_START_ODB=$(call eco_results,dsv_top)/6_final.odb METAL_SDC=$(BUILD)/dsv_top/flow.sdc \
	  METAL_LAYER_RC=$(PROJECT_ROOT)/flow/eco/dsv_top_layer_rc.tcl DSV_KIT_UPDATE=$(KIT_UPDATE) \
	  METAL_RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules METAL_READ_NET="u_registers.access_read_data[1]" METAL_GROUP_PITCH=48 \
	  METAL_SIGNAL_LAYERS=$(call config_value,dsv_top,MIN_ROUTING_LAYER)-$(call config_value,dsv_top,MAX_ROUTING_LAYER) \
	  METAL_CLOCK_LAYERS=M4-$(call config_value,dsv_top,MAX_ROUTING_LAYER) \
	  METAL_DRC_REPORT=$(METAL_ECO)/route_drc.rpt METAL_ODB=$(metal_eco_results)/5_2_route.odb \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/metal_eco/freeze.tcl > $(METAL_ECO)/metal_eco.log 2>&1 \
	  || (tail -30 $(METAL_ECO)/metal_eco.log; exit 1)
	grep -E "^metal eco: (spares|nets|cells|.* holds)|^worst slack|^tns" $(METAL_ECO)/metal_eco.log
	$(call orfs,dsv_top) FLOW_VARIANT=metal_eco LAYER_PARASITICS_FILE=$(PROJECT_ROOT)/flow/eco/dsv_top_layer_rc.tcl \
	  RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules DSV_KIT_UPDATE=$(KIT_UPDATE) $(TOP_ECO_FLOW) \
	  do-5_3_fillcell do-5_route do-finish do-gds
	$(PYTHON) $(PROJECT_ROOT)/flow/escape_def_names.py $(metal_eco_results)/6_final.def $(METAL_ECO)/final/dsv_top.def
	$(PYTHON) $(PROJECT_ROOT)/flow/gds_zero_dates.py $(metal_eco_results)/6_final.gds $(METAL_ECO)/final/dsv_top.gds
	cp $(metal_eco_results)/6_final.v $(METAL_ECO)/final/dsv_top.v

# views of the metal ECO top for the chip, on the kit update's wires
METAL_ECO_VIEWS = $(METAL_ECO)/views

define metal_eco_view
	DESIGN_NAME=dsv_top VIEW_CORNER=$(1) VIEW_ROUTED=1 VIEW_ODB=$(metal_eco_results)/6_final.odb \
	  VIEW_LIBS="$(call dsv_corner_libs,$(2)) $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(SLICE_ECO_VIEWS)/dsv_slice_$(1).lib" \
	  VIEW_SDC=$(TOP_VIEWS)/views.sdc VIEW_LIB=$(METAL_ECO_VIEWS)/dsv_top_$(1).lib $(3) PLATFORM_DIR=$(KIT_UPDATE) \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/flow/write_views.tcl > $(METAL_ECO_VIEWS)/$(1).log 2>&1 \
	  || (tail -20 $(METAL_ECO_VIEWS)/$(1).log; exit 1)
endef

$(METAL_ECO_VIEWS)/dsv_top.lef: $(METAL_ECO)/final/dsv_top.def $(TOP_VIEWS)/views.sdc $(PROJECT_ROOT)/flow/write_views.tcl
	mkdir -p $(METAL_ECO_VIEWS)
	$(call metal_eco_view,slow,SS,VIEW_LEF=$(METAL_ECO_VIEWS)/dsv_top.lef)
	$(call metal_eco_view,fast,FF)
	$(call metal_eco_view,typical,TT)

.PHONY: metal-eco metal-eco-synth views-top-metal-eco scan-shift-metal-eco reset-x-metal-eco
metal-eco-synth: $(METAL_SYNTH)/dsv_top.v

metal-eco: eco-top metal-eco-synth
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk $(METAL_ECO)/final/dsv_top.def

views-top-metal-eco: metal-eco
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk $(METAL_ECO_VIEWS)/dsv_top.lef

scan-shift-metal-eco:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk scan-sim-top SCAN_SIM=$(BUILD)/scan_sim_metal_eco \
	  SCAN_SLICE_NETLIST=$(SLICE_ECO)/final/dsv_slice.v SCAN_TOP_NETLIST=$(METAL_ECO)/final/dsv_top.v

# the four-state reset simulation on the patched RTL
reset-x-metal-eco: $(BUILD)/metal_eco/source.done
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk reset-x RESET_X=$(BUILD)/reset_x_metal_eco \
	  RESET_X_RTL="$(METAL_RTL)"

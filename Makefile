DESIGN_TOP := prairie_tbc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD ?= build/$(DESIGN_TOP)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
THREADS := 4

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit

# detailed routing takes most of the run, so it has twelve threads of its own
ROUTE_THREADS := 12
ROUTE_OPENROAD ?= openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

export DESIGN_TOP FLOW_HOME PLATFORM_DIR RTL_FILES THREADS FUNC_SDC SHIFT_SDC ABC_SCRIPT
BANK := RM_IHPSG13_1P_512x64_c2_bm_bist
BANK_LIB_DIR := $(BUILD)/kit
BANK_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(BANK_LIB_DIR)/$(BANK)_$(corner).lib)
export BANK_LIB_DIR
export FLOW_DIR := $(CURDIR)/flow
export UNITS = $(CURDIR)/$(BUILD)/synth/units.txt

SYNTH := $(BUILD)/synth/synth.v
FLOORPLAN := $(BUILD)/floorplan/floorplan.odb
PDN := $(BUILD)/pdn/pdn.odb
GLOBAL := $(BUILD)/place/global.odb
PLACED := $(BUILD)/place/placed.odb
CTS := $(BUILD)/cts/cts.odb
GLOBAL_ROUTE_FUNC := $(BUILD)/route/global_route_func.odb
GLOBAL_ROUTE := $(BUILD)/route/global_route.odb
ROUTED := $(BUILD)/route/routed.odb
ECO := $(BUILD)/eco/eco.odb
ECO2 := $(BUILD)/eco2/eco.odb
FINAL := $(BUILD)/final/final.odb
GDS := $(BUILD)/gds/$(DESIGN_TOP).gds

.PHONY: synth floorplan pdn global place cts global-route route eco eco2 final gds ci ci-flow floorplan-check clock-check \
  early signoff ir-shift clean FORCE

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
global: $(GLOBAL)
place: $(PLACED)
cts: $(CTS)
global-route: $(GLOBAL_ROUTE)
route: $(ROUTED)
eco: $(ECO)
eco2: $(ECO2)
final: $(FINAL)
gds: $(GDS)

# A stage reruns when the hash of its inputs' content changes, whatever their dates.
STAGE_INPUTS_synth := $(RTL_FILES) flow/synth.tcl flow/platform.tcl $(FUNC_SDC) $(ABC_SCRIPT) $(BANK_LIBS)
STAGE_INPUTS_floorplan := $(SYNTH) flow/floorplan.tcl flow/common.tcl flow/rc.tcl flow/platform.tcl $(BANK_LIBS)
STAGE_INPUTS_pdn := $(FLOORPLAN) flow/pdn.tcl flow/common.tcl flow/rc.tcl flow/platform.tcl
STAGE_INPUTS_global := $(PDN) flow/global_place.tcl flow/regions.tcl flow/common.tcl flow/rc.tcl flow/platform.tcl $(FUNC_SDC) $(SHIFT_SDC)
STAGE_INPUTS_place := $(GLOBAL) flow/place.tcl flow/scan.tcl flow/common.tcl flow/rc.tcl flow/platform.tcl $(FUNC_SDC) $(SHIFT_SDC)
STAGE_INPUTS_cts := $(PLACED) flow/cts.tcl flow/clock_lead.tcl flow/shift_hold.tcl flow/hold.tcl flow/common.tcl flow/rc.tcl flow/platform.tcl $(FUNC_SDC) $(SHIFT_SDC)
STAGE_INPUTS_global_route_func := $(CTS) flow/global_route.tcl flow/clock_lead.tcl flow/hold.tcl flow/common.tcl flow/rc.tcl flow/platform.tcl \
  $(FUNC_SDC)
STAGE_INPUTS_global_route := $(GLOBAL_ROUTE_FUNC) flow/readout_hold.tcl flow/global_route_shift.tcl \
  flow/global_route_final.tcl flow/hold.tcl \
  flow/common.tcl flow/rc.tcl flow/platform.tcl $(FUNC_SDC) $(SHIFT_SDC)
STAGE_INPUTS_routed := $(GLOBAL_ROUTE) flow/detail_route.tcl flow/finish.tcl flow/common.tcl flow/rc.tcl flow/platform.tcl
STAGE_INPUTS_eco := $(ROUTED) flow/eco_extract.tcl flow/eco_shift.tcl flow/eco.tcl flow/eco_common.tcl flow/hold.tcl \
  flow/finish.tcl flow/common.tcl flow/rc.tcl flow/platform.tcl $(FUNC_SDC) $(SHIFT_SDC)
STAGE_INPUTS_eco2 := $(ECO) flow/eco_extract.tcl flow/eco_shift.tcl flow/eco.tcl flow/eco_common.tcl flow/hold.tcl \
  flow/finish.tcl flow/common.tcl flow/rc.tcl flow/platform.tcl $(FUNC_SDC) $(SHIFT_SDC)
STAGE_INPUTS_final := $(ECO2) flow/final.tcl flow/finish.tcl flow/common.tcl flow/rc.tcl flow/platform.tcl $(FUNC_SDC) $(SHIFT_SDC)
STAGE_INPUTS_gds := $(FINAL) flow/snapshot.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map

# The bank's Liberty gives A_DOUT's 64 fF limit in farads under a picofarad unit, which stops the resizer.
$(BANK_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed -E 's/(max_capacitance *: *)"6\.4e-14"/\10.064/' $< > $@

$(BUILD)/synth/synth.hash: $(BANK_LIBS)
$(BUILD)/floorplan/floorplan.hash: $(SYNTH)
$(BUILD)/pdn/pdn.hash: $(FLOORPLAN)
$(BUILD)/place/global.hash: $(PDN)
$(BUILD)/place/place.hash: $(GLOBAL)
$(BUILD)/cts/cts.hash: $(PLACED)
$(BUILD)/route/global_route_func.hash: $(CTS)
$(BUILD)/route/global_route.hash: $(GLOBAL_ROUTE_FUNC)
$(BUILD)/route/routed.hash: $(GLOBAL_ROUTE)
$(BUILD)/eco/eco.hash: $(ROUTED)
$(BUILD)/eco2/eco2.hash: $(ECO)
$(BUILD)/final/final.hash: $(ECO2)
$(BUILD)/gds/gds.hash: $(FINAL)

$(BUILD)/%.hash: FORCE
	@mkdir -p $(dir $@)
	@{ echo "$(RTL_FILES) $(PLATFORM_DIR) $(THREADS)"; sha256sum $(STAGE_INPUTS_$(notdir $*)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH): $(BUILD)/synth/synth.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) $(YOSYS) -q -l $(dir $@)synth.log -c flow/synth.tcl
	@cat $(dir $@)synth_cells.txt

$(FLOORPLAN): $(BUILD)/floorplan/floorplan.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(SYNTH) OUTPUT=$@ $(OPENROAD) -log $(dir $@)floorplan.log flow/floorplan.tcl

$(PDN): $(BUILD)/pdn/pdn.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(FLOORPLAN) OUTPUT=$@ $(OPENROAD) -log $(dir $@)pdn.log flow/pdn.tcl

$(GLOBAL): $(BUILD)/place/global.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(PDN) OUTPUT=$@ $(OPENROAD) -log $(dir $@)global_place.log flow/global_place.tcl

$(PLACED): $(BUILD)/place/place.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(GLOBAL) OUTPUT=$@ $(OPENROAD) -log $(dir $@)place.log flow/place.tcl

$(CTS): $(BUILD)/cts/cts.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(PLACED) OUTPUT=$(dir $@)cts_func.odb $(OPENROAD) -log $(dir $@)cts.log flow/cts.tcl
	STAGE_DIR=$(dir $@) INPUT=$(dir $@)cts_func.odb OUTPUT=$(dir $@)cts_shift_slow.odb CORNER=slow $(OPENROAD) \
	  -log $(dir $@)shift_hold_slow.log flow/shift_hold.tcl
	STAGE_DIR=$(dir $@) INPUT=$(dir $@)cts_shift_slow.odb OUTPUT=$@ CORNER=fast $(OPENROAD) -log $(dir $@)shift_hold_fast.log \
	  flow/shift_hold.tcl

$(GLOBAL_ROUTE_FUNC): $(BUILD)/route/global_route_func.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(CTS) OUTPUT=$@ $(OPENROAD) -log $(dir $@)global_route.log flow/global_route.tcl

# readout port register hold, then shift-mode hold and antennas, in sessions of one corner each, and
# setup once more on the routes that detailed routing follows
$(GLOBAL_ROUTE): $(BUILD)/route/global_route.hash
	STAGE_DIR=$(dir $@) INPUT=$(GLOBAL_ROUTE_FUNC) OUTPUT=$(dir $@)readout_hold_slow.odb CORNER=slow $(OPENROAD) \
	  -log $(dir $@)readout_hold_slow.log flow/readout_hold.tcl
	STAGE_DIR=$(dir $@) INPUT=$(dir $@)readout_hold_slow.odb OUTPUT=$(dir $@)readout_hold.odb CORNER=fast $(OPENROAD) \
	  -log $(dir $@)readout_hold_fast.log flow/readout_hold.tcl
	STAGE_DIR=$(dir $@) INPUT=$(dir $@)readout_hold.odb OUTPUT=$(dir $@)global_route_shift_slow.odb CORNER=slow $(OPENROAD) \
	  -log $(dir $@)global_route_shift_slow.log flow/global_route_shift.tcl
	STAGE_DIR=$(dir $@) INPUT=$(dir $@)global_route_shift_slow.odb OUTPUT=$(dir $@)global_route_shift.odb CORNER=fast \
	  $(OPENROAD) -log $(dir $@)global_route_shift_fast.log flow/global_route_shift.tcl
	STAGE_DIR=$(dir $@) INPUT=$(dir $@)global_route_shift.odb OUTPUT=$@ $(OPENROAD) -log $(dir $@)global_route_final.log \
	  flow/global_route_final.tcl

$(ROUTED): $(BUILD)/route/routed.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(GLOBAL_ROUTE) OUTPUT=$@ $(ROUTE_OPENROAD) -log $(dir $@)detail_route.log flow/detail_route.tcl

# repair on the extracted wires of the routed chip: shift-mode hold at the fast corner, then slow
# drivers in the functional mode, then the router on the nets that changed
define eco_round
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(1) OUTPUT=$(dir $@)named.odb $(OPENROAD) -log $(dir $@)eco_extract.log flow/eco_extract.tcl
	ECO_ROUND=$(2) STAGE_DIR=$(dir $@) INPUT=$(dir $@)named.odb OUTPUT=$(dir $@)eco_shift.odb $(OPENROAD) \
	  -log $(dir $@)eco_shift.log flow/eco_shift.tcl
	ECO_ROUND=$(2) STAGE_DIR=$(dir $@) INPUT=$(dir $@)eco_shift.odb OUTPUT=$@ $(ROUTE_OPENROAD) -log $(dir $@)eco.log flow/eco.tcl
endef

$(ECO): $(BUILD)/eco/eco.hash
	$(call eco_round,$(ROUTED),1)

# a second round on the first one's extraction, for the shorter misses that it leaves
$(ECO2): $(BUILD)/eco2/eco2.hash
	$(call eco_round,$(ECO),2)

# final database, DEF and netlist from the functional session, and the shift mode's report beside them
$(FINAL): $(BUILD)/final/final.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(ECO2) OUTPUT=$@ SDC=$(FUNC_SDC) MODE=func $(OPENROAD) -log $(dir $@)final_func.log flow/final.tcl
	STAGE_DIR=$(dir $@) INPUT=$(ECO2) SDC=$(SHIFT_SDC) MODE=shift CORNER=slow $(OPENROAD) -log $(dir $@)final_shift_slow.log \
	  flow/final.tcl
	STAGE_DIR=$(dir $@) INPUT=$(ECO2) SDC=$(SHIFT_SDC) MODE=shift CORNER=fast $(OPENROAD) -log $(dir $@)final_shift_fast.log \
	  flow/final.tcl

# The platform's .lyt lists no LEF files, and KLayout would then look for them beside the DEF, so a
# run-time copy names them. The bank's GDS holds eight empty cells, which def2stream.py counts as errors
# unless they are named. The kit's seal ring cell takes its width along y, so the die's height is passed
# as the width. Fill is drawn only inside a seal ring. The kit's filler draws the metals, and its Activ
# step is skipped because it runs for most of an hour on a die of this size: flow/fill.py draws Activ
# and GatPoly in its place.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_WIDTH := $(shell awk '/^set die_width/ {print $$3}' flow/floorplan.tcl)
DIE_HEIGHT := $(shell awk '/^set die_height/ {print $$3}' flow/floorplan.tcl)
BANK_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
STAGE_INPUTS_gds += flow/fill.py
$(GDS): $(BUILD)/gds/gds.hash
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(dir $@)sg13g2.lyt --reference-dir $(CURDIR)/$(dir $@) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(PLATFORM_DIR)/lef/$(BANK).lef
	GDS_ALLOW_EMPTY='$(BANK_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FINAL:.odb=.def) \
	  -rd tech_file=$(dir $@)sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd seal_file= -rd out_file=$(dir $@)streamed.gds \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(PLATFORM_DIR)/gds/$(BANK).gds" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(dir $@)stream.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_HEIGHT) -rd height=$(DIE_WIDTH) -rd input=$(dir $@)streamed.gds -rd output=$(dir $@)sealed.gds \
	  > $(dir $@)sealring.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$(dir $@)metal_filled.gds -rd no_activ $(dir $@)sealed.gds > $(dir $@)filler.log 2>&1
	klayout -b -rd input=$(dir $@)metal_filled.gds -rd output=$@ -r flow/fill.py > $(dir $@)fill.log 2>&1
	klayout -zz -rd input=$@ -rd output=runs/layout.png -r flow/snapshot.py

# the landing checks: model and unit tests, the bench's scan_enable run, the sign-off's source checks
# of 1.0 and of the 1.1 copy (whose coverage and mutants, about seven minutes more, run in make
# signoff's whole sign-off run), the flow through placement with its checks, the early sign-off run
# and the project's own checks on the placed design
ci:
	python3 -m unittest model.test_model
	bash tests/unit/run_datapath.sh
	bash tests/unit/run_store.sh
	bash tests/unit/run_control.sh
	sh tb/run_bench.sh scan_enable
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) eco1-source
	cd $(ECO1)/source && python3 -m unittest model.test_model
	cd $(ECO1)/source && bash tests/unit/run_datapath.sh && bash tests/unit/run_store.sh && bash tests/unit/run_control.sh
	signoff run signoff/$(DESIGN_TOP)_eco1.toml --only lock,design,bench --out build/signoff/ci-eco1-function
	$(MAKE) ci-flow
	$(MAKE) early
	tests/listed.sh floorplan_check $(MAKE) floorplan-check
	$(MAKE) reset-sim
	$(MAKE) chains measure shift-sim CHECK_DATABASE=$(PLACED)

# flow through global placement, with its checks in both modes
ci-flow: $(GLOBAL)
	STAGE_DIR=$(BUILD)/place/ INPUT=$(GLOBAL) SDC=$(SHIFT_SDC) $(OPENROAD) -log $(BUILD)/place/check_shift.log flow/check_mode.tcl

floorplan-check: $(PLACED)
	STAGE_DIR=$(BUILD)/place/ INPUT=$(PLACED) $(OPENROAD) -log $(BUILD)/place/floorplan_check.log tests/floorplan_check.tcl

# insertion and skew over every clk_core sink at the slow corner; MAX_INSERTION and MAX_SKEW tighten it
clock-check: $(CTS)
	STAGE_DIR=$(BUILD)/cts/ INPUT=$(CTS) $(OPENROAD) -log $(BUILD)/cts/clock_check.log tests/clock_check.tcl

# Everything from a clean checkout, for release 1.0 and then its ECO, release 1.1: the flows, both
# whole sign-off runs, the shift workloads' IR drop, the project's own checks on both final databases
# and both sets of hand-off views. Steps that do not depend on each other run side by side in pairs.
# Every step runs whatever the ones before it gave, and the summary fails the target at the end if any
# step failed.
# A configuration with no row in the sign-off record yet records its figures in its first whole run.
RECORD = $(if $(shell grep -s '^$(1)-func,' runs/signoff.csv),,--record)

signoff:
	rm -rf $(BUILD) $(ECO1)
	$(MAKE) signoff-steps

# the same steps on whatever the build folder holds, each stage rebuilt where its inputs' content changed
.PHONY: signoff-steps
signoff-steps:
	rm -rf build/checks build/handoff build/handoff-1.1 build/signoff_logs build/signoff_summary.txt
	tests/signoff_summary.sh run build $(MAKE) gds
	tests/signoff_summary.sh run signoff signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) \
	  $(call RECORD,$(DESIGN_TOP)) --out build/signoff/$(DESIGN_TOP)-func & \
	  tests/signoff_summary.sh run eco1_build $(MAKE) eco1; \
	  wait
	tests/signoff_summary.sh run eco1_signoff signoff run signoff/$(DESIGN_TOP)_eco1.toml -j $(THREADS) \
	  $(call RECORD,$(DESIGN_TOP)_eco1) --out build/signoff/$(DESIGN_TOP)_eco1-func & \
	  $(MAKE) -s own-checks; \
	  wait
	tests/signoff_summary.sh run eco1_ir_shift $(MAKE) eco1-ir-shift & \
	  $(MAKE) -s eco1-own-checks; \
	  wait
	tests/signoff_summary.sh run handoff $(MAKE) handoff
	tests/signoff_summary.sh run eco1_handoff $(MAKE) eco1-handoff
	tests/signoff_summary.sh write

.PHONY: own-checks eco1-own-checks
own-checks:
	tests/signoff_summary.sh run ir_shift $(MAKE) ir-shift
	tests/signoff_summary.sh run shift_sim $(MAKE) shift-sim CHECK_DATABASE=$(FINAL)
	tests/signoff_summary.sh run scan_enable_sim $(MAKE) scan-enable-sim
	tests/signoff_summary.sh run reset_sim $(MAKE) reset-sim
	tests/signoff_summary.sh run measure $(MAKE) -k measure measure-clock CHECK_DATABASE=$(FINAL)
	tests/signoff_summary.sh run floorplan_check $(MAKE) floorplan-check
	tests/signoff_summary.sh run clock_check $(MAKE) clock-check

eco1-own-checks:
	tests/signoff_summary.sh run eco1_shift_sim $(MAKE) eco1-shift-sim
	tests/signoff_summary.sh run eco1_reset_sim $(MAKE) eco1-reset-sim
	tests/signoff_summary.sh run eco1_bist_sim $(MAKE) eco1-bist-sim
	tests/signoff_summary.sh run eco1_scan_enable_sim $(MAKE) eco1-scan-enable-sim
	tests/signoff_summary.sh run eco1_measure $(MAKE) -k eco1-measure eco1-clock-check
	tests/signoff_summary.sh run eco1_floorplan_check $(MAKE) eco1-floorplan-check

# power and IR drop of the scan shift workload, on the final database of the whole sign-off run
ir-shift:
	signoff run signoff/$(DESIGN_TOP).toml -D variant=shift --only power,ir -v -j $(THREADS) --out build/signoff/$(DESIGN_TOP)-shift

# Views for chip integration and test, from the final database and GDS of BUILD and the sign-off's IR
# reports in SIGNOFF_OUT, each read back by a tool. The stages are no prerequisites, so that a flow
# script edited since the build never starts a rebuild. A failed simulation does not stop the target,
# since the checks at its end report it. The shift simulation's run.sh writes under build/checks of the
# tree that holds it, so it runs from a link in the work folder.
HANDOFF ?= build/handoff
SIGNOFF_OUT ?= build/signoff
HANDOFF_NAME ?= $(DESIGN_TOP)
HANDOFF_TESTS ?= tests
HANDOFF_WORK := $(HANDOFF)/work

.PHONY: handoff
handoff: $(BANK_LIBS)
	@for file in $(FINAL) $(GDS); do test -f $$file || { echo "FAIL handoff needs $$file, which make gds builds"; exit 1; }; done
	@test $(GDS) -nt $(FINAL) || { echo "FAIL handoff: $(GDS) is older than $(FINAL)"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)/shift_sim/tests
	ln -s $(abspath $(FINAL)) $(HANDOFF_WORK)/final.odb
	cp $(GDS) $(HANDOFF)/$(DESIGN_TOP).gds
	STAGE_DIR=$(HANDOFF_WORK)/ INPUT=$(FINAL) OUT_DIR=$(HANDOFF) MODE=func SDC=$(FUNC_SDC) CORNER=typical $(OPENROAD) \
	  -log $(HANDOFF_WORK)/func_typical.log flow/handoff.tcl
	STAGE_DIR=$(HANDOFF_WORK)/ INPUT=$(FINAL) OUT_DIR=$(HANDOFF) MODE=func SDC=$(FUNC_SDC) CORNER=slow $(OPENROAD) \
	  -log $(HANDOFF_WORK)/func_slow.log flow/handoff.tcl
	STAGE_DIR=$(HANDOFF_WORK)/ INPUT=$(FINAL) OUT_DIR=$(HANDOFF) MODE=func SDC=$(FUNC_SDC) CORNER=fast $(OPENROAD) \
	  -log $(HANDOFF_WORK)/func_fast.log flow/handoff.tcl
	STAGE_DIR=$(HANDOFF_WORK)/ INPUT=$(FINAL) OUT_DIR=$(HANDOFF) MODE=shift SDC=$(SHIFT_SDC) CORNER=slow $(OPENROAD) \
	  -log $(HANDOFF_WORK)/shift_slow.log flow/handoff.tcl
	DATABASE=$(HANDOFF_WORK)/final.odb $(OPENROAD) -log $(HANDOFF_WORK)/chains.log tests/handoff_chains.tcl
	ln -s $(CURDIR)/tests/shift_sim $(HANDOFF_WORK)/shift_sim/tests/shift_sim
	-$(HANDOFF_WORK)/shift_sim/tests/shift_sim/run.sh $(abspath $(HANDOFF_WORK))/final.odb
	-$(HANDOFF_TESTS)/bist_sim/run.sh $(abspath $(HANDOFF_WORK))/final.odb $(abspath $(HANDOFF_WORK))/bist_sim
	python3 tests/handoff_views.py $(HANDOFF) $(FINAL) $(GDS) $(SIGNOFF_OUT) $(HANDOFF_NAME)
	DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) tests/handoff_check.sh $(HANDOFF)

early: $(PLACED)
	signoff run signoff/$(DESIGN_TOP).toml --early $(PLACED)

clean:
	rm -rf $(BUILD)

FORCE:

# project checks on CHECK_DATABASE, by default the latest stage that has a database
CHECK_DATABASE ?= $(lastword $(wildcard $(PLACED) $(CTS) $(FINAL)))

# databases before the tree stage have no clock to measure
CHECK_CLOCK := $(filter-out $(FLOORPLAN) $(PDN) $(GLOBAL) $(PLACED),$(CHECK_DATABASE))

.PHONY: checks chains shift-sim scan-enable-sim reset-sim measure measure-clock

checks: chains shift-sim reset-sim measure measure-clock

chains:
	@echo "checks on $(or $(CHECK_DATABASE),no database)"
	@mkdir -p build/checks
	DATABASE=$(CHECK_DATABASE) $(OPENROAD) -log build/checks/chains.log tests/chains.tcl

shift-sim: chains
	tests/shift_sim/run.sh $(CHECK_DATABASE)

# the bench's scan_enable run on the final netlist, with scan_en high and test_mode low
scan-enable-sim:
	tests/gate_sim/run.sh $(FINAL) build/checks/scan_enable_sim scan_enable

reset-sim:
	tests/reset_sim.sh

measure: chains
	DATABASE=$(CHECK_DATABASE) $(OPENROAD) -log build/checks/measure.log tests/measure.tcl

measure-clock: $(BANK_LIBS)
ifneq ($(CHECK_CLOCK),)
	@mkdir -p build/checks
	STAGE_DIR=build/checks/ INPUT=$(CHECK_DATABASE) $(addprefix SPEF=,$(wildcard $(dir $(CHECK_DATABASE))*_slow.spef)) \
	  $(OPENROAD) -log build/checks/clock_check.log tests/clock_check.tcl
else
	@test -f "$(CHECK_DATABASE)"
	@echo "$(CHECK_DATABASE) comes before the clock tree, so insertion and skew wait for $(CTS) or $(FINAL)"
endif

# layout picture of CHECK_DATABASE for the README
picture:
	@mkdir -p build/checks
	QT_QPA_PLATFORM=offscreen INPUT=$(CHECK_DATABASE) OUTPUT=build/checks/picture.png $(OPENROAD) -log build/checks/picture.log flow/picture.tcl
	convert build/checks/picture.png -colors 64 PNG8:runs/placed.png

# Release 1.1: an ECO on the 1.0 final database. The RTL and test change is a patch in eco/eco1 that
# is applied to a copy of the sources, whose synthesis gives the netlist that the ECO must match.
ECO1 := build/$(DESIGN_TOP)_eco1
ECO1_DIR := $(CURDIR)/eco/eco1
ECO1_SOURCE := $(ECO1)/source/applied
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL_FILES = $(addprefix $(ECO1)/source/,$(RTL_FILES))
ECO1_SYNTH := $(ECO1)/synth/synth.v
ECO1_PATCH_CELLS := $(ECO1)/patch/patch_cells.tcl
ECO1_INSERTED := $(ECO1)/insert/inserted.odb
ECO1_ROUTED := $(ECO1)/route/routed.odb
ECO1_REPAIRED := $(ECO1)/repair/repaired.odb
ECO1_ECO := $(ECO1)/eco/eco.odb
ECO1_FINAL := $(ECO1)/final/final.odb
ECO1_GDS := $(ECO1)/gds/$(DESIGN_TOP).gds
export ECO1_DIR

.PHONY: eco1 eco1-source eco1-synth
eco1: $(ECO1_GDS)
eco1-source: $(ECO1_SOURCE)
eco1-synth: $(ECO1_SYNTH)

ECO1_COPIED := $(sort $(shell find rtl tb model tests -type f)) design.json
STAGE_INPUTS_eco1_source := $(ECO1_COPIED) $(ECO1_PATCHES)
STAGE_INPUTS_eco1_synth = $(ECO1_RTL_FILES) flow/synth.tcl flow/platform.tcl $(FUNC_SDC) $(ABC_SCRIPT) $(BANK_LIBS)
STAGE_INPUTS_eco1_patch := eco/eco1/patch.sv eco/eco1/patch_synth.tcl eco/eco1/patch_cells.py flow/platform.tcl $(FUNC_SDC)
STAGE_INPUTS_eco1_insert := $(FINAL) $(ECO1_SYNTH) $(ECO1_PATCH_CELLS) eco/eco1/insert.tcl eco/eco1/common.tcl flow/common.tcl \
  flow/eco_common.tcl flow/rc.tcl flow/platform.tcl $(FUNC_SDC)
ECO1_ROUTE_SCRIPTS := eco/eco1/unroute.tcl eco/eco1/held_nets.py eco/eco1/route.tcl eco/eco1/load.tcl eco/eco1/common.tcl \
  flow/common.tcl flow/eco_common.tcl flow/rc.tcl flow/platform.tcl
STAGE_INPUTS_eco1_route := $(ECO1_INSERTED) $(ECO1_ROUTE_SCRIPTS)
STAGE_INPUTS_eco1_repair := $(ECO1_ROUTED) flow/eco_extract.tcl eco/eco1/repair.tcl eco/eco1/common.tcl flow/finish.tcl \
  flow/common.tcl flow/eco_common.tcl flow/rc.tcl flow/platform.tcl $(FUNC_SDC) $(SHIFT_SDC)
STAGE_INPUTS_eco1_eco := $(ECO1_REPAIRED) $(ECO1_ROUTE_SCRIPTS) eco/eco1/reroute.tcl
STAGE_INPUTS_eco1_final := $(ECO1_ECO) flow/final.tcl flow/finish.tcl flow/common.tcl flow/rc.tcl flow/platform.tcl \
  $(FUNC_SDC) $(SHIFT_SDC)
STAGE_INPUTS_eco1_gds := $(ECO1_FINAL) flow/snapshot.py flow/fill.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map

$(ECO1)/synth/eco1_synth.hash: $(ECO1_SOURCE)
$(ECO1)/insert/eco1_insert.hash: $(FINAL) $(ECO1_SYNTH) $(ECO1_PATCH_CELLS)
$(ECO1)/route/eco1_route.hash: $(ECO1_INSERTED)
$(ECO1)/repair/eco1_repair.hash: $(ECO1_ROUTED)
$(ECO1)/eco/eco1_eco.hash: $(ECO1_REPAIRED)
$(ECO1)/final/eco1_final.hash: $(ECO1_ECO)
$(ECO1)/gds/eco1_gds.hash: $(ECO1_FINAL)

$(ECO1)/%.hash: FORCE
	@mkdir -p $(dir $@)
	@{ echo "$(RTL_FILES) $(PLATFORM_DIR) $(THREADS)"; sha256sum $(STAGE_INPUTS_$(notdir $*)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SOURCE): $(ECO1)/eco1_source.hash
	rm -rf $(ECO1)/source
	mkdir -p $(ECO1)/source
	cp -r --parents $(ECO1_COPIED) $(ECO1)/source
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1)/source -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO1_SYNTH): $(ECO1)/synth/eco1_synth.hash
	@mkdir -p $(dir $@)
	RTL_FILES="$(ECO1_RTL_FILES)" STAGE_DIR=$(dir $@) $(YOSYS) -q -l $(dir $@)synth.log -c flow/synth.tcl
	@cat $(dir $@)synth_cells.txt

# the netlist change, synthesized on its own with the same cells and ABC script
$(ECO1_PATCH_CELLS): $(ECO1)/patch/eco1_patch.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) PATCH_FILE=eco/eco1/patch.sv $(YOSYS) -q -l $(dir $@)patch.log -c eco/eco1/patch_synth.tcl
	python3 eco/eco1/patch_cells.py $(dir $@)patch.json $@

$(ECO1_INSERTED): $(ECO1)/insert/eco1_insert.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(FINAL) OUTPUT=$@ ECO1_SYNTH=$(ECO1_SYNTH) PATCH_CELLS=$(ECO1_PATCH_CELLS) \
	  SDC=$(FUNC_SDC) CORNER=slow $(OPENROAD) -log $(dir $@)insert.log eco/eco1/insert.tcl

# The changed nets lose their wires, and every other net is held as special wires in a session of
# its own while they are routed. A held net that the changed routes run into after eight iterations is
# released, and the pass is repeated, the fifth one with the full 64 iterations. The held nets then
# take back the wires that the DEF before routing gives them, and the database is read from the result.
define eco1_route
rm -f $(dir $@)$(3)_released.txt $(dir $@)$(3)_routed.def
for pass in 1 2 3 4 5; do \
  iterations=8; [ $$pass = 5 ] && iterations=64; \
  STAGE_DIR=$(dir $@) INPUT=$(1) SIGNATURES=$(2) NAME=$(3) $(OPENROAD) -log $(dir $@)$(3)_unroute_$$pass.log \
    $(4) || exit 1; \
  python3 eco/eco1/held_nets.py shapes $(dir $@)$(3) || exit 1; \
  STAGE_DIR=$(dir $@) NAME=$(3) ITERATIONS=$$iterations $(ROUTE_OPENROAD) -log $(dir $@)$(3)_$$pass.log \
    eco/eco1/route.tcl || exit 1; \
  [ -f $(dir $@)$(3)_routed.def ] && break; \
  python3 eco/eco1/held_nets.py release $(dir $@)$(3) || exit 1; \
done
python3 eco/eco1/held_nets.py splice $(dir $@)$(3)
STAGE_DIR=$(dir $@) INPUT=$(dir $@)$(3).def OUTPUT=$@ $(OPENROAD) -log $(dir $@)$(3)_load.log eco/eco1/load.tcl
endef

$(ECO1_ROUTED): $(ECO1)/route/eco1_route.hash
	@mkdir -p $(dir $@)
	$(call eco1_route,$(ECO1_INSERTED),$(ECO1)/insert/start_nets.txt,route,eco/eco1/unroute.tcl)

# repair on the extracted wires, one mode and corner in each session
$(ECO1_REPAIRED): $(ECO1)/repair/eco1_repair.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(ECO1_ROUTED) OUTPUT=$(dir $@)named.odb $(OPENROAD) -log $(dir $@)eco_extract.log \
	  flow/eco_extract.tcl
	STAGE_DIR=$(dir $@) INPUT=$(dir $@)named.odb OUTPUT=$(dir $@)func_slow.odb MODE=func CORNER=slow \
	  SIGNATURES=$(dir $@)named_nets.txt $(OPENROAD) \
	  -log $(dir $@)func_slow.log eco/eco1/repair.tcl
	STAGE_DIR=$(dir $@) INPUT=$(dir $@)func_slow.odb OUTPUT=$(dir $@)func_fast.odb MODE=func CORNER=fast $(OPENROAD) \
	  -log $(dir $@)func_fast.log eco/eco1/repair.tcl
	STAGE_DIR=$(dir $@) INPUT=$(dir $@)func_fast.odb OUTPUT=$(dir $@)shift_slow.odb MODE=shift CORNER=slow $(OPENROAD) \
	  -log $(dir $@)shift_slow.log eco/eco1/repair.tcl
	STAGE_DIR=$(dir $@) INPUT=$(dir $@)shift_slow.odb OUTPUT=$@ MODE=shift CORNER=fast $(OPENROAD) \
	  -log $(dir $@)shift_fast.log eco/eco1/repair.tcl

$(ECO1_ECO): $(ECO1)/eco/eco1_eco.hash
	@mkdir -p $(dir $@)
	$(call eco1_route,$(ECO1_REPAIRED),$(ECO1)/repair/named_nets.txt,eco,eco/eco1/reroute.tcl)

# final database, DEF and netlist, and each mode's timing with one corner in each session
$(ECO1_FINAL): $(ECO1)/final/eco1_final.hash
	@mkdir -p $(dir $@)
	STAGE_DIR=$(dir $@) INPUT=$(ECO1_ECO) OUTPUT=$@ SDC=$(FUNC_SDC) MODE=func CORNER=slow $(OPENROAD) \
	  -log $(dir $@)final_func_slow.log flow/final.tcl
	for session in func:fast shift:slow shift:fast; do \
	  mode=$${session%:*}; corner=$${session#*:}; sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  STAGE_DIR=$(dir $@) INPUT=$(ECO1_ECO) SDC=$$sdc MODE=$$mode CORNER=$$corner $(OPENROAD) \
	    -log $(dir $@)final_$${mode}_$$corner.log flow/final.tcl || exit 1; \
	done

# the same stream-out, seal ring and fill as the 1.0 GDS
$(ECO1_GDS): $(ECO1)/gds/eco1_gds.hash
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(dir $@)sg13g2.lyt --reference-dir $(CURDIR)/$(dir $@) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(PLATFORM_DIR)/lef/$(BANK).lef
	GDS_ALLOW_EMPTY='$(BANK_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(ECO1_FINAL:.odb=.def) \
	  -rd tech_file=$(dir $@)sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd seal_file= -rd out_file=$(dir $@)streamed.gds \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(PLATFORM_DIR)/gds/$(BANK).gds" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(dir $@)stream.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_HEIGHT) -rd height=$(DIE_WIDTH) -rd input=$(dir $@)streamed.gds -rd output=$(dir $@)sealed.gds \
	  > $(dir $@)sealring.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$(dir $@)metal_filled.gds -rd no_activ $(dir $@)sealed.gds > $(dir $@)filler.log 2>&1
	klayout -b -rd input=$(dir $@)metal_filled.gds -rd output=$@ -r flow/fill.py > $(dir $@)fill.log 2>&1
	klayout -zz -rd input=$@ -rd output=runs/layout-1.1.png -r flow/snapshot.py

# The project's own checks on the 1.1 final database, from the patched copy where a script reads the
# register map. The clock and floorplan checks run on the final database, whose clock the ECO changed.
ECO1_CHECKS := $(ECO1)/checks

.PHONY: eco1-ir-shift eco1-chains eco1-shift-sim eco1-reset-sim eco1-bist-sim eco1-scan-enable-sim eco1-measure \
  eco1-clock-check eco1-floorplan-check eco1-handoff
eco1-ir-shift:
	signoff run signoff/$(DESIGN_TOP)_eco1.toml -D variant=shift --only power,ir -v -j $(THREADS) \
	  --out build/signoff/$(DESIGN_TOP)_eco1-shift

eco1-chains:
	@mkdir -p $(ECO1_CHECKS)
	DATABASE=$(ECO1_FINAL) $(OPENROAD) -log $(ECO1_CHECKS)/chains.log tests/chains.tcl

eco1-shift-sim: eco1-chains
	$(ECO1)/source/tests/shift_sim/run.sh $(abspath $(ECO1_FINAL))

eco1-reset-sim:
	$(ECO1)/source/tests/reset_sim.sh

eco1-bist-sim:
	$(ECO1)/source/tests/bist_sim/run.sh $(abspath $(ECO1_FINAL)) $(abspath $(ECO1_CHECKS))/bist_sim

eco1-scan-enable-sim:
	$(ECO1)/source/tests/gate_sim/run.sh $(abspath $(ECO1_FINAL)) $(abspath $(ECO1_CHECKS))/scan_enable_sim scan_enable

eco1-measure: eco1-chains
	DATABASE=$(ECO1_FINAL) $(OPENROAD) -log $(ECO1_CHECKS)/measure.log tests/measure.tcl

eco1-clock-check: $(BANK_LIBS)
	@mkdir -p $(ECO1_CHECKS)
	STAGE_DIR=$(ECO1_CHECKS)/ INPUT=$(ECO1_FINAL) SPEF=$(ECO1)/final/$(DESIGN_TOP)_slow.spef $(OPENROAD) \
	  -log $(ECO1_CHECKS)/clock_check.log tests/clock_check.tcl

eco1-floorplan-check:
	@mkdir -p $(ECO1_CHECKS)
	STAGE_DIR=$(ECO1_CHECKS)/ INPUT=$(ECO1_FINAL) UNITS=$(CURDIR)/$(ECO1)/synth/units.txt $(OPENROAD) \
	  -log $(ECO1_CHECKS)/floorplan_check.log tests/floorplan_check.tcl

# hand-off views of 1.1 in a folder of their own
eco1-handoff:
	$(MAKE) handoff FINAL=$(ECO1_FINAL) GDS=$(ECO1_GDS) HANDOFF=build/handoff-1.1 HANDOFF_NAME=$(DESIGN_TOP)_eco1 \
	  HANDOFF_TESTS=$(ECO1)/source/tests

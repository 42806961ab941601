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

.PHONY: synth floorplan pdn global place ci-flow floorplan-check early clean FORCE

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
global: $(GLOBAL)
place: $(PLACED)

# A stage reruns when the hash of its inputs' content changes, whatever their dates.
STAGE_INPUTS_synth := $(RTL_FILES) flow/synth.tcl flow/platform.tcl $(FUNC_SDC) $(ABC_SCRIPT) $(BANK_LIBS)
STAGE_INPUTS_floorplan := $(SYNTH) flow/floorplan.tcl flow/common.tcl flow/platform.tcl $(BANK_LIBS)
STAGE_INPUTS_pdn := $(FLOORPLAN) flow/pdn.tcl flow/common.tcl flow/platform.tcl
STAGE_INPUTS_global := $(PDN) flow/global_place.tcl flow/regions.tcl flow/common.tcl flow/platform.tcl $(FUNC_SDC) $(SHIFT_SDC)
STAGE_INPUTS_place := $(GLOBAL) flow/place.tcl flow/scan.tcl flow/common.tcl flow/platform.tcl $(FUNC_SDC) $(SHIFT_SDC)

# The bank's Liberty gives A_DOUT's 64 fF limit in farads under a picofarad unit, which stops the resizer.
$(BANK_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed -E 's/(max_capacitance *: *)"6\.4e-14"/\10.064/' $< > $@

$(BUILD)/synth/synth.hash: $(BANK_LIBS)
$(BUILD)/floorplan/floorplan.hash: $(SYNTH)
$(BUILD)/pdn/pdn.hash: $(FLOORPLAN)
$(BUILD)/place/global.hash: $(PDN)
$(BUILD)/place/place.hash: $(GLOBAL)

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

# flow through global placement, with its checks in both modes
ci-flow: $(GLOBAL)
	STAGE_DIR=$(BUILD)/place/ INPUT=$(GLOBAL) SDC=$(SHIFT_SDC) $(OPENROAD) -log $(BUILD)/place/check_shift.log flow/check_mode.tcl

floorplan-check: $(PLACED)
	STAGE_DIR=$(BUILD)/place/ INPUT=$(PLACED) $(OPENROAD) -log $(BUILD)/place/floorplan_check.log tests/floorplan_check.tcl

early: $(PLACED)
	signoff run signoff/$(DESIGN_TOP).toml --early $(PLACED)

clean:
	rm -rf $(BUILD)

FORCE:

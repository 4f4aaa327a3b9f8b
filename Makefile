SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
export FLOW_HOME

DESIGN := turda_dsc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SYNTH_THREADS ?= 8
PNR_THREADS ?= 4

include tools/flow.mk

# An ECO on the released layout (make ECO=eco1 ...) builds in a folder of its own, from a
# patched copy of the sources that 'make eco1_sources' writes.
# A derivative (make VARIANT=compact ...) lays out the netlist of the released ECO in a
# floorplan of its own: the ECO's sources and synthesis, release 1.0's layout stages, and
# the settings of flow/variants/NAME.tcl, in a folder of its own.
# A derivative with sources of its own (make VARIANT=low_power ...) synthesizes a patched
# copy of them, the patches of the folders in VARIANT_PATCHES_NAME applied in turn, and
# its settings may read those of other derivatives (VARIANT_BASE_NAME, in the order they
# are read; the last is the one it derives from).
# The 1.1 GHz grade (make VARIANT=fast ...) also reads its own word period ahead of the
# shared functional constraints (SDC_FUNC_NAME).
# A metal-only ECO on a derivative (make VARIANT=spare ECO=eco2 ...) patches the
# derivative's sources once more with eco/NAME, and rewires spare cells on the derivative's
# final layout in a folder of its own, with no cell added, moved or resized.
ECO ?=
VARIANT ?=
RELEASE_ECO := eco1
RELEASE_VARIANTS := compact low_power fast spare
# metal-only ECOs of a derivative, signed off after it, and as VARIANT:ECO pairs for loops
METAL_ECO_spare := eco2
METAL_ECO_PAIRS := $(foreach variant,$(RELEASE_VARIANTS),$(addprefix $(variant):,$(METAL_ECO_$(variant))))
VARIANT_PATCHES_low_power := eco/$(RELEASE_ECO) low_power
VARIANT_BASE_low_power := compact
VARIANT_PATCHES_fast := eco/$(RELEASE_ECO) low_power fast
VARIANT_BASE_fast := compact low_power
SDC_FUNC_fast := constraints/func_fast.sdc constraints/func.sdc
# Release 1.5, revision A: the 1.1 GHz grade with the metal revision field in its sources
# and a spare-cell pool in its layout, at the grade's word period and with its settings
VARIANT_PATCHES_spare := eco/$(RELEASE_ECO) low_power fast spare
VARIANT_BASE_spare := compact low_power fast
SDC_FUNC_spare := $(SDC_FUNC_fast)
# Releases 1.0.1 to 1.5.1: each release above with the wedge-end, stop and RUNNING fixes
# (eco/eco3 on the sources of 1.0 to 1.2, eco/eco3_low_power on those of 1.3 to 1.5),
# laid out again with the settings that VARIANT_BASE_NAME lists, the last of them read last.
# Revision B of 1.5.1 is the metal-only ECO of 1.5 on revision A of 1.5.1.
FIXED_VARIANTS := eco3 eco1_eco3 compact_eco3 low_power_eco3 fast_eco3 spare_eco3
VARIANT_PATCHES_eco3 := eco/eco3
VARIANT_PATCHES_eco1_eco3 := eco/$(RELEASE_ECO) eco/eco3
VARIANT_PATCHES_compact_eco3 := eco/$(RELEASE_ECO) eco/eco3
VARIANT_BASE_compact_eco3 := compact
VARIANT_PATCHES_low_power_eco3 := eco/$(RELEASE_ECO) low_power eco/eco3_low_power
VARIANT_BASE_low_power_eco3 := compact low_power
VARIANT_PATCHES_fast_eco3 := eco/$(RELEASE_ECO) low_power fast eco/eco3_low_power
VARIANT_BASE_fast_eco3 := compact low_power fast
SDC_FUNC_fast_eco3 := $(SDC_FUNC_fast)
VARIANT_PATCHES_spare_eco3 := $(VARIANT_PATCHES_spare) eco/eco3_low_power
VARIANT_BASE_spare_eco3 := compact low_power fast spare
SDC_FUNC_spare_eco3 := $(SDC_FUNC_fast)
METAL_ECO_spare_eco3 := eco2
METAL_ECO_NAME_spare_eco3_eco2 := eco2_eco3
FIXED_METAL_ECO_PAIRS := $(foreach variant,$(FIXED_VARIANTS),$(addprefix $(variant):,$(METAL_ECO_$(variant))))
# the unit proofs of the low-power sources take their reference from these
PROVE_GOLD_low_power_eco3 := eco1_eco3
# the word period of the grade's copy of the ADC model, for the simulations that make runs
WORD_PERIOD_NS_fast := 0.909
WORD_PERIOD_NS_spare := 0.909
WORD_PERIOD_NS_fast_eco3 := 0.909
WORD_PERIOD_NS_spare_eco3 := 0.909
WORD_PERIOD_ARGS := $(if $(WORD_PERIOD_NS_$(VARIANT)),+word_period_ns=$(WORD_PERIOD_NS_$(VARIANT)))
ifneq ($(VARIANT),)
ifneq ($(ECO),)
SOURCE_NAME := $(or $(METAL_ECO_NAME_$(VARIANT)_$(ECO)),$(ECO))
BUILD := build/$(SOURCE_NAME)
VARIANT_PATCHES := $(VARIANT_PATCHES_$(VARIANT)) eco/$(ECO)
METAL_ECO := $(ECO)
else
BUILD := build/$(VARIANT)
SOURCE_NAME := $(VARIANT)
VARIANT_PATCHES := $(VARIANT_PATCHES_$(VARIANT))
endif
SOURCE_BUILD := $(if $(VARIANT_PATCHES),$(BUILD),build/$(RELEASE_ECO))
DESIGN_JSON := $(SOURCE_BUILD)/design.json
SIGNOFF_CONFIG := signoff/$(DESIGN)_$(SOURCE_NAME).toml
SETTINGS_NAMES := $(VARIANT_BASE_$(VARIANT)) $(if $(filter $(FIXED_VARIANTS),$(VARIANT)),,$(VARIANT))
VARIANT_SETTINGS := $(foreach name,$(SETTINGS_NAMES),flow/variants/$(name).tcl)
else ifeq ($(ECO),)
BUILD := build
SOURCE_BUILD := $(BUILD)
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
VARIANT_SETTINGS :=
else
BUILD := build/$(ECO)
SOURCE_BUILD := $(BUILD)
DESIGN_JSON := $(BUILD)/design.json
SIGNOFF_CONFIG := signoff/$(DESIGN)_$(ECO).toml
VARIANT_SETTINGS :=
endif
export DSC_VARIANT := $(lastword $(SETTINGS_NAMES))

# design inputs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC_FUNC ?= $(or $(SDC_FUNC_$(VARIANT)),constraints/func.sdc)
SDC_SHIFT ?= constraints/shift.sdc
ADC_LEF ?= views/turda_adc.lef
ADC_LIB_SLOW ?= views/turda_adc_ss.lib
ADC_LIB_TYPICAL ?= views/turda_adc_tt.lib
ADC_LIB_FAST ?= views/turda_adc_ff.lib

# results
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(SOURCE_BUILD)/synth
PNR_DIR := $(BUILD)/pnr
EQUIV_DIR := $(BUILD)/equiv
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB := $(PNR_DIR)/2_floorplan.odb
PDN_DB := $(PNR_DIR)/2_pdn.odb
PLACE_DB := $(PNR_DIR)/3_place.odb
PLACE_DEF := $(PNR_DIR)/3_place.def
CTS_DB := $(PNR_DIR)/4_cts.odb
ROUTE_DB := $(PNR_DIR)/5_route.odb
ECO_DB := $(PNR_DIR)/5_3_eco.odb
FINAL_DB := $(PNR_DIR)/6_final.odb

# the layout scripts take their inputs from these
export DSC_NETLIST := $(abspath $(NETLIST))
export DSC_SDC := $(abspath $(SDC_FUNC))
export DSC_SDC_SHIFT := $(abspath $(SDC_SHIFT))
export DSC_ADC_LEF := $(abspath $(ADC_LEF))
export DSC_ADC_LIB := $(abspath $(ADC_LIB_SLOW))
export DSC_ADC_LIB_TYPICAL := $(abspath $(ADC_LIB_TYPICAL))
export DSC_ADC_LIB_FAST := $(abspath $(ADC_LIB_FAST))
export DSC_PNR_DIR := $(abspath $(PNR_DIR))
export DSC_THREADS := $(PNR_THREADS)

.PHONY: tools views check_views model picture eco_picture metal_eco_picture maps power_split synth floorplan place cts route eco final bench check_floorplan check_final_floorplan equiv early ci signoff targets FORCE

tools:
	@for command in python3 sha256sum signoff $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done

# a stamp holds the hashes of a stage's inputs and its command, and is rewritten only when
# they change, so a stage runs again on a change of content and not on a newer file time
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(strip $(2))'; $(3); sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# synthesis
synth: $(NETLIST)

ifneq ($(VARIANT),)
ifeq ($(VARIANT_PATCHES),)

# a derivative's netlist is the released ECO's synthesis
$(NETLIST): FORCE
	$(MAKE) VARIANT= ECO= $(RELEASE_ECO)_sources
	$(MAKE) VARIANT= ECO=$(RELEASE_ECO) synth

else

# a derivative with sources of its own: the patched copy first, then its synthesis in a
# make of its own, which reads the copy's design description
.PHONY: sources

SOURCE_INPUTS = design.json rtl/* tb/* models/* $(addsuffix /*.patch,$(VARIANT_PATCHES)) \
  scripts/eco_sources.py

$(STAMPS)/sources: FORCE
	$(call stamp,$(SOURCE_INPUTS),python3 scripts/eco_sources.py $(SOURCE_NAME) $(VARIANT_PATCHES),patch --version | head -1)

$(BUILD)/design.json: $(STAMPS)/sources
	python3 scripts/eco_sources.py $(SOURCE_NAME) $(VARIANT_PATCHES)

sources: $(BUILD)/design.json

# the derivative's RTL against the released ECO's (or that of PROVE_GOLD_NAME), unit by unit,
# by a sequential proof with the open prover, then three wrong copies of the derivative that
# the proof must reject
.PHONY: prove_units
PROVE_DEPTH ?= 16

PROVE_GOLD := $(or $(PROVE_GOLD_$(VARIANT)),$(RELEASE_ECO))

prove_units: sources
	$(if $(PROVE_GOLD_$(VARIANT)),$(MAKE) VARIANT=$(PROVE_GOLD) ECO= sources,$(MAKE) VARIANT= ECO= $(RELEASE_ECO)_sources)
	python3 tests/equivalence/prove.py --gold build/$(PROVE_GOLD)/src --gate $(BUILD)/src \
	  --build $(BUILD)/prove_units --depth $(PROVE_DEPTH) --jobs $(SYNTH_THREADS) --mutants

ifeq ($(SOURCES_READY),)
$(NETLIST): FORCE
	$(MAKE) sources
	$(MAKE) SOURCES_READY=1 synth
endif

endif
endif
OWN_SYNTH := $(if $(VARIANT),$(if $(VARIANT_PATCHES),$(SOURCES_READY)),yes)
ifneq ($(OWN_SYNTH),)

SYNTH_INPUTS = design.json $(RTL) $(SDC_FUNC) $(ADC_LIB_SLOW) $(ADC_LEF) $(SRAM_LIB) $(SRAM_LEF) \
  $(SIGNOFF_HOME)/sdc.tcl tools/synth.tcl

$(STAMPS)/synth: FORCE
	@test -n "$(RTL)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_RUN) threads $(SYNTH_THREADS),$(SYNTH_VERSION))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_RTL="$(RTL)" SYNTH_SDC="$(SDC_FUNC)" SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_MACRO_LIBS="$(SRAM_LIB) $(ADC_LIB_SLOW)" SYNTH_MACRO_LEFS="$(SRAM_LEF) $(ADC_LEF)" \
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_counts.txt
	@$(SYNTH_SUMMARY)

endif

ifeq ($(ECO),)

# floorplan, power grid and placement
floorplan: $(PDN_DB)

FLOORPLAN_INPUTS = $(NETLIST) $(ADC_LEF) $(ADC_LIB_SLOW) $(SRAM_LEF) $(SRAM_LIB) \
  flow/settings.tcl $(VARIANT_SETTINGS) flow/floorplan.tcl

$(STAMPS)/floorplan: FORCE $(NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_RUN),$(PNR_VERSION))

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/2_floorplan.log

PDN_INPUTS = $(FLOORPLAN_DB) $(ADC_LIB_SLOW) $(SRAM_LIB) flow/settings.tcl $(VARIANT_SETTINGS) flow/pdn.tcl

$(STAMPS)/pdn: FORCE $(FLOORPLAN_DB)
	$(call stamp,$(PDN_INPUTS),$(PNR_RUN),$(PNR_VERSION))

$(PDN_DB): $(STAMPS)/pdn
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(PNR_DIR)/logs/2_pdn.log

place: $(PLACE_DB)

PLACE_INPUTS = $(PDN_DB) $(SDC_FUNC) $(ADC_LEF) $(ADC_LIB_SLOW) $(SRAM_LEF) $(SRAM_LIB) \
  flow/settings.tcl $(VARIANT_SETTINGS) flow/place.tcl flow/scan.tcl flow/spare_pool.tcl flow/clocks.tcl \
  flow/picture.tcl

$(STAMPS)/place: FORCE $(PDN_DB)
	$(call stamp,$(PLACE_INPUTS),$(PNR_RUN),$(PNR_VERSION))

$(PLACE_DB): $(STAMPS)/place
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(PNR_DIR)/logs/3_place.log

# clock tree, routing and the final views
cts: $(CTS_DB)

ADC_LIBS = $(ADC_LIB_SLOW) $(ADC_LIB_TYPICAL) $(ADC_LIB_FAST)
CTS_INPUTS = $(PLACE_DB) $(SDC_FUNC) $(SDC_SHIFT) $(ADC_LIBS) $(SRAM_LIB) \
  flow/settings.tcl $(VARIANT_SETTINGS) flow/clocks.tcl flow/cts.tcl flow/scan_clock.tcl

$(STAMPS)/cts: FORCE $(PLACE_DB)
	$(call stamp,$(CTS_INPUTS),$(PNR_RUN),$(PNR_VERSION))

$(CTS_DB): $(STAMPS)/cts
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/logs/4_1_cts.log
	$(PNR_RUN) flow/scan_clock.tcl 2>&1 | tee $(PNR_DIR)/logs/4_2_scan_clock.log

route: $(ROUTE_DB)

ROUTE_INPUTS = $(CTS_DB) $(SDC_FUNC) $(ADC_LIBS) $(SRAM_LIB) \
  flow/settings.tcl $(VARIANT_SETTINGS) flow/clocks.tcl flow/route.tcl

$(STAMPS)/route: FORCE $(CTS_DB)
	$(call stamp,$(ROUTE_INPUTS),$(PNR_RUN),$(PNR_VERSION))

$(ROUTE_DB): $(STAMPS)/route
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(PNR_DIR)/logs/5_route.log

else ifneq ($(METAL_ECO),)

# The metal-only ECO's database is the derivative's final one with spare cells rewired by
# eco/NAME/metal.tcl, and only the rewired nets routed again, on the layers that the ECO
# may change. The timing ECO stage, which adds buffers, does not run.
METAL_START := build/$(VARIANT)/pnr
METAL_ECO_INPUTS = $(METAL_START)/6_final.odb $(METAL_START)/6_final.def $(SDC_FUNC) $(ADC_LIBS) $(SRAM_LIB) \
  flow/settings.tcl $(VARIANT_SETTINGS) flow/wires.tcl flow/metal_eco.tcl flow/metal_route.tcl \
  flow/metal_splice.tcl eco/$(ECO)/metal.tcl

# the patched RTL's synthesis is not laid out, but sign-off proves the ECO netlist against it
$(STAMPS)/eco: FORCE $(NETLIST)
	@test -f $(METAL_START)/6_final.odb || { echo "$(METAL_START)/6_final.odb is missing: run make VARIANT=$(VARIANT) final first"; exit 1; }
	$(call stamp,$(METAL_ECO_INPUTS),$(PNR_RUN),$(PNR_VERSION))

$(ECO_DB): $(STAMPS)/eco
	@mkdir -p $(PNR_DIR)/logs
	cp $(METAL_START)/scan_chains.txt $(PNR_DIR)/scan_chains.txt
	DSC_ECO_START=$(abspath $(METAL_START)) DSC_ECO_SCRIPT=$(abspath eco/$(ECO)/metal.tcl) \
	  $(PNR_RUN) flow/metal_eco.tcl 2>&1 | tee $(PNR_DIR)/logs/5_3_1_metal_eco.log
	$(PNR_RUN) flow/metal_route.tcl 2>&1 | tee $(PNR_DIR)/logs/5_3_2_metal_route.log
	$(PNR_RUN) flow/metal_splice.tcl 2>&1 | tee $(PNR_DIR)/logs/5_3_3_metal_splice.log

eco: $(ECO_DB)

else

# The ECO's routed database is the released final one with the patch: the cones of the
# registers in ECO_SCOPE whose next state the patched RTL changes. The patch reads nets
# of the released final netlist, since repair can leave a synthesized net's name on its
# complement.
include eco/$(ECO)/settings.mk
RELEASED_DB := build/pnr/6_final.odb
RELEASED_NETLIST := build/pnr/6_final.v
ECO_LIBS := $(foreach vt,R L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*)) \
  $(SRAM_LIB) $(ADC_LIB_SLOW)
FUNCTIONAL_ECO_INPUTS = $(RELEASED_DB) $(RELEASED_NETLIST) $(NETLIST) $(SDC_FUNC) $(ECO_LIBS) \
  build/pnr/scan_chains.txt eco/$(ECO)/settings.mk flow/settings.tcl flow/eco_cone.py flow/functional_eco.tcl

route: $(ROUTE_DB)

$(STAMPS)/route: FORCE $(NETLIST)
	@test -f $(RELEASED_DB) || { echo "$(RELEASED_DB) is missing: run make final first"; exit 1; }
	$(call stamp,$(FUNCTIONAL_ECO_INPUTS),$(PNR_RUN) scope $(ECO_SCOPE) margin $(ECO_SETUP_MARGIN),$(PNR_VERSION))

$(ROUTE_DB): $(STAMPS)/route
	@mkdir -p $(PNR_DIR)/logs
	python3 flow/eco_cone.py --old $(RELEASED_NETLIST) --new $(NETLIST) --registers '$(ECO_SCOPE)' \
	  $(addprefix --lib ,$(ECO_LIBS)) --out $(PNR_DIR)/patch.json 2>&1 | tee $(PNR_DIR)/logs/5_0_patch.log
	cp build/pnr/scan_chains.txt $(PNR_DIR)/scan_chains.txt
	DSC_ECO_START=$(abspath $(RELEASED_DB)) DSC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(PNR_RUN) flow/functional_eco.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/5_0_functional_eco.log

endif

ifeq ($(METAL_ECO),)

# timing repair on the routed layout, where a mode misses at a corner
eco: $(ECO_DB)

ECO_INPUTS = $(ROUTE_DB) $(SDC_FUNC) $(SDC_SHIFT) $(ADC_LIBS) $(SRAM_LIB) flow/settings.tcl \
  $(VARIANT_SETTINGS) flow/eco.tcl

$(STAMPS)/eco: FORCE $(ROUTE_DB)
	$(call stamp,$(ECO_INPUTS),$(PNR_RUN),$(PNR_VERSION))

$(ECO_DB): $(STAMPS)/eco
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/logs/5_3_eco.log

endif

final: $(FINAL_DB)

# every mode at every corner, one session each
FINAL_MODES := func shift
FINAL_CORNERS := slow typical fast
FINAL_INPUTS = $(ECO_DB) $(SDC_FUNC) $(SDC_SHIFT) $(ADC_LEF) $(ADC_LIBS) $(SRAM_LEF) $(SRAM_LIB) \
  flow/settings.tcl $(VARIANT_SETTINGS) flow/clocks.tcl flow/final.tcl flow/final_timing.tcl flow/gds.py \
  flow/picture.tcl

$(STAMPS)/final: FORCE $(ECO_DB)
	$(call stamp,$(FINAL_INPUTS),$(PNR_RUN) klayout openroad,$(PNR_VERSION); klayout -v)

$(FINAL_DB): $(STAMPS)/final
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_RUN) flow/final.tcl 2>&1 | tee $(PNR_DIR)/logs/6_final.log
	@for mode in $(FINAL_MODES); do for corner in $(FINAL_CORNERS); do \
	  DSC_MODE=$$mode DSC_CORNER=$$corner $(PNR_RUN) flow/final_timing.tcl \
	    > $(PNR_DIR)/logs/6_final_$${mode}_$${corner}.log 2>&1 || exit 1; \
	  echo "$$mode $$corner:"; cat $(PNR_DIR)/6_final_$${mode}_$${corner}.txt; \
	done; done

# density and congestion maps of a placed layout, from a global route that is not kept:
# pictures, tables and a summary in $(BUILD)/maps, and the density of each region of
# rows, for judging a floorplan
MAPS_STAGE ?= 3_place

maps: $(PLACE_DB)
	@mkdir -p $(BUILD)/maps
	QT_QPA_PLATFORM=offscreen DSC_MAPS_DEF=$(PNR_DIR)/$(MAPS_STAGE).def DSC_MAPS_PREFIX=$(BUILD)/maps/$(MAPS_STAGE) \
	  openroad -gui -exit -no_init -threads $(PNR_THREADS) flow/maps.tcl > $(BUILD)/maps/$(MAPS_STAGE).log 2>&1 \
	  || { tail -20 $(BUILD)/maps/$(MAPS_STAGE).log; exit 1; }
	@cat $(BUILD)/maps/$(MAPS_STAGE).maps.txt
	python3 scripts/targets/regions.py $(PNR_DIR)/$(MAPS_STAGE).def $(CELL_LEFS) $(SRAM_LEF) $(ADC_LEF) \
	  | tee $(BUILD)/maps/$(MAPS_STAGE).regions.txt

# power of the final layout in the workload at TT, by group and by unit, with the register
# gating budget: activity from the final netlist in the bench's workload run, as sign-off
# takes it, then power per instance. The layout is read as it stands and not rebuilt.
POWER_DIR := $(BUILD)/power
POWER_BENCH_ARGS := +test=workload $(WORD_PERIOD_ARGS) +period_ns=2.5
POWER_SEED := 1

power_split:
	@for file in $(FINAL_DB) $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef $(DESIGN_JSON); do \
	  test -f $$file || { echo "FAIL power_split: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(POWER_DIR)
	@mkdir -p $(POWER_DIR)
	python3 scripts/targets/kit_cells.py $(POWER_DIR)/cells.v
	python3 scripts/power/split.py files --design-json $(DESIGN_JSON) --netlist $(PNR_DIR)/6_final.v \
	  --cells $(POWER_DIR)/cells.v > $(POWER_DIR)/files.f
	$(SIM_ACTIVITY) $(POWER_DIR)/files.f tb_turda_dsc $(POWER_SEED) $(POWER_DIR)/activity.saif tb_turda_dsc.dut \
	  $(POWER_BENCH_ARGS) > $(POWER_DIR)/sim.log 2>&1 || { tail -20 $(POWER_DIR)/sim.log; exit 1; }
	@grep -E '^(FIGURE|BENCH)' $(POWER_DIR)/sim.log || true
	@grep -q '^BENCH PASS' $(POWER_DIR)/sim.log || { echo "FAIL power_split: the workload did not pass"; exit 1; }
	python3 scripts/power/split.py nets $(POWER_DIR)/activity.saif --scope tb_turda_dsc/dut > $(POWER_DIR)/nets.tsv
	DSC_POWER_DIR=$(abspath $(POWER_DIR)) $(PNR_RUN) scripts/power/instances.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/power.log; exit 1; }
	python3 scripts/power/split.py report $(POWER_DIR) --config $(SIGNOFF_CONFIG)

# setup slack by path family at the slow corner, on the database of a stage (the final one
# with its SPEF), into $(BUILD)/families
FAMILIES_STAGE ?= 3_place
.PHONY: families

families:
	@test -f $(PNR_DIR)/$(FAMILIES_STAGE).odb || { echo "FAIL families: $(PNR_DIR)/$(FAMILIES_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(BUILD)/families
	DSC_CHECK_DESIGN=$(PNR_DIR)/$(FAMILIES_STAGE).odb \
	  DSC_CHECK_SPEF=$(if $(filter 6_final,$(FAMILIES_STAGE)),$(PNR_DIR)/6_final.spef) \
	  DSC_FAMILIES_OUT=$(BUILD)/families/$(FAMILIES_STAGE).tsv $(PNR_RUN) scripts/timing/families.tcl \
	  | grep -v -e '^read ' -e '^\[INFO'

# slack through the pins that the metal-only fix of release 1.5 reads or drives, on a final
# database, at the slow and the fast corner
.PHONY: eco_paths

eco_paths:
	@for corner in slow fast; do \
	  DSC_CORNER=$$corner DSC_CHECK_DESIGN=$(FINAL_DB) DSC_CHECK_SPEF=$(PNR_DIR)/6_final.spef \
	    $(PNR_RUN) scripts/timing/eco_paths.tcl | grep -v -e '^read ' -e '^\[INFO' || exit 1; \
	done

check_floorplan: $(PLACE_DB)
	DSC_CHECK_DESIGN=$(PLACE_DB) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/check_floorplan.log

# an ECO keeps the released global placement, whose utilization the check reads
ifeq ($(ECO),)
CHECK_GLOBAL_DEF := $(PNR_DIR)/3_1_global_place.def
else ifneq ($(METAL_ECO),)
CHECK_GLOBAL_DEF := build/$(VARIANT)/pnr/3_1_global_place.def
else
CHECK_GLOBAL_DEF := build/pnr/3_1_global_place.def
endif

check_final_floorplan: $(FINAL_DB)
	DSC_CHECK_DESIGN=$(FINAL_DB) DSC_CHECK_GLOBAL_DEF=$(CHECK_GLOBAL_DEF) \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/check_final_floorplan.log

# equivalence of the placed netlist with the RTL
EQUIV_INPUTS = $(PLACE_DB) $(NETLIST) design.json $(RTL) $(SRAM_LIB) $(ADC_LIB_SLOW) \
  $(EQUIV_FILES)

$(STAMPS)/equiv: FORCE $(PLACE_DB)
	$(call stamp,$(EQUIV_INPUTS),$(EQUIV_RUN),$(EQUIV_VERSION))

$(EQUIV_DIR)/passed: $(STAMPS)/equiv
	@rm -f $@
	EQUIV_TOP=$(DESIGN) EQUIV_DB=$(PLACE_DB) EQUIV_DIR=$(EQUIV_DIR) EQUIV_RTL="$(RTL)" \
	EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_MACRO_LIBS="$(SRAM_LIB) $(ADC_LIB_SLOW)" \
	EQUIV_THREADS=$(PNR_THREADS) $(EQUIV_RUN)
	@touch $@

equiv: $(EQUIV_DIR)/passed

# sign-off checks
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS)

early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

check_views:
	$(PNR_RUN) tests/views/check_views.tcl

# CI places releases 1.0.1 and revision A of 1.5.1, whose settings read those of the
# 1.1 GHz grade, the low-power and the compact block. The benches of 1.0.1, 1.1.1 and
# revision B run without coverage and mutants, which revision A's bench runs and make signoff
# runs on every release; the 1.3.1 sources are written and proved against 1.1.1 unit by unit,
# and the grade's RTL files are compared with them.
# each step's wall time, into build/ci_times.txt and the log
comma := ,
define ci_step
	@start=$$(date +%s); $(MAKE) $(1); \
	  printf 'ci step %-40s %5d s\n' '$(strip $(1))' $$(( $$(date +%s) - start )) | tee -a build/ci_times.txt
endef

ci:
	@mkdir -p build && rm -f build/ci_times.txt
	$(call ci_step,tools)
	$(call ci_step,check_views)
	$(call ci_step,model)
	$(call ci_step,VARIANT=eco3 sources)
	$(call ci_step,VARIANT=eco3 bench BENCH_CHECKS=lock$(comma)design$(comma)bench)
	$(call ci_step,VARIANT=eco1_eco3 sources)
	$(call ci_step,VARIANT=eco1_eco3 bench BENCH_CHECKS=lock$(comma)design$(comma)bench)
	$(call ci_step,VARIANT=eco3 place)
	$(call ci_step,VARIANT=eco3 check_floorplan)
	$(call ci_step,VARIANT=eco3 equiv)
	$(call ci_step,VARIANT=eco3 early)
	$(call ci_step,VARIANT=low_power_eco3 sources)
	$(call ci_step,VARIANT=low_power_eco3 prove_units)
	$(call ci_step,VARIANT=fast_eco3 sources)
	$(call ci_step,VARIANT=fast_eco3 same_sources)
	$(call ci_step,VARIANT=spare_eco3 sources)
	$(call ci_step,VARIANT=spare_eco3 bench)
	$(call ci_step,VARIANT=spare_eco3 ECO=eco2 sources)
	$(call ci_step,VARIANT=spare_eco3 ECO=eco2 bench BENCH_CHECKS=lock$(comma)design$(comma)bench)
	$(call ci_step,VARIANT=spare_eco3 place)
	$(call ci_step,VARIANT=spare_eco3 check_floorplan)
	$(call ci_step,VARIANT=spare_eco3 equiv)
	$(call ci_step,VARIANT=spare_eco3 early)
	@cat build/ci_times.txt

# A derivative whose RTL is another's (SAME_SOURCES_NAME), with only its models and bench
# patched: every RTL file of its copy against that one's.
SAME_SOURCES_fast := low_power
SAME_SOURCES_fast_eco3 := low_power_eco3
.PHONY: same_sources

same_sources:
	@test -n "$(SAME_SOURCES_$(VARIANT))" || { echo "FAIL same_sources: $(VARIANT) names no other block"; exit 1; }
	$(MAKE) VARIANT=$(SAME_SOURCES_$(VARIANT)) sources
	python3 scripts/same_sources.py build/$(SAME_SOURCES_$(VARIANT))/src $(BUILD)/src rtl

# the patched copy of the sources for an ECO, and the ECO on the released final database
.PHONY: eco1_sources eco1

ifeq ($(ECO)$(VARIANT),)

ECO_SOURCE_INPUTS = design.json rtl/* tb/* models/* eco/eco1/*.patch scripts/eco_sources.py

$(STAMPS)/eco1_sources: FORCE
	$(call stamp,$(ECO_SOURCE_INPUTS),python3 scripts/eco_sources.py eco1,patch --version | head -1)

build/eco1/design.json: $(STAMPS)/eco1_sources
	python3 scripts/eco_sources.py eco1

eco1_sources: build/eco1/design.json

eco1: final eco1_sources
	$(MAKE) ECO=eco1 final
endif

# the ADC macro's views, rebuilt for sign-off to compare with the committed ones
views:
	@mkdir -p $(BUILD)/views
	python3 scripts/views/adc_lef.py > $(BUILD)/views/turda_adc.lef
	python3 scripts/views/adc_lib.py $(BUILD)/views

model:
	tests/run_adapt_model.sh

# the small picture of a final layout, as the README and the release notes show it
PICTURE := doc/layout$(if $(VARIANT),_$(VARIANT)).png

picture: $(FINAL_DB)
	QT_QPA_PLATFORM=offscreen DSC_PICTURE_DEF=$(PNR_DIR)/6_final.def DSC_PICTURE_PNG=$(PICTURE) DSC_PICTURE_WIDTH=640 \
	  openroad -exit -no_init -threads $(PNR_THREADS) flow/picture.tcl

# the ECO's cells, highlighted where they stand
eco_picture: $(FINAL_DB)
	@test -n "$(ECO)" || { echo "eco_picture needs ECO=NAME"; exit 1; }
	QT_QPA_PLATFORM=offscreen DSC_PICTURE_DEF=$(PNR_DIR)/6_final.def DSC_PICTURE_PNG=doc/$(ECO)_cells.png \
	  DSC_PICTURE_CELLS='*$(ECO)_*' DSC_PICTURE_WIDTH=480 \
	  openroad -gui -exit -no_init -threads $(PNR_THREADS) flow/eco_picture.tcl

# a metal-only ECO's layout with its spare cells and changed nets marked, and a window
# around them
metal_eco_picture: $(FINAL_DB)
	@test -n "$(METAL_ECO)" || { echo "metal_eco_picture needs VARIANT=NAME ECO=NAME"; exit 1; }
	QT_QPA_PLATFORM=offscreen DSC_PICTURE_DEF=$(PNR_DIR)/6_final.def DSC_PICTURE_NETS=$(PNR_DIR)/5_3_changed_nets.txt \
	  DSC_PICTURE_PNG=doc/layout_$(ECO).png DSC_PICTURE_DETAIL_PNG=doc/$(ECO)_cells.png DSC_PICTURE_WIDTH=640 \
	  openroad -gui -exit -no_init -threads $(PNR_THREADS) flow/metal_eco_picture.tcl

# targets that the sign-off command does not measure
SIGNOFF_OUT := build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
ifeq ($(SOURCE_BUILD),build)
XCHECK_ARGS :=
else
XCHECK_ARGS := -o $(BUILD)/xcheck -d $(DESIGN_JSON)
endif
ifneq ($(WORD_PERIOD_ARGS),)
XCHECK_ARGS += -m $(SOURCE_BUILD)/src/models/turda_adc.sv -p $(WORD_PERIOD_ARGS)
endif

targets:
	@status=0; \
	DSC_CHECK_DESIGN=$(FINAL_DB) DSC_CHECK_SPEF=$(PNR_DIR)/6_final.spef $(PNR_RUN) scripts/targets/word_clock.tcl || status=1; \
	for corner in slow fast; do \
	  DSC_CORNER=$$corner DSC_CHECK_DESIGN=$(FINAL_DB) DSC_CHECK_SPEF=$(PNR_DIR)/6_final.spef \
	    $(PNR_RUN) scripts/targets/macro_interfaces.tcl || status=1; \
	done; \
	python3 scripts/targets/cells.py slvt $(PNR_DIR)/6_final.def || status=1; \
	python3 scripts/targets/cells.py count $(NETLIST) || status=1; \
	python3 scripts/targets/adc_ir_drop.py $(SIGNOFF_OUT) || status=1; \
	tests/xcheck/run.sh $(XCHECK_ARGS) || status=1; \
	tests/scan/run.sh -n $(PNR_DIR)/6_final.v -c $(PNR_DIR)/scan_chains.txt -o $(BUILD)/scan || status=1; \
	exit $$status

# the released design and its sign-off, the ECO and its sign-off, the derivative and its
# sign-off, then the own scripts on each
own_checks:
	@status=0; \
	$(MAKE) check_final_floorplan || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) check_handoff_views || status=1; \
	$(if $(METAL_ECO),$(MAKE) mask_compare || status=1;) \
	exit $$status

# the masks that a metal-only ECO changes: each layer of its final GDS merged and XORed with
# that of the layout it starts from; any difference outside these masks fails
MASK_COMPARE_ALLOW := V1 M2 V2 M3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: mask_compare

mask_compare: $(FINAL_DB)
	@test -n "$(METAL_ECO)" || { echo "mask_compare needs VARIANT=NAME ECO=NAME"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/mask_compare.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --allow "$(MASK_COMPARE_ALLOW)" --report $(PNR_DIR)/mask_compare.txt \
	  build/$(VARIANT)/pnr/6_final.gds $(PNR_DIR)/6_final.gds

# A release runs it as make signoff SIGNOFF_FLAGS=--release. Each release of 1.0.1 to 1.5.1 is
# a chain of its own, revision A of 1.5.1 with the metal-only ECO on it, and the chains run
# SIGNOFF_JOBS at a time (each sign-off takes a few cores and, with its tools, up to about 14 GB).
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 2
SIGNOFF_CHAINS := $(FIXED_VARIANTS)
.PHONY: $(addprefix signoff_chain_,$(SIGNOFF_CHAINS))

metal_eco_config = signoff/$(DESIGN)_$(or $(METAL_ECO_NAME_$(1)_$(2)),$(2)).toml

$(addprefix signoff_chain_,$(SIGNOFF_CHAINS)): signoff_chain_%:
	@status=0; $(MAKE) VARIANT=$* final || status=1; \
	signoff run signoff/$(DESIGN)_$*.toml $(SIGNOFF_FLAGS) || status=1; \
	$(foreach eco,$(METAL_ECO_$*),$(MAKE) VARIANT=$* ECO=$(eco) final || status=1; \
	  signoff run $(call metal_eco_config,$*,$(eco)) $(SIGNOFF_FLAGS) || status=1;) \
	exit $$status

signoff: views
	@status=0; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) --output-sync=target $(addprefix signoff_chain_,$(SIGNOFF_CHAINS)) || status=1; \
	$(MAKE) check_views || status=1; \
	for variant in $(FIXED_VARIANTS); do $(MAKE) VARIANT=$$variant own_checks || status=1; done; \
	for pair in $(FIXED_METAL_ECO_PAIRS); do \
	  $(MAKE) VARIANT=$${pair%%:*} ECO=$${pair#*:} own_checks || status=1; \
	done; \
	exit $$status

# hand-off views for chip integration, from the final database into their own folder
# make handoff builds those of releases 1.0.1 to 1.5.1.
.PHONY: handoff check_handoff handoff_views check_handoff_views own_checks compare_models

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _physical.v _func.sdc _shift.sdc \
  $(foreach tag,ss tt ff,_$(tag).lib _$(tag).spef))
export DSC_HANDOFF_DIR := $(abspath $(HANDOFF_DIR))

HANDOFF_INPUTS = $(FINAL_DB) $(PNR_DIR)/6_final.gds $(SDC_FUNC) $(SDC_SHIFT) $(SIGNOFF_HOME)/sdc.tcl \
  $(ADC_LIBS) $(SRAM_LIB) flow/settings.tcl $(VARIANT_SETTINGS) flow/handoff.tcl flow/handoff_timing.tcl

$(STAMPS)/handoff: FORCE $(FINAL_DB)
	$(call stamp,$(HANDOFF_INPUTS),$(PNR_RUN),$(PNR_VERSION))

# each corner's shift session runs first, because the functional one adds its arcs to the model
$(HANDOFF_VIEWS) &: $(STAMPS)/handoff
	@mkdir -p $(HANDOFF_DIR)/work
	$(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/work/handoff.log
	@for corner in $(HANDOFF_CORNERS); do for mode in shift func; do \
	  log=$(HANDOFF_DIR)/work/timing_$${corner}_$${mode}.log; \
	  DSC_CORNER=$$corner DSC_MODE=$$mode $(PNR_RUN) flow/handoff_timing.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  echo "timing model arcs: $$corner corner, $$mode mode"; \
	done; done

handoff_views: $(HANDOFF_VIEWS)

ifeq ($(ECO)$(VARIANT),)
handoff:
	@for variant in $(FIXED_VARIANTS); do $(MAKE) VARIANT=$$variant handoff_views || exit 1; done
	@for pair in $(FIXED_METAL_ECO_PAIRS); do \
	  $(MAKE) VARIANT=$${pair%%:*} check_handoff_views && \
	  $(MAKE) VARIANT=$${pair%%:*} ECO=$${pair#*:} check_handoff_views || exit 1; \
	done

check_handoff:
	@for variant in $(FIXED_VARIANTS); do $(MAKE) VARIANT=$$variant check_handoff_views || exit 1; done
	@for pair in $(FIXED_METAL_ECO_PAIRS); do \
	  $(MAKE) VARIANT=$${pair%%:*} ECO=$${pair#*:} check_handoff_views || exit 1; \
	done
endif

# the port arcs of these views against those of the release they derive from (1.1, or the
# derivative whose settings they read), corner by corner
COMPARE_BASE := build/$(if $(METAL_ECO),$(VARIANT),$(or $(lastword $(VARIANT_BASE_$(VARIANT))),$(RELEASE_ECO)))/handoff

compare_models: $(HANDOFF_VIEWS)
	@for tag in ss tt ff; do echo "$$tag: $(COMPARE_BASE) against $(HANDOFF_DIR)"; \
	  python3 scripts/views/compare_models.py $(COMPARE_BASE)/$(DESIGN)_$$tag.lib \
	    $(HANDOFF_DIR)/$(DESIGN)_$$tag.lib || exit 1; done

check_handoff_views: $(HANDOFF_VIEWS)
	@status=0; $(PNR_RUN) tests/handoff/check_handoff.tcl || status=1; \
	for mode in func shift; do DSC_MODE=$$mode $(PNR_RUN) tests/handoff/check_sdc.tcl || status=1; done; \
	exit $$status

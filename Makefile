include tools/tools.mk

DESIGN := bergamot_mde
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff
THREADS ?= 8

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
STD_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# sources
RTL ?= rtl/mde_pkg.sv $(sort $(filter-out rtl/mde_pkg.sv,$(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) constraints/ports.sdc
SETTINGS := flow/settings.tcl
FLOW_PERIOD := $(shell sed -n "s/^set flow_period //p" flow/settings.tcl)

BUILD := build/flow
VIEWS := $(BUILD)/views
MACRO_LIBS := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lef)

export DESIGN PDK_ROOT FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEF STD_LIB FAST_LIB TYPICAL_LIB SIGNOFF_DIR THREADS
export MACRO_LIBS MACRO_LEFS SDC_FUNC SDC_SHIFT SETTINGS BUILD
export RTL_FILES := $(RTL)

# A stage runs only when the content of its inputs changes: its stamp holds their hash.
define stage
	@mkdir -p $(dir $(1))
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-32); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  touch $(1); echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1); start=$$(date +%s); \
	  $(3) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(dir $(1))time.txt; \
	  echo $$sum > $(1); \
	fi
endef

.PHONY: signoff-fast slack-agreement reset-report all synth floorplan swap global place cts groute route gds picture routed-picture check-skew check-routed scan-routed scan-eco scan-placed xcheck test-skew test-scan test-xcheck signoff-full signoff-eco eco eco-gds signoff check early equivalence equivalence-routed equivalence-eco test-flow test-equivalence signoff-front model-tests ci tools-present clean-flow versions
.DELETE_ON_ERROR:

all: place

# views
# The SRAM Liberty sets a 0.04 ns slew limit on address and mask pins that no cell meets; the flow
# reads a copy without it and the constraints bound those pins instead. The LEF copy gives each
# input pin a gate area, which the kit's LEF lacks, so that antenna repair sees them.
$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef scripts/antenna_lef.py
	@mkdir -p $(dir $@)
	python3 scripts/antenna_lef.py $< $@

# synthesis
# Synthesis reads only the period of the flow settings, kept in a file of its own.
SYNTH_OUT := $(BUILD)/synth/$(DESIGN).v
$(SYNTH_OUT): $(BUILD)/synth/stamp ;
PERIOD_FILE := $(BUILD)/synth/period
$(shell mkdir -p $(BUILD)/synth; echo $(FLOW_PERIOD) | cmp -s - $(PERIOD_FILE) || echo $(FLOW_PERIOD) > $(PERIOD_FILE))
synth: $(BUILD)/synth/stamp
$(BUILD)/synth/stamp: $(RTL) $(SYNTH_SCRIPT) $(SDC_ALL) $(PERIOD_FILE) $(MACRO_LIBS) $(MACRO_LEFS)
	$(call stage,$@,$^,\
	  SYNTH_DIR=$(BUILD)/synth FLOW_PERIOD=$(FLOW_PERIOD) \
	  $(call SYNTH_COMMAND,$(BUILD)/synth/$(DESIGN)) > $(BUILD)/synth/synth.log 2>&1 || \
	  { tail -30 $(BUILD)/synth/synth.log; exit 1; })

# layout stages, each a script of OpenROAD commands
PNR_STAGE = $(call PNR_COMMAND,flow/$(1).tcl) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(1).log; exit 1; }
COMMON := flow/common.tcl $(SETTINGS) $(SDC_ALL) $(MACRO_LIBS) $(MACRO_LEFS)

floorplan: $(BUILD)/floorplan/stamp
$(BUILD)/floorplan/stamp: flow/floorplan.tcl flow/grid.tcl $(COMMON) $(BUILD)/synth/stamp $(SYNTH_OUT)
	$(call stage,$@,$(filter-out %/stamp,$^),$(call PNR_STAGE,floorplan))

swap: $(BUILD)/swap/stamp
$(BUILD)/swap/stamp: flow/swap.tcl $(COMMON) $(BUILD)/floorplan/stamp
	$(call stage,$@,$(filter-out %/stamp,$^) $(BUILD)/floorplan/floorplan.odb,$(call PNR_STAGE,swap))

global: $(BUILD)/global/stamp
$(BUILD)/global/stamp: flow/global.tcl flow/stitch.tcl $(COMMON) $(BUILD)/swap/stamp
	$(call stage,$@,$(filter-out %/stamp,$^) $(BUILD)/swap/swap.odb,$(call PNR_STAGE,global))

place: $(BUILD)/place/stamp
$(BUILD)/place/stamp: flow/place.tcl flow/reset_tree.tcl flow/spares.tcl flow/revision.tcl $(COMMON) $(BUILD)/global/stamp
	$(call stage,$@,$(filter-out %/stamp,$^) $(BUILD)/global/global.odb,$(call PNR_STAGE,place))

cts: $(BUILD)/cts/stamp
$(BUILD)/cts/stamp: flow/cts.tcl flow/balance.tcl flow/spares.tcl $(COMMON) $(BUILD)/place/stamp
	$(call stage,$@,$(filter-out %/stamp,$^) $(BUILD)/place/place.odb,$(call PNR_STAGE,cts))

groute: $(BUILD)/groute/stamp
$(BUILD)/groute/stamp: flow/groute.tcl flow/balance.tcl $(COMMON) $(BUILD)/cts/stamp
	$(call stage,$@,$(filter-out %/stamp,$^) $(BUILD)/cts/cts.odb,$(call PNR_STAGE,groute))

route: $(BUILD)/route/stamp
$(BUILD)/route/stamp: flow/route.tcl flow/balance.tcl $(COMMON) $(BUILD)/groute/stamp
	$(call stage,$@,$(filter-out %/stamp,$^) $(BUILD)/groute/groute.odb,$(call PNR_STAGE,route))

# GDS of the routed design, with the kit's drawn cells and the SRAMs' own GDS
LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
GDS := $(BUILD)/final/$(DESIGN).gds
gds: $(BUILD)/final/stamp
$(BUILD)/final/stamp: scripts/merge_gds.py $(BUILD)/route/stamp $(LEFS) $(CELL_GDS) $(MACRO_GDS)
	$(call stage,$@,$(filter-out %/stamp,$^) $(BUILD)/route/route.def,\
	  python3 scripts/merge_gds.py --def $(BUILD)/route/route.def --technology $(PLATFORM_DIR)/sky130hd.lyt \
	    --top $(DESIGN) --out $(GDS) $(foreach lef,$(LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS) $(MACRO_GDS),--gds $(gds)) > $(BUILD)/final/merge.log 2>&1 || \
	  { tail $(BUILD)/final/merge.log; exit 1; })

# timing ECO of the 12.0 ns revision, a script on the routed base database
ECO := $(BUILD)/eco
ECO_GDS := $(ECO)/$(DESIGN).gds
eco: $(ECO)/stamp
$(ECO)/stamp: eco/round1.tcl eco/settings.tcl $(COMMON) $(BUILD)/route/stamp
	$(call stage,$@,$(filter-out %/stamp,$^) $(BUILD)/route/route.odb,\
	  ECO_OUT=$(ECO) $(call PNR_COMMAND,eco/round1.tcl) > $(ECO)/round1.log 2>&1 || { tail -40 $(ECO)/round1.log; exit 1; })

eco-gds: $(ECO)/gds.stamp
$(ECO)/gds.stamp: scripts/merge_gds.py $(ECO)/stamp $(LEFS) $(CELL_GDS) $(MACRO_GDS)
	$(call stage,$@,$(filter-out %/stamp,$^) $(ECO)/eco.def,\
	  python3 scripts/merge_gds.py --def $(ECO)/eco.def --technology $(PLATFORM_DIR)/sky130hd.lyt \
	    --top $(DESIGN) --out $(ECO_GDS) $(foreach lef,$(LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS) $(MACRO_GDS),--gds $(gds)) > $(ECO)/merge.log 2>&1 || \
	  { tail $(ECO)/merge.log; exit 1; })

# checks of the routed design
# The skew check reads the parasitics that the whole sign-off run extracted, at its three corners.
SIGNOFF_FULL := $(BUILD)/signoff_full
SKEW_CORNERS := ss_100C_1v60 $(STD_LIB) tt_025C_1v80 $(TYPICAL_LIB) ff_n40C_1v95 $(FAST_LIB)
SKEW_SPEF_DIR ?= $(SIGNOFF_FULL)/parasitics
SKEW_ALLOWANCE := $(shell sed -n "s/^set clock_pair_skew //p" flow/settings.tcl)
check-skew: $(BUILD)/route/stamp
	SKEW_DEF=$(BUILD)/route/route.def SKEW_CORNERS="$(SKEW_CORNERS)" SKEW_ALLOWANCE=$(SKEW_ALLOWANCE) \
	  SKEW_SPEF_DIR=$(SKEW_SPEF_DIR) openroad -no_init -exit scripts/check_skew.tcl

check-routed: $(BUILD)/route/stamp
	python3 scripts/check_floorplan --def $(BUILD)/route/route.def --entering $(BUILD)/swap/swap.def \
	  $(foreach lef,$(LEFS),--lef $(lef)) --settings $(SETTINGS) --limits signoff/$(DESIGN).limits.toml --frozen flow/frozen_floorplan.txt

scan-routed: $(BUILD)/route/stamp
	SIMULATE_COMMAND="$(call SIMULATE,scan_shift_tb,1)" tests/scan/run.sh $(BUILD)/route/$(DESIGN).v build/dft/scan

scan-eco: $(ECO)/stamp
	SIMULATE_COMMAND="$(call SIMULATE,scan_shift_tb,1)" tests/scan/run.sh $(ECO)/$(DESIGN).v build/dft/scan_eco

scan-placed: $(BUILD)/place/stamp
	SIMULATE_COMMAND="$(call SIMULATE,scan_shift_tb,1)" tests/scan/run.sh $(BUILD)/place/$(DESIGN).v build/dft/scan_placed

xcheck:
	SIMULATE_COMMAND="$(call SIMULATE,xcheck_tb,1)" tests/xcheck/run.sh build/dft/xcheck

test-skew: $(BUILD)/route/stamp
	PNR_RUN="$(PNR_RUN)" SKEW_CORNERS="$(SKEW_CORNERS)" SKEW_ALLOWANCE=$(SKEW_ALLOWANCE) SKEW_SPEF_DIR=$(SKEW_SPEF_DIR) \
	  tests/flow/skew_negative.sh

test-scan: $(BUILD)/route/stamp
	SIMULATE_COMMAND="$(call SIMULATE,scan_shift_tb,1)" tests/scan/negative.sh $(BUILD)/route/$(DESIGN).v build/dft/scan_negative

test-xcheck:
	SIMULATE_COMMAND="$(call SIMULATE,xcheck_tb,1)" tests/xcheck/negative.sh build/dft/xcheck_negative

# reset trees of the layouts at the three periods, on the flow's own extraction
RESET_REPORT = RESET_DB=$(1) RESET_SPEF_DIR=$(dir $(1)) RESET_PERIOD=$(2) RESET_REPORT=$(BUILD)/reset/$(3)_$(2).rpt \
  $(PNR_RUN) scripts/report_reset.tcl > $(BUILD)/reset/$(3)_$(2).log 2>&1 || { tail -20 $(BUILD)/reset/$(3)_$(2).log; exit 1; }
reset-report: $(BUILD)/route/stamp $(ECO)/stamp
	@mkdir -p $(BUILD)/reset
	$(call RESET_REPORT,$(BUILD)/route/route.odb,$(BASE_PERIOD),base)
	$(call RESET_REPORT,$(BUILD)/route/route.odb,$(ECO_PERIOD),base)
	$(call RESET_REPORT,$(ECO)/eco.odb,$(ECO_PERIOD),eco)
	$(call RESET_REPORT,$(BUILD)/route/route.odb,$(FAST_PERIOD),base)
	@cat $(BUILD)/reset/*.rpt

# agreement of the flow's endpoint slacks with a sign-off run's on the same layout, the base one at
# its period by default
AGREEMENT_DB ?= $(BUILD)/route/route.odb
AGREEMENT_PERIOD ?= $(BASE_PERIOD)
AGREEMENT_SIGNOFF ?= $(SIGNOFF_FULL)
AGREEMENT_WINDOW ?= 0.6
slack-agreement:
	@mkdir -p $(BUILD)/agreement
	SLACK_DB=$(AGREEMENT_DB) SLACK_SPEF_DIR=$(dir $(AGREEMENT_DB)) SLACK_PERIOD=$(AGREEMENT_PERIOD) \
	  SLACK_FILE=$(BUILD)/agreement/flow.tsv SLACK_BOUND=3.0 $(PNR_RUN) scripts/endpoint_slacks.tcl \
	  > $(BUILD)/agreement/flow.log 2>&1 || { tail -20 $(BUILD)/agreement/flow.log; exit 1; }
	python3 scripts/compare_slacks.py --flow $(BUILD)/agreement/flow.tsv --window $(AGREEMENT_WINDOW) \
	  --setup $(AGREEMENT_SIGNOFF)/timing/func/ss_100C_1v60/sta.tsv --hold $(AGREEMENT_SIGNOFF)/timing/func/ff_n40C_1v95/sta.tsv

routed-picture: runs/routed.png
runs/routed.png: $(BUILD)/route/stamp scripts/picture.tcl scripts/mark_picture.py
	PICTURE_DEF=$(BUILD)/route/route.def PICTURE_FILE=$(BUILD)/route/routed.png PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl > $(BUILD)/route/picture.log 2>&1 || { tail $(BUILD)/route/picture.log; exit 1; }
	python3 scripts/mark_picture.py --def $(BUILD)/route/route.def --picture $(BUILD)/route/routed.png \
	  --prefix $(shell sed -n 's/^set spare_prefix //p' $(SETTINGS)) \
	  --cells '$(shell sed -n 's/^set revision_cells {\(.*\)}$$/\1/p' $(SETTINGS))' --out $@

# whole sign-off, outside continuous integration; SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff-full: $(BUILD)/final/stamp
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FULL) $(SIGNOFF_FLAGS)

# whole sign-off of the 12.0 ns revision
SIGNOFF_ECO := $(BUILD)/signoff_eco
signoff-eco: $(ECO)/gds.stamp
	signoff run signoff/$(DESIGN)_eco.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO) $(SIGNOFF_FLAGS)

# whole sign-off of the 10.0 ns grade, on the base layout
SIGNOFF_FAST := $(BUILD)/signoff_fast
signoff-fast: $(BUILD)/final/stamp
	signoff run signoff/$(DESIGN)_fast.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FAST) $(SIGNOFF_FLAGS)

# Every check runs, so that one failure leaves the rest judged; the target fails if any did. The
# revisions' sign-offs run one after another: two side by side ran out of memory, since each run
# holds 10 to 13 GB and starts tools of several GB each.
SIGNOFF_JOBS ?= $(THREADS)
signoff:
	@status=0; \
	for target in signoff-full check-routed scan-routed xcheck check-skew mutant-equivalence signoff-eco scan-eco \
	    signoff-fast reset-report views views-eco views-fast test-views; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# spare cells of a layout, checked and mapped; doc/spares.rst is the map of the routed base layout
SPARE_DEF ?= $(BUILD)/route/route.def
SPARE_MAP ?= doc/spares.rst
.PHONY: spare-map spare-check spare-reach
spare-map: $(BUILD)/route/stamp
	python3 scripts/spare_map.py --def $(SPARE_DEF) --lef $(CELL_LEF) --settings $(SETTINGS) --out $(SPARE_MAP)

spare-check: $(BUILD)/place/stamp
	python3 scripts/spare_map.py --def $(BUILD)/place/placed.def --lef $(CELL_LEF) --settings $(SETTINGS) \
	  --out $(BUILD)/place/spares.rst
	python3 scripts/spare_reach.py --def $(BUILD)/place/placed.def $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  --settings $(SETTINGS)

# distances on the routed layout
spare-reach: $(BUILD)/route/stamp
	python3 scripts/spare_reach.py --def $(SPARE_DEF) $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  --settings $(SETTINGS)

# checks of the placed design
check: $(BUILD)/place/stamp
	python3 scripts/check_floorplan --def $(BUILD)/place/placed.def --entering $(BUILD)/swap/swap.def \
	  $(foreach lef,$(LEFS),--lef $(lef)) --settings $(SETTINGS) --limits signoff/$(DESIGN).limits.toml --frozen flow/frozen_floorplan.txt

early: $(BUILD)/place/stamp
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place/placed.def --out $(BUILD)/signoff_early

equivalence: $(BUILD)/place/stamp
	$(call EQUIVALENCE_CHECK,$(BUILD)/place/$(DESIGN).v,$(BUILD)/synth/stages,$(BUILD)/equivalence)

equivalence-routed: $(BUILD)/route/stamp
	$(call EQUIVALENCE_CHECK,$(BUILD)/route/$(DESIGN).v,$(BUILD)/synth/stages,$(BUILD)/equivalence_routed)

equivalence-eco: $(ECO)/stamp
	$(call EQUIVALENCE_CHECK,$(ECO)/$(DESIGN).v,$(BUILD)/synth/stages,$(BUILD)/equivalence_eco)

# the RTL against an earlier release's, both synthesized by the same script, clock gates taken as
# the enables of their flops. The default is release 2.0 (289d6bb), whose ingest registers the
# 10.0 ns grade retimes, so that those registers cannot be paired and the job is expected to stay
# undecided there; against 03ac467 the register gates of release 2.0 were proved.
SPIN_REFERENCE ?= 289d6bb
SPIN := $(BUILD)/spin_$(SPIN_REFERENCE)
.PHONY: equivalence-spin
equivalence-spin: $(BUILD)/synth/stamp $(MACRO_LIBS) $(MACRO_LEFS)
	rm -rf $(SPIN) && mkdir -p $(SPIN)/src
	git archive $(SPIN_REFERENCE) rtl | tar -x -C $(SPIN)/src
	SYNTH_DIR=$(SPIN) FLOW_PERIOD=$(FLOW_PERIOD) \
	  RTL_FILES="$(SPIN)/src/rtl/mde_pkg.sv $$(ls $(SPIN)/src/rtl/*.sv | grep -v '/mde_pkg.sv$$' | sort)" \
	  $(call SYNTH_COMMAND,$(SPIN)/$(DESIGN)) > $(SPIN)/synth.log 2>&1 || { tail -30 $(SPIN)/synth.log; exit 1; }
	$(call EQUIVALENCE_SPIN,$(SPIN)/$(DESIGN).v,$(SYNTH_OUT),$(SPIN)/equivalence)

# The ingest's kept register without its reset, as the mutant check draws it, proved equal to the RTL.
# MUTANT_CHANGE="s/(beat_now >= 9'(GUARD_BEATS));/(beat_now > 9'(GUARD_BEATS));/" shows the check failing.
MUTANT_CHANGE ?= /^ *kept <= 1'b0;$$/d
.PHONY: mutant-equivalence
mutant-equivalence:
	$(call MUTANT_EQUIVALENCE,$(BUILD)/mutant_equivalence,$(MUTANT_CHANGE))

test-flow: $(BUILD)/synth/stamp $(BUILD)/place/stamp
	PNR_RUN="$(PNR_RUN)" tests/flow/flow_checks.sh

# about five minutes, so outside continuous integration
test-equivalence: $(BUILD)/place/stamp
	tests/flow/equivalence_mutant.sh

signoff-front:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_front

# layout picture
picture: runs/placed.jpg
runs/placed.jpg: $(BUILD)/place/stamp scripts/picture.tcl
	PICTURE_DEF=$(BUILD)/place/placed.def PICTURE_FILE=$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl > $(BUILD)/place/picture.log 2>&1 || { tail $(BUILD)/place/picture.log; exit 1; }

# power window of both revisions, derived from the workload run and held to their [power] tables
.PHONY: power-window power-window-1.1 power-breakdown register-activity
power-window:
	SIMULATE_COMMAND="$(call SIMULATE,window_probe,1)" python3 scripts/power_window.py --out build/power/window

# the same window with release 1.1's testbench and RTL, with which its layouts were signed off
power-window-1.1:
	SIMULATE_COMMAND="$(call SIMULATE,window_probe,1)" python3 scripts/power_window.py --revision 6ad5c89 \
	  --out build/power/window_1.1

# split of a sign-off power measurement; POWER_RUN is its output folder
POWER_RUN ?= $(SIGNOFF_FULL)
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)

# hold share of every register variable in the base revision's window
register-activity:
	SIMULATE_COMMAND="$(call SIMULATE,window_probe,1)" python3 scripts/register_activity.py --out build/power/registers

# the tests of continuous integration
ci: tools-present model-tests signoff-front mutant-equivalence power-window xcheck place check spare-check test-flow \
  early equivalence scan-placed

# reference model: its own tests, and the vector files exactly as the generator makes them
model-tests:
	python3 -m unittest discover -s tests/model -t tests/model
	python3 -m model.cases --check

tools-present:
	@for tool in $(TOOLS) openroad signoff verilator python3; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not on PATH"; exit 1; }; \
	done

clean-flow:
	rm -rf $(BUILD)

versions:
	@$(TOOL_VERSIONS)

# hand-off views of a routed revision, the base one by default: abstract, netlists, and at each
# sign-off corner the timing model, parasitics and constraints of each mode, one session for each
HANDOFF_REVISION ?= base
BASE_PERIOD := $(shell sed -n 's/^set clk_period .* : \([0-9.]*\)}\]$$/\1/p' $(SDC_FUNC))
ECO_PERIOD := $(shell sed -n 's/^set eco_period //p' eco/settings.tcl 2> /dev/null)
FAST_PERIOD := $(shell sed -n 's/^vars = { clk_period = "\([0-9.]*\)" }$$/\1/p' signoff/$(DESIGN)_fast.toml)
HANDOFF_DB ?= $(BUILD)/route/route.odb
HANDOFF_PERIOD ?= $(BASE_PERIOD)
HANDOFF := $(BUILD)/views_$(HANDOFF_REVISION)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FUNC := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/func_$(corner)/stamp)
HANDOFF_SHIFT := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/shift_$(corner)/stamp)
HANDOFF_INPUTS := flow/views.tcl $(COMMON) $(HANDOFF)/period $(HANDOFF_DB)
HANDOFF_STEP = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_PERIOD=$(HANDOFF_PERIOD) HANDOFF_DIR=$(HANDOFF) HANDOFF_STEP=$(1) \
  $(call PNR_COMMAND,flow/views.tcl) > $(HANDOFF)/$(1)/$(1).log 2>&1 || { tail -40 $(HANDOFF)/$(1)/$(1).log; exit 1; }

.PHONY: views views-eco views-fast FORCE
views: $(HANDOFF)/check/stamp

views-eco:
	$(MAKE) --no-print-directory views HANDOFF_REVISION=eco HANDOFF_DB=$(BUILD)/eco/eco.odb HANDOFF_PERIOD=$(ECO_PERIOD)

views-fast:
	$(MAKE) --no-print-directory views HANDOFF_REVISION=fast HANDOFF_PERIOD=$(FAST_PERIOD)

# the views' corner check, seen to fail on a fast model that has the slow corner's delays
.PHONY: test-views
test-views: $(BUILD)/views_base/check/stamp
	PNR_RUN="$(PNR_RUN)" tests/flow/views_negative.sh

$(BUILD)/route/route.odb: $(BUILD)/route/stamp ;
$(BUILD)/eco/eco.odb: $(BUILD)/eco/stamp ;

# The period reaches the stages' hashes through a file that changes only with it.
$(HANDOFF)/period: FORCE
	@mkdir -p $(dir $@)
	@echo $(HANDOFF_PERIOD) | cmp -s - $@ || echo $(HANDOFF_PERIOD) > $@

$(HANDOFF)/layout/stamp: $(HANDOFF_INPUTS)
	$(call stage,$@,$^,$(call HANDOFF_STEP,layout))

# The functional session of a corner extracts its parasitics, which the shift session reads.
$(HANDOFF_FUNC): $(HANDOFF)/%/stamp: $(HANDOFF_INPUTS)
	$(call stage,$@,$^,$(call HANDOFF_STEP,$*))

$(HANDOFF_SHIFT): $(HANDOFF)/shift_%/stamp: $(HANDOFF_INPUTS) $(HANDOFF)/func_%/stamp
	$(call stage,$@,$(filter-out %/stamp,$^) $(HANDOFF)/$(DESIGN)_$*.spef,$(call HANDOFF_STEP,shift_$*))

# every view read back in a fresh session
$(HANDOFF)/check/stamp: $(HANDOFF_INPUTS) $(HANDOFF)/layout/stamp $(HANDOFF_FUNC) $(HANDOFF_SHIFT)
	$(call stage,$@,$(filter-out %/stamp,$^) $(HANDOFF)/$(DESIGN).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib \
	    $(HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc)),$(call HANDOFF_STEP,check))

# the worst ingress path through the descriptor check, on the flow's own extraction of a routed
# layout, at the base and ECO periods and at 11.0 ns
TRACE_DB ?= $(BUILD)/route/route.odb
TRACE_NAME ?= base
TRACE_FROM ?= s_axis_tdata[0]
TRACE_TO ?= u_ingest.queue_count[1]*/D
TRACE_PERIODS ?= $(BASE_PERIOD) $(ECO_PERIOD) 11.0
.PHONY: path-trace
path-trace:
	@mkdir -p $(BUILD)/trace
	@for period in $(TRACE_PERIODS); do \
	  TRACE_DB=$(TRACE_DB) TRACE_SPEF_DIR=$(dir $(TRACE_DB)) TRACE_PERIOD=$$period TRACE_FROM='$(TRACE_FROM)' \
	    TRACE_TO='$(TRACE_TO)' TRACE_REPORT=$(BUILD)/trace/$(TRACE_NAME)_$$period.rpt $(PNR_RUN) scripts/trace_path.tcl \
	    > $(BUILD)/trace/$(TRACE_NAME)_$$period.log 2>&1 || { tail -20 $(BUILD)/trace/$(TRACE_NAME)_$$period.log; exit 1; }; \
	  tail -1 $(BUILD)/trace/$(TRACE_NAME)_$$period.log; \
	done

# setup endpoints of a routed layout that fail at a given period on the flow's own extraction,
# sorted into the classes of runs/speed-1.rst
PATHS_DB ?= $(BUILD)/route/route.odb
PATHS_PERIOD ?= 10.0
PATHS_NAME ?= base
PATHS_PLACED ?= 0
PATHS_OUT := build/speed/$(PATHS_NAME)_$(PATHS_PERIOD)
.PHONY: path-classes
path-classes:
	@mkdir -p $(dir $(PATHS_OUT))
	PATHS_DB=$(PATHS_DB) PATHS_SPEF_DIR=$(dir $(PATHS_DB)) PATHS_PERIOD=$(PATHS_PERIOD) PATHS_FILE=$(PATHS_OUT).tsv \
	  PATHS_BOUND=0.0 PATHS_PLACED=$(PATHS_PLACED) $(PNR_RUN) scripts/failing_paths.tcl > $(PATHS_OUT).log 2>&1 || { tail -20 $(PATHS_OUT).log; exit 1; }
	python3 scripts/path_classes.py $(PATHS_OUT).tsv

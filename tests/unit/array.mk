include tools/tools.mk

ARRAY_BUILD := build/array
ARRAY_VECTORS := $(ARRAY_BUILD)/vectors
ARRAY_SEED ?= 1
ARRAY_LANES := 3 4 5 6
ARRAY_RTL := rtl/mde_pkg.sv rtl/mde_array_pkg.sv rtl/mde_sram_512x32.sv rtl/mde_clock_gate.sv rtl/mde_lane.sv \
  rtl/mde_array_recip.sv rtl/mde_array_inverse.sv rtl/mde_array_equalizer.sv rtl/mde_array.sv \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_fd_sc_hd__sdlclkp_1.v
ARRAY_GATE := rtl/mde_clock_gate.sv tb/models/sky130_fd_sc_hd__sdlclkp_1.v
ARRAY_LOGS := $(ARRAY_BUILD)/lane.log $(ARRAY_BUILD)/recip.log \
  $(foreach lanes,$(ARRAY_LANES),$(ARRAY_BUILD)/array_$(lanes).log) $(ARRAY_BUILD)/throughput_3.log $(ARRAY_BUILD)/throughput_4.log

# A bench passes only when the simulator exits 0 and its own summary reports no failure.
define run_bench
	@mkdir -p $(ARRAY_BUILD)
	$(call SIMULATE,$(1),$(ARRAY_SEED)) $(2) > $@.part 2>&1 || { cat $@.part; exit 1; }
	@grep -q ' 0 failed$$' $@.part || { cat $@.part; echo "$@: no passing summary"; exit 1; }
	@mv $@.part $@
endef

.PHONY: array-unit array-precision FORCE
array-unit: $(ARRAY_LOGS)
	@grep -h -E 'passed|FIGURE' $(ARRAY_LOGS)

$(ARRAY_VECTORS)/lane_counts.txt: tests/unit/array_vectors.py model/array.py
	PYTHONPATH=. python3 tests/unit/array_vectors.py --out $(ARRAY_VECTORS) --seed $(ARRAY_SEED) --count 20000

$(ARRAY_BUILD)/lane.log: $(ARRAY_VECTORS)/lane_counts.txt FORCE
	$(call run_bench,array_lane_tb,rtl/mde_array_pkg.sv rtl/mde_lane.sv $(ARRAY_GATE) tests/unit/array_lane_tb.sv \
	  +vectors=$(ARRAY_VECTORS) +ops=$$(cut -d' ' -f1 $<) +results=$$(cut -d' ' -f2 $<))

$(ARRAY_BUILD)/recip.log: $(ARRAY_VECTORS)/lane_counts.txt FORCE
	$(call run_bench,array_recip_tb,rtl/mde_array_pkg.sv rtl/mde_array_recip.sv $(ARRAY_GATE) tests/unit/array_recip_tb.sv \
	  +vectors=$(ARRAY_VECTORS) +count=20000)

$(ARRAY_BUILD)/array_%.log: $(ARRAY_VECTORS)/lane_counts.txt FORCE
	$(call run_bench,array_tb,$(ARRAY_RTL) tests/unit/array_tb.sv -G LANES=$* +vectors=$(ARRAY_VECTORS))

$(ARRAY_BUILD)/throughput_%.log: $(ARRAY_VECTORS)/lane_counts.txt FORCE
	$(call run_bench,array_tb,$(ARRAY_RTL) tests/unit/array_tb.sv -G LANES=$* +vectors=$(ARRAY_VECTORS) +throughput)

array-precision:
	PYTHONPATH=. python3 tests/unit/array_precision.py

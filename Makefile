PYTHON ?= python3
OPENROAD ?= openroad

# SPEED GRADES
# The design is built in two speed grades from the same RTL: 1125 (1.125 GHz, the default) and 1250
# (1.25 GHz). They share nothing built from the RTL: each has its own constraints, synthesis, netlist
# of record, layouts and hand-off views. Only the 1.25 GHz grade's layouts take the leakage recovery.
GRADE ?= 1125
GRADES := 1125 1250
ifeq ($(GRADE),1125)
GRADE_PATH :=
RECOVERY := 0
else ifeq ($(GRADE),1250)
GRADE_PATH := /grade_1250
RECOVERY := 1
else
$(error GRADE must be one of $(GRADES))
endif
GRADE_BUILD := build$(GRADE_PATH)
NETLIST ?= netlist/mataro_hb$(if $(GRADE_PATH),_$(GRADE)).v
SDC ?= constraints$(GRADE_PATH)/func.sdc
SHIFT_SDC ?= constraints$(GRADE_PATH)/shift.sdc
CONFIGS := $(if $(GRADE_PATH),mataro_hb_$(GRADE) mataro_hb_$(GRADE)_strip,mataro_hb mataro_hb_strip)
RELEASE_DIR := release$(GRADE_PATH)
LAYOUT ?= $(GRADE_BUILD)
# The SRAM clock lead's band by corner: the 1.25 GHz grade keeps the lead built for Release 1.2
# (35 to 39 ps at SS, by the plan's budget for the grade, and the 10 to 20 ps at FF of Release 1.2)
CLOCK_CHECK_OPTIONS := $(if $(GRADE_PATH),--lead-band slow:35:39 fast:10:20)
export SHIFT_SDC GRADE
VARIANTS := base strip
PNR := tools/pnr.sh
EQUIV_NETLIST ?= $(LAYOUT)/base/5_place.v

.PHONY: all floorplan pins pdn scan place layout-early check-floorplan layout-picture
.PHONY: cts route finish layout handoff check-layout check-clock signoff
all: layout

-include tools/tools.mk
-include formal/model.mk
-include tb/tb.mk

# STAGES
# A stage runs again only when the text of its inputs changes. Its key holds the hashes of its
# inputs, the key of the stage before it included, and is written once the stage has passed.
define stage
	@mkdir -p $(@D)
	@{ echo "variant $*"; sha256sum $^; } > $@.new
	@if cmp -s $@.new $@ && [ -f $(@D)/$(or $(2),$(1)).odb ]; then rm $@.new; touch $@; else \
	  echo "$(1) $*"; \
	  LAYOUT_DIR=$(@D) VARIANT=$* NETLIST=$(NETLIST) SDC=$(SDC) $(PNR) $(or $(3),flow/$(1).tcl) $(@D)/$(1).log \
	    || { rm -f $@.new; tail -n 30 $(@D)/$(1).log; exit 1; }; \
	  mv $@.new $@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/settings.py
TIMING_COMMON := flow/timing_setup.tcl flow/reports.tcl flow/channel_blockages.tcl tools/pnr_hooks.tcl constraints/shift.sdc $(SHIFT_SDC)

$(LAYOUT)/%/1_floorplan.key: $(NETLIST) $(FLOW_COMMON) flow/floorplan.py flow/1_floorplan.tcl
	$(call stage,1_floorplan)
$(LAYOUT)/%/2_pins.key: $(LAYOUT)/%/1_floorplan.key flow/pins.py flow/2_pins.tcl
	$(call stage,2_pins)
$(LAYOUT)/%/3_pdn.key: $(LAYOUT)/%/2_pins.key flow/3_pdn.tcl
	$(call stage,3_pdn)
$(LAYOUT)/%/4_scan.key: $(LAYOUT)/%/3_pdn.key flow/4_scan.tcl
	$(call stage,4_scan)
$(LAYOUT)/%/5_place.key: $(LAYOUT)/%/4_scan.key flow/5_place.tcl flow/spare_cells.tcl flow/scan_stitch.py $(SDC)
	$(call stage,5_place)
$(LAYOUT)/strip/5_place.key: $(LAYOUT)/base/5_place.key
$(LAYOUT)/%/6_cts.key: $(LAYOUT)/%/5_place.key $(TIMING_COMMON) flow/6_cts.tcl flow/cts_scan.tcl flow/scan_stitch.py
	$(call stage,6_cts)
$(LAYOUT)/strip/6_cts.key: $(LAYOUT)/base/6_cts.key
$(LAYOUT)/%/7_groute.key: $(LAYOUT)/%/6_cts.key $(TIMING_COMMON) flow/7_groute.tcl
	$(call stage,7_groute)
$(LAYOUT)/%/7_route.key: $(LAYOUT)/%/7_groute.key flow/7_route.tcl
	$(call stage,7_route)
$(LAYOUT)/%/8_finish.key: $(LAYOUT)/%/7_route.key flow/8_finish.tcl
	$(call stage,8_finish)
$(LAYOUT)/%/9_guard.key: $(LAYOUT)/%/8_extract.key flow/9_guard.tcl flow/eco_round.tcl
	$(call stage,9_guard)
$(LAYOUT)/%/9_hold.key: $(LAYOUT)/%/9_guard_extract.key flow/9_hold.tcl flow/eco_round.tcl
	$(call stage,9_hold)
$(LAYOUT)/%/9_eco.key: $(LAYOUT)/%/9_hold_extract.key flow/9_eco.tcl flow/eco_round.tcl
	$(call stage,9_eco)
$(LAYOUT)/%/base_layers.def $(LAYOUT)/%/base_layers.v: $(LAYOUT)/%/9_eco.key ;

PORTS_HOLD := flow/ports_hold.tcl flow/eco_round.tcl flow/reports.tcl flow/channel_blockages.tcl tools/pnr_hooks.tcl

# INPUT PORTS' HOLD
# The last two stages pad the hold of the paths from the input ports, in the functional mode and then
# in scan shift, each timed alone as sign-off times it (flow/ports_hold.tcl), on the extracted base
# layers.
$(LAYOUT)/%/base_layers_extract.key: $(LAYOUT)/%/9_eco.key flow/extract.tcl flow/settings.tcl
	$(call extract,base_layers)
$(LAYOUT)/%/9_ports_func.key: $(LAYOUT)/%/base_layers_extract.key flow/9_ports_func.tcl $(PORTS_HOLD) $(SDC) constraints/func.sdc
	$(call stage,9_ports_func)
$(LAYOUT)/%/9_ports_func_extract.key: $(LAYOUT)/%/9_ports_func.key flow/extract.tcl flow/settings.tcl
	$(call extract,9_ports_func)
$(LAYOUT)/%/9_ports_shift.key: $(LAYOUT)/%/9_ports_func_extract.key flow/9_ports_shift.tcl $(PORTS_HOLD) \
  $(SHIFT_SDC) constraints/shift.sdc
	$(call stage,9_ports_shift)
$(LAYOUT)/%/9_ports_shift_extract.key: $(LAYOUT)/%/9_ports_shift.key flow/extract.tcl flow/settings.tcl
	$(call extract,9_ports_shift)

ifeq ($(RECOVERY),0)
$(LAYOUT)/%/final.key: $(LAYOUT)/%/9_ports_shift_extract.key
	cp $(@D)/9_ports_shift.def $(@D)/final.def
	cp $(@D)/9_ports_shift.v $(@D)/final.v
	@sha256sum $(@D)/final.def $(@D)/final.v > $@
else
# LEAKAGE RECOVERY
# On the layout of the input ports' hold stages (9_ports_shift.def), cells are swapped to the same cell in
# a slower flavour where every path through them keeps 20 ps of setup at SS, every hold end keeps the
# hold round's aim at FF in each mode, and the transitions stay under 290 ps at SS (flow/recover.py).
# The input ports' hold stages then only check, and the final DEF may differ from the stage's input in
# cell masters alone (checks/def_masters.py).
RECOVER := flow/recover.py flow/recover.tcl flow/settings.py flow/read_layout.tcl $(FLOW_COMMON) \
  $(SDC) constraints/func.sdc $(SHIFT_SDC) constraints/shift.sdc
$(LAYOUT)/%/9_recover.key: $(LAYOUT)/%/9_ports_shift_extract.key $(RECOVER)
	@{ echo "variant $*"; sha256sum $^; } > $@.new
	@if cmp -s $@.new $@ && [ -f $(@D)/9_recover.odb ]; then rm $@.new; touch $@; else \
	  echo "9_recover $*"; \
	  SDC=$(SDC) VARIANT=$* $(PYTHON) flow/recover.py --layout $(@D) --settings flow/settings.tcl --pnr $(PNR) \
	    --input 9_ports_shift --output 9_recover > $(@D)/9_recover.log 2>&1 \
	    || { rm -f $@.new; tail -n 30 $(@D)/9_recover.log; exit 1; }; \
	  mv $@.new $@; fi
$(LAYOUT)/%/9_recover_extract.key: $(LAYOUT)/%/9_recover.key flow/extract.tcl flow/settings.tcl
	$(call extract,9_recover)
$(LAYOUT)/%/9_ports_check_func.key: $(LAYOUT)/%/9_recover_extract.key flow/9_ports_check_func.tcl $(PORTS_HOLD) \
  $(SDC) constraints/func.sdc
	$(call stage,9_ports_check_func,9_recover)
$(LAYOUT)/%/9_ports_check_shift.key: $(LAYOUT)/%/9_recover_extract.key flow/9_ports_check_shift.tcl $(PORTS_HOLD) \
  $(SHIFT_SDC) constraints/shift.sdc
	$(call stage,9_ports_check_shift,9_recover)
$(LAYOUT)/%/final.key: $(LAYOUT)/%/9_ports_check_func.key $(LAYOUT)/%/9_ports_check_shift.key checks/def_masters.py
	$(PYTHON) checks/def_masters.py --slower $(@D)/9_ports_shift.def $(@D)/9_recover.def --table $(@D)/9_recover_masters.tsv
	cp $(@D)/9_recover.def $(@D)/final.def
	cp $(@D)/9_recover.v $(@D)/final.v
	@sha256sum $(@D)/final.def $(@D)/final.v > $@
endif

# NARROW DERIVATIVE
# mataro_hb_narrow: the 1.125 GHz block in an outline at most 100 um wide, its banks in two rows of
# four north and south of the band. It is laid out from a netlist of record of its own, with its own
# floorplan and clock tree stages; the other stages are the base's. Its final layout is the base
# layers with the input ports' hold stages.
NARROW := build/narrow
NARROW_NETLIST := netlist/mataro_hb_narrow.v
NARROW_SDC := constraints/func.sdc
$(NARROW)/%: NETLIST = $(NARROW_NETLIST)
$(NARROW)/%: SDC = $(NARROW_SDC)
$(NARROW)/1_floorplan.key: build/%/1_floorplan.key: $(NARROW_NETLIST) $(FLOW_COMMON) flow/floorplan.py \
  flow/1_floorplan_narrow.tcl
	$(call stage,1_floorplan,,flow/1_floorplan_narrow.tcl)
$(NARROW)/2_pins.key: build/%/2_pins.key: build/%/1_floorplan.key flow/pins.py flow/2_pins.tcl release/base/mataro_hb_pins.csv
	$(call stage,2_pins)
$(NARROW)/5_place.key: build/%/5_place.key: build/%/4_scan.key flow/5_place.tcl flow/spare_cells.tcl flow/scan_stitch.py \
  $(NARROW_SDC)
	$(call stage,5_place)
$(NARROW)/6_cts.key: build/%/6_cts.key: build/%/5_place.key $(TIMING_COMMON) flow/6_cts_narrow.tcl flow/scan_stitch.py \
  flow/cts_scan.tcl
	$(call stage,6_cts,,flow/6_cts_narrow.tcl)
$(NARROW)/9_ports_func.key: build/%/9_ports_func.key: build/%/base_layers_extract.key flow/9_ports_func.tcl $(PORTS_HOLD) \
  $(NARROW_SDC)
	$(call stage,9_ports_func)
$(NARROW)/9_ports_func_extract.key: build/%/9_ports_func_extract.key: build/%/9_ports_func.key flow/extract.tcl \
  flow/settings.tcl
	$(call extract,9_ports_func)
$(NARROW)/9_ports_shift.key: build/%/9_ports_shift.key: build/%/9_ports_func_extract.key flow/9_ports_shift.tcl \
  $(PORTS_HOLD) constraints/shift.sdc
	$(call stage,9_ports_shift)
$(NARROW)/9_ports_shift_extract.key: build/%/9_ports_shift_extract.key: build/%/9_ports_shift.key flow/extract.tcl \
  flow/settings.tcl
	$(call extract,9_ports_shift)
$(NARROW)/final.key: $(NARROW)/9_ports_shift_extract.key
	cp $(@D)/9_ports_shift.def $(@D)/final.def
	cp $(@D)/9_ports_shift.v $(@D)/final.v
	@sha256sum $(@D)/final.def $(@D)/final.v > $@

narrow-floorplan: $(NARROW)/3_pdn.key
narrow-place: $(NARROW)/5_summary.txt
narrow-layout: $(NARROW)/final.gds $(NARROW)/final_figures.txt
narrow-picture: doc/mataro_hb_narrow_layout.png runs/mataro_hb_narrow_placed.png
.PHONY: narrow-floorplan narrow-place narrow-layout narrow-picture

# The derivative's own checks and its sign-off, on the checks of the base where they apply. Its pins
# keep the order of Release 1.2's base pin file on every edge.
NARROW_MAKE := $(MAKE) --no-print-directory GRADE=1125 VARIANTS=narrow TRANSITION_VARIANTS=narrow
signoff-narrow: narrow-layout $(SYNTH_NETLIST)
	@status=0; \
	$(PYTHON) checks/check_floorplan.py --layout $(NARROW) --routed || status=1; \
	$(PYTHON) checks/compare_pins.py --order-only --pins release/base/mataro_hb_pins.csv $(NARROW)/pins.csv || status=1; \
	$(NARROW_MAKE) check-clock || status=1; \
	$(NARROW_MAKE) check-scan || status=1; \
	$(NARROW_MAKE) check-control-paths || status=1; \
	$(NARROW_MAKE) check-liberty || status=1; \
	$(NARROW_MAKE) check-transitions || status=1; \
	$(NARROW_MAKE) check-chip-timing CHIP_VIEWS=release/narrow CHIP_TIMING=build/chiptiming/narrow || status=1; \
	signoff run signoff/mataro_hb_narrow.toml || status=1; \
	exit $$status
.PHONY: signoff-narrow

# EXTRACTION
# Each routed database is extracted from its DEF in OpenROAD, with the platform's rules and cut
# resistances, as sign-off extracts. The router's own extraction read hold at the macro inputs up
# to 16 ps better than sign-off (runs/macro_hold.rst).
define extract
	@{ echo "variant $*"; sha256sum $^; } > $@.new
	@if cmp -s $@.new $@ && [ -f $(@D)/$(1).spef ]; then rm $@.new; touch $@; else \
	  echo "extract $(1) $*"; \
	  LAYOUT_DIR=$(@D) STEP=$(1) $(OPENROAD) -no_init -threads 1 -exit flow/extract.tcl > $(@D)/$(1)_extract.log 2>&1 \
	    || { rm -f $@.new; tail -n 30 $(@D)/$(1)_extract.log; exit 1; }; \
	  mv $@.new $@; fi
endef
$(LAYOUT)/%/8_extract.key: $(LAYOUT)/%/8_finish.key flow/extract.tcl flow/settings.tcl
	$(call extract,8_finish)
$(LAYOUT)/%/9_guard_extract.key: $(LAYOUT)/%/9_guard.key flow/extract.tcl flow/settings.tcl
	$(call extract,9_guard)
$(LAYOUT)/%/9_hold_extract.key: $(LAYOUT)/%/9_hold.key flow/extract.tcl flow/settings.tcl
	$(call extract,9_hold)
$(LAYOUT)/%/final_extract.key: $(LAYOUT)/%/final.key flow/extract.tcl flow/settings.tcl
	$(call extract,final)
# The final figures, one corner a session as sign-off times them, then in one file: the slow corner's
# and the fast corner's slack by mode, the clocks at both, and the cells.
define final_figures
$$(LAYOUT)/%/final_figures_$(1).txt: $$(LAYOUT)/%/final_extract.key flow/9_reports.tcl flow/reports.tcl flow/read_layout.tcl $$(TIMING_COMMON)
	LAYOUT_DIR=$$(@D) VARIANT=$$* CORNER=$(1) SDC=$$(SDC) $$(PNR) flow/9_reports.tcl $$(@D)/9_reports_$(1).log \
	  || { tail -n 30 $$(@D)/9_reports_$(1).log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call final_figures,$(corner))))
$(LAYOUT)/%/final_figures.txt: $(LAYOUT)/%/final_figures_slow.txt $(LAYOUT)/%/final_figures_fast.txt
	{ for mode in func shift; do grep -h "^timing $${mode}_" $^; done; grep -h '^clock ' $^; \
	  grep -h '^cells ' $<; } > $@.new
	mv $@.new $@
	@cat $@

# The GDS is streamed from the final DEF with the platform's layer map, cells kept as instances.
$(LAYOUT)/%/final.gds: $(LAYOUT)/%/final.key flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --settings flow/settings.tcl --def $(@D)/final.def --top mataro_hb --out $(@D)/final.new.gds \
	  > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	mv $(@D)/final.new.gds $@
$(LAYOUT)/%/5_summary.txt: $(LAYOUT)/%/5_place.key flow/timing_summary.py
	$(PYTHON) flow/timing_summary.py $(@D) > $@
	@cat $@

.SECONDARY:

floorplan: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/1_floorplan.key)
pins: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/2_pins.key)
pdn: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/3_pdn.key)
scan: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/4_scan.key)
place: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/5_summary.txt)
place-%: $(LAYOUT)/%/5_summary.txt ;
cts: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/6_cts.key)
route: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/7_route.key)
finish: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/8_finish.key)
layout: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/final.gds $(LAYOUT)/$(v)/final_figures.txt)
layout-%: $(LAYOUT)/%/final.gds $(LAYOUT)/%/final_figures.txt ;
base-layers: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/9_eco.key)
.PHONY: base-layers

# HAND-OFF
HANDOFF ?= $(GRADE_BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_VIEWS := mataro_hb.gds mataro_hb.lef mataro_hb.v mataro_hb.spef mataro_hb_func.sdc mataro_hb_shift.sdc \
  mataro_hb_chip.sdc mataro_hb_pins.csv mataro_hb_ss.lib mataro_hb_tt.lib mataro_hb_ff.lib
HANDOFF_RUN = LAYOUT_DIR=$(LAYOUT)/$* HANDOFF_DIR=$(@D) SDC=$(SDC) THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff.tcl
HANDOFF_CORNERS := ss tt ff

handoff: $(foreach v,$(VARIANTS),$(addprefix $(HANDOFF)/$(v)/,$(HANDOFF_VIEWS)))

$(HANDOFF)/%/mataro_hb.gds: $(LAYOUT)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/%/mataro_hb.spef: $(LAYOUT)/%/final_extract.key
	@mkdir -p $(@D)
	cp $(LAYOUT)/$*/final.spef $@
$(HANDOFF)/%/mataro_hb_pins.csv: $(LAYOUT)/%/final.key
	@mkdir -p $(@D)
	cp $(LAYOUT)/$*/pins.csv $@
$(HANDOFF)/%/mataro_hb.lef: $(LAYOUT)/%/final_extract.key flow/handoff.tcl flow/read_layout.tcl $(SDC) constraints/shift.sdc $(SHIFT_SDC)
	@mkdir -p $(@D)
	VIEW=abstract $(HANDOFF_RUN) $(@D)/abstract.log || { tail -n 20 $(@D)/abstract.log; exit 1; }
$(HANDOFF)/%/mataro_hb.v $(HANDOFF)/%/mataro_hb_func.sdc $(HANDOFF)/%/mataro_hb_shift.sdc $(HANDOFF)/%/mataro_hb_chip.sdc: \
  $(HANDOFF)/%/mataro_hb.lef ;

# The timing views are written from constraints without set_driving_cell, so that the chip's own
# drivers are not counted twice.
# A grade's own constraints read the shared file, so its settings come first and the shared file is
# written out after them.
$(HANDOFF)/%/func_undriven.sdc: $(SDC) constraints/func.sdc
	@mkdir -p $(@D)
	{ $(if $(GRADE_PATH),sed '/^source /d' $(SDC);) sed '/set_driving_cell/d' constraints/func.sdc; } > $@
define liberty_view
$$(HANDOFF)/%/mataro_hb_$(1).lib: $$(LAYOUT)/%/final_extract.key $$(HANDOFF)/%/func_undriven.sdc flow/handoff.tcl flow/liberty_view.py
	VIEW=$(1) $$(HANDOFF_RUN) $$(@D)/liberty_$(1).log || { tail -n 20 $$(@D)/liberty_$(1).log; exit 1; }
	$$(PYTHON) flow/liberty_view.py $$(@D)/written/mataro_hb_$(1).lib $$@.new
	mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call liberty_view,$(corner))))

# The block's own timing at its ports, against which the timing views are checked
define port_timing
$$(HANDOFF)/%/port_timing_$(1).tsv: $$(LAYOUT)/%/final_extract.key $$(HANDOFF)/%/func_undriven.sdc flow/port_timing.tcl
	LAYOUT_DIR=$$(LAYOUT)/$$* CORNER=$(1) SDC=$$(HANDOFF)/$$*/func_undriven.sdc TABLE=$$@.new THREADS=$$(HANDOFF_THREADS) \
	  $$(PNR) flow/port_timing.tcl $$(@D)/port_timing_$(1).log || { tail -n 20 $$(@D)/port_timing_$(1).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call port_timing,$(corner))))

check-liberty: handoff $(foreach v,$(VARIANTS),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(v)/port_timing_$(c).tsv))
	@status=0; for variant in $(VARIANTS); do for corner in $(HANDOFF_CORNERS); do \
	  echo "$$variant $$corner"; \
	  $(PYTHON) checks/check_liberty.py --liberty $(HANDOFF)/$$variant/mataro_hb_$$corner.lib \
	    --ports $(HANDOFF)/$$variant/port_timing_$$corner.tsv || status=1; \
	done; done; exit $$status

# The view writer's excess on an enable mux with a slow side input, reduced to 12 cells. It fails for
# as long as the writer behaves so (run record Setup of the 1.25 GHz grade's views at the AXI4-Lite
# inputs), and is not part of make signoff.
liberty-writer-case:
	$(PYTHON) tests/cases/liberty_writer/run_case.py
.PHONY: liberty-writer-case

# The recovered layouts differ from Release 1.3's in cell masters alone, and the comparison fails on
# a copy with one cell moved by a site
check-recovery: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/final.key)
	@for variant in $(VARIANTS); do echo "$$variant"; \
	  $(PYTHON) checks/def_masters.py --slower $(LAYOUT)/$$variant/9_ports_shift.def $(LAYOUT)/$$variant/final.def \
	    || exit 1; \
	  $(PYTHON) tests/faults/moved_cell.py $(LAYOUT)/$$variant/final.def $(LAYOUT)/$$variant/final_moved.def || exit 1; \
	  if $(PYTHON) checks/def_masters.py --slower $(LAYOUT)/$$variant/9_ports_shift.def $(LAYOUT)/$$variant/final_moved.def \
	    > $(LAYOUT)/$$variant/final_moved.txt; then echo "FAIL: a moved cell passed the comparison"; exit 1; fi; \
	  grep -h "moved" $(LAYOUT)/$$variant/final_moved.txt; rm $(LAYOUT)/$$variant/final_moved.def; done
.PHONY: check-recovery def-masters-test

# The committed views of the release, checked against the built ones by sign-off
RELEASE_VIEWS := mataro_hb.lef mataro_hb_ss.lib mataro_hb_tt.lib mataro_hb_ff.lib mataro_hb_func.sdc mataro_hb_shift.sdc \
  mataro_hb_chip.sdc mataro_hb_pins.csv
release-views: $(foreach v,$(VARIANTS),$(addprefix $(HANDOFF)/$(v)/,$(RELEASE_VIEWS)))
	$(foreach v,$(VARIANTS),mkdir -p $(RELEASE_DIR)/$(v) && cp $(addprefix $(HANDOFF)/$(v)/,$(RELEASE_VIEWS)) $(RELEASE_DIR)/$(v)/ &&) true
.PHONY: check-liberty release-views

# CHECKS
layout-early: place
	signoff run signoff/mataro_hb.toml --early $(LAYOUT)/base/5_place.def
	signoff run signoff/mataro_hb_strip.toml --early $(LAYOUT)/strip/5_place.def

# Clock arrivals and slews of the final layout, one corner a session
define clock_dump
$$(LAYOUT)/%/clock_$(1).tsv: $$(LAYOUT)/%/final_extract.key flow/clock_dump.tcl flow/reports.tcl
	LAYOUT_DIR=$$(@D) CORNER=$(1) SDC=$$(SDC) DUMP=$$@.new $$(PNR) flow/clock_dump.tcl $$(@D)/clock_$(1).log \
	  || { tail -n 20 $$(@D)/clock_$(1).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,slow typical fast,$(eval $(call clock_dump,$(corner))))

# Worst setup and hold path of each path class, one corner a session
define path_classes
$$(LAYOUT)/%/paths_$(1).tsv: $$(LAYOUT)/%/final_extract.key flow/path_classes.tcl
	LAYOUT_DIR=$$(@D) CORNER=$(1) SDC=$$(SDC) DUMP=$$@.new $$(PNR) flow/path_classes.tcl $$(@D)/paths_$(1).log \
	  || { tail -n 20 $$(@D)/paths_$(1).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,slow fast,$(eval $(call path_classes,$(corner))))

# The same classes at global placement (ideal clocks) and after the clock tree, from the placement's
# wires, so that a step's effect on each class is read before routing
define step_path_classes
$$(LAYOUT)/%/paths_$(1)_$(2).tsv: $$(LAYOUT)/%/$(1).key flow/path_classes.tcl
	LAYOUT_DIR=$$(@D) STEP=$(1) CORNER=$(2) SDC=$$(SDC) DUMP=$$@.new $$(PNR) flow/path_classes.tcl $$(@D)/paths_$(1)_$(2).log \
	  || { tail -n 20 $$(@D)/paths_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach step,5_place 6_cts,$(foreach corner,slow typical fast,$(eval $(call step_path_classes,$(step),$(corner)))))
$(foreach corner,typical,$(eval $(call path_classes,$(corner))))

PATH_STEPS := 5_place 6_cts final
path-classes-steps: $(foreach v,$(VARIANTS),$(foreach s,$(PATH_STEPS),$(foreach c,slow typical fast,\
  $(LAYOUT)/$(v)/paths_$(if $(filter final,$(s)),,$(s)_)$(c).tsv)))
	$(PYTHON) flow/path_table.py --layout $(LAYOUT) --variants $(VARIANTS) --steps $(PATH_STEPS)
.PHONY: path-classes-steps

# VT CENSUS
# Every cell with its flavour, leakage and worst setup slack, one corner a session. The 1.25 GHz grade
# sets Release 1.3's final layout (9_ports_shift) beside the recovered one.
define vt_census
$$(LAYOUT)/%/census_$(1)_$(2).tsv: $$(LAYOUT)/%/$(1)_extract.key flow/vt_census.tcl flow/read_layout.tcl flow/settings.tcl $$(SDC) constraints/func.sdc
	LAYOUT_DIR=$$(@D) CORNER=$(2) DEF=$(1).def SPEF=$(1).spef SDC=$$(SDC) TABLE=$$@.new THREADS=$$(HANDOFF_THREADS) \
	  $$(PNR) flow/vt_census.tcl $$(@D)/census_$(1)_$(2).log || { tail -n 20 $$(@D)/census_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach step,9_ports_shift final,$(foreach corner,slow typical,$(eval $(call vt_census,$(step),$(corner)))))
CENSUS_STEPS := $(if $(GRADE_PATH),9_ports_shift final,final)
vt-census: $(foreach v,$(VARIANTS),$(foreach s,$(CENSUS_STEPS),$(foreach c,slow typical,$(LAYOUT)/$(v)/census_$(s)_$(c).tsv)))
	@for variant in $(VARIANTS); do echo "$$variant"; \
	  $(PYTHON) flow/vt_census.py $(if $(GRADE_PATH),--compare) \
	    $(foreach s,$(CENSUS_STEPS),$(LAYOUT)/$$variant/census_$(s)_slow.tsv $(LAYOUT)/$$variant/census_$(s)_typical.tsv) \
	  || exit 1; done
.PHONY: vt-census

# TRANSITIONS
# The worst data-pin transitions of the final layout at SS in the flow's timer, which reads what
# sign-off reads on the same layout. Outputs of the kit's SIMPLE cells carry a limit of 4000 ps and
# the macro inputs none, so sign-off holds neither: the check holds every data pin to 320 ps in the
# cells' measure (run record Transitions read by the flow and by sign-off).
$(LAYOUT)/%/slew_pins_slow.tsv: $(LAYOUT)/%/final_extract.key flow/slew_pins.tcl flow/read_layout.tcl flow/settings.tcl
	LAYOUT_DIR=$(@D) CORNER=slow COUNT=300 SDC=$(SDC) TABLE=$@.new $(PNR) flow/slew_pins.tcl $(@D)/slew_pins_slow.log \
	  || { tail -n 20 $(@D)/slew_pins_slow.log; exit 1; }
	mv $@.new $@
TRANSITION_VARIANTS ?= $(VARIANTS)
check-transitions: $(foreach v,$(TRANSITION_VARIANTS),$(LAYOUT)/$(v)/slew_pins_slow.tsv) checks/check_transitions.py
	@status=0; for variant in $(TRANSITION_VARIANTS); do echo "$$variant"; \
	  $(PYTHON) checks/check_transitions.py $(LAYOUT)/$$variant/slew_pins_slow.tsv || status=1; done; exit $$status
.PHONY: check-transitions

path-classes: $(foreach v,$(VARIANTS),$(foreach c,slow fast,$(LAYOUT)/$(v)/paths_$(c).tsv))
	@for variant in $(VARIANTS); do cat $(LAYOUT)/$$variant/paths_slow.tsv; tail -n +2 $(LAYOUT)/$$variant/paths_fast.tsv; done
.PHONY: path-classes

check-clock: $(foreach v,$(VARIANTS),$(foreach c,slow typical fast,$(LAYOUT)/$(v)/clock_$(c).tsv))
	$(foreach v,$(VARIANTS),$(PYTHON) checks/check_clock.py --dumps $(LAYOUT)/$(v) --sdc $(SDC) $(SHIFT_SDC) $(CLOCK_CHECK_OPTIONS) &&) true

check-floorplan: place
	$(PYTHON) checks/check_floorplan.py --layout $(LAYOUT)/base
	$(PYTHON) checks/check_floorplan.py --layout $(LAYOUT)/strip --base $(LAYOUT)/base

# Both revisions are judged, and the target fails at the end if either failed.
check-layout: layout
	@status=0; \
	$(PYTHON) checks/check_floorplan.py --layout $(LAYOUT)/base --routed || status=1; \
	$(PYTHON) checks/check_floorplan.py --layout $(LAYOUT)/strip --base $(LAYOUT)/base --routed || status=1; \
	exit $$status

# The strip revision keeps every west, east and south pin of the base, and each revision every pin of
# its committed views, whose pin files are those of Release 1.1.
check-pins: $(foreach v,$(VARIANTS),$(HANDOFF)/$(v)/mataro_hb_pins.csv $(HANDOFF)/$(v)/mataro_hb.lef)
	$(PYTHON) checks/compare_pins.py $(HANDOFF)/base $(HANDOFF)/strip
	$(foreach v,$(VARIANTS),$(PYTHON) checks/compare_pins.py release/$(v) $(HANDOFF)/$(v) &&) true

# Shifts a pattern through every chain of each final netlist in the simulator, with scan_en high
check-scan: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/final.key)
	@status=0; for variant in $(VARIANTS); do \
	  $(PYTHON) checks/scan_shift.py --netlist $(LAYOUT)/$$variant/final.v --out $(GRADE_BUILD)/scan/$$variant || status=1; \
	done; exit $$status
.PHONY: check-scan check-pins

# The csr_ ports and irq reach, and are reached from, registers on ctl_clk alone, which the chip's
# two-cycle paths on them rest on
CONTROL_PATHS ?= $(GRADE_BUILD)/ctlpaths
check-control-paths: $(foreach v,$(VARIANTS),$(LAYOUT)/$(v)/final_extract.key) checks/control_paths.tcl
	@status=0; for variant in $(VARIANTS); do \
	  mkdir -p $(CONTROL_PATHS)/$$variant; rm -f $(CONTROL_PATHS)/$$variant/control_paths.txt; \
	  LAYOUT_DIR=$(LAYOUT)/$$variant SDC=$(SDC) TABLE=$(CONTROL_PATHS)/$$variant/control_paths.txt \
	    $(PNR) checks/control_paths.tcl $(CONTROL_PATHS)/$$variant/control_paths.log || status=1; \
	  echo "$$variant"; \
	  cat $(CONTROL_PATHS)/$$variant/control_paths.txt 2>/dev/null \
	    || { tail -n 20 $(CONTROL_PATHS)/$$variant/control_paths.log; status=1; }; \
	done; exit $$status
.PHONY: check-control-paths

# The released views of both revisions, timed in a chip netlist at the slow and fast corners
CHIP_TIMING ?= $(GRADE_BUILD)/chiptiming
CHIP_VIEWS ?= $(foreach v,$(VARIANTS),$(RELEASE_DIR)/$(v))
check-chip-timing: checks/chip_timing.py checks/chip_timing.tcl
	$(PYTHON) checks/chip_timing.py $(CHIP_VIEWS) --out $(CHIP_TIMING)
.PHONY: check-chip-timing

# SIGN-OFF
# Builds the layouts of both grades and of the derivative from the sources, then runs every check and
# fails at the end if any failed.
signoff:
	@status=0; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade signoff-grade || status=1; done; \
	$(MAKE) --no-print-directory signoff-narrow || status=1; \
	$(MAKE) --no-print-directory sram-model-check || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	exit $$status

# One grade: its own checks, then sign-off of both of its configurations. The grade's synthesis is
# sign-off's reference (files.synth).
signoff-grade: layout $(SYNTH_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory check-scan || status=1; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	$(MAKE) --no-print-directory check-control-paths || status=1; \
	$(MAKE) --no-print-directory check-liberty || status=1; \
	$(MAKE) --no-print-directory check-chip-timing || status=1; \
	$(MAKE) --no-print-directory check-transitions || status=1; \
	$(if $(GRADE_PATH),$(MAKE) --no-print-directory check-recovery || status=1;) \
	for config in $(CONFIGS); do signoff run signoff/$$config.toml || status=1; done; \
	exit $$status

.PHONY: signoff signoff-grade

# PICTURE
layout-picture: runs/mataro_hb_base_placed.png doc/mataro_hb_layout.png
doc/mataro_hb_narrow_layout.png: $(NARROW)/final.key flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(NARROW)/final.def IMAGE=$@ LAYERS="M2 M3 M4 M5 M6 M7" RESOLUTION=0.5 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(NARROW)/final_picture.log 2>&1 \
	  || { tail -n 20 $(NARROW)/final_picture.log; exit 1; }
runs/mataro_hb_narrow_placed.png: $(NARROW)/5_place.key flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(NARROW)/5_place.def IMAGE=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(NARROW)/picture.log 2>&1 \
	  || { tail -n 20 $(NARROW)/picture.log; exit 1; }
doc/mataro_hb_layout.png: $(LAYOUT)/base/final.key flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT)/base/final.def IMAGE=$@ LAYERS="M2 M3 M4 M5 M6 M7" RESOLUTION=0.5 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT)/base/final_picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT)/base/final_picture.log; exit 1; }
runs/mataro_hb_base_placed.png: $(LAYOUT)/base/5_place.key flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT)/base/5_place.def IMAGE=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT)/base/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT)/base/picture.log; exit 1; }


# UNIT TESTS
def-masters-test:
	$(PYTHON) tests/test_def_masters.py

secded-test:
	$(SIM) secded_tb tests/secded.f 1

sram-model-check:
	$(PYTHON) checks/check_sram_model.py

# CONTINUOUS INTEGRATION
# The sign-off groups that need only the sources, the unit tests, and the flow through global
# placement with the equivalence proof of its netlist and early sign-off.
ci: ci-function ci-unit ci-layout ci-grade ci-narrow

ci-function:
	signoff run signoff/mataro_hb.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

ci-unit: model-test secded-test sram-model-check def-masters-test

# The placed base netlist, scan chains and spare cells included, is proved equal to the RTL.
ci-layout: check-floorplan
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT)/base/5_place.v EQUIV_DIR=build/ci/equiv \
	  > build/ci_equiv.log 2>&1 || { tail -n 5 build/ci_equiv.log; exit 1; }
	@tail -n 1 build/ci_equiv.log
	signoff run signoff/mataro_hb.toml --early $(LAYOUT)/base/5_place.def --out build/signoff/ci-early-base
	signoff run signoff/mataro_hb_strip.toml --early $(LAYOUT)/strip/5_place.def --out build/signoff/ci-early-strip

# The 1.25 GHz grade through global placement from its netlist of record, with the floorplan check
# and early sign-off of both of its configurations
ci-grade:
	$(MAKE) --no-print-directory GRADE=1250 check-floorplan
	signoff run signoff/mataro_hb_1250.toml --early build/grade_1250/base/5_place.def --out build/signoff/ci-early-1250
	signoff run signoff/mataro_hb_1250_strip.toml --early build/grade_1250/strip/5_place.def \
	  --out build/signoff/ci-early-1250-strip

# The derivative through global placement, with its floorplan check and early sign-off
ci-narrow: narrow-place
	$(PYTHON) checks/check_floorplan.py --layout $(NARROW)
	signoff run signoff/mataro_hb_narrow.toml --early $(NARROW)/5_place.def --out build/signoff/ci-early-narrow

.PHONY: secded-test sram-model-check ci ci-function ci-unit ci-layout ci-grade ci-narrow

BLOCK ?= zalau_dce
OUT ?= build/$(BLOCK)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# the integrator's file list, or every file under rtl/ until there is one
ifneq ($(wildcard design.json),)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"] or []))' || echo "!")
DESIGN_INC := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' || echo "!")
ifneq ($(filter !,$(DESIGN_FILES) $(DESIGN_INC)),)
$(error design.json cannot be read)
endif
endif
RTL ?= $(or $(DESIGN_FILES),$(sort $(wildcard rtl/*.sv)))

export BLOCK FLOW_HOME
export FLOW_OUT := $(OUT)
export FLOW_RTL := $(RTL)
export FLOW_INC := $(DESIGN_INC)

OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys -q
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_VIEWS := $(foreach flavour,L R SL,$(foreach corner,SS TT FF,build/kit/asap7sc7p5t_SEQ_$(flavour)VT_$(corner)_nldm_220123.lib))
SETTINGS := flow/lib/kit.tcl flow/$(BLOCK)/setup.tcl $(KIT_VIEWS)
COMMON := $(SETTINGS) flow/lib/stage.tcl
SDC := $(sort $(wildcard constraints/*.sdc constraints/*/*.sdc))

.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:
.PHONY: flow synth floorplan macros pins taps pdn global-place detail-place cts global-route detail-route eco final gds \
	timing picture check-floorplan early times clean-flow FORCE

flow: detail-place picture
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_1_floorplan.odb
macros: $(OUT)/2_2_macros.odb
pins: $(OUT)/2_3_pins.odb
taps: $(OUT)/2_4_taps.odb
pdn: $(OUT)/2_5_pdn.odb
global-place: $(OUT)/3_1_global_place.odb
detail-place: $(OUT)/3_3_detail_place.odb
cts: $(OUT)/4_1_cts.odb
global-route: $(OUT)/5_1_global_route.odb
detail-route: $(OUT)/5_2_detail_route.odb
eco: $(OUT)/5_3_eco.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
timing: $(foreach mode,func shift,$(foreach corner,SS FF,$(OUT)/reports/timing_final_$(mode)_$(corner).txt))
picture: $(OUT)/reports/layout.png

# A stage runs again only when the content of its inputs changes: each stamp holds their hashes and is rewritten
# only when one differs, so a new date alone rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage's log and its run time
define run
	@mkdir -p $(OUT)/logs
	@echo "$(1) ..."
	@start=$$(date +%s); \
	if ! $(2) > $(OUT)/logs/$(1).log 2>&1; then tail -40 $(OUT)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(OUT)/logs/$(1).time
endef

# Run-time copies of the kit's sequential views without the when condition on the clock gates' CLK to GCLK arcs
# (flow/lib/kit.tcl says why). Each copy is rebuilt only when its content would change.
.PHONY: kit-views
kit-views: $(KIT_VIEWS)
build/kit/%.lib: FORCE
	@mkdir -p $(@D)
	@awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational/ { sub(/when.*/, "") } \
		{ print; previous = $$0 }' $(KIT_NLDM)/$*.lib > $@.new
	@test $$(diff $(KIT_NLDM)/$*.lib $@.new | grep -c '^<') -eq 10 || { echo "$@: expected 10 clock-gate conditions"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(OUT)/stamps/1_synth: $(RTL) flow/lib/synth.tcl $(SETTINGS) FORCE
	$(call stamp,$(RTL))
$(OUT)/1_synth.v: $(OUT)/stamps/1_synth
	$(call run,1_synth,$(YOSYS) -l $(OUT)/logs/1_synth.yosys.log -c flow/lib/synth.tcl)

# floorplan, memories, pins, taps and power grid
$(OUT)/stamps/2_1_floorplan: $(OUT)/1_synth.v flow/$(BLOCK)/floorplan.tcl flow/lib/scan.tcl $(COMMON) $(SDC) FORCE
	$(call stamp)
$(OUT)/2_1_floorplan.odb: $(OUT)/stamps/2_1_floorplan
	$(call run,2_1_floorplan,$(OPENROAD) flow/$(BLOCK)/floorplan.tcl)

$(OUT)/stamps/2_2_macros: $(OUT)/2_1_floorplan.odb flow/$(BLOCK)/macros.tcl $(COMMON) FORCE
	$(call stamp)
$(OUT)/2_2_macros.odb: $(OUT)/stamps/2_2_macros
	$(call run,2_2_macros,$(OPENROAD) flow/$(BLOCK)/macros.tcl)

$(OUT)/stamps/2_3_pins: $(OUT)/2_2_macros.odb flow/$(BLOCK)/pins.tcl $(COMMON) FORCE
	$(call stamp)
$(OUT)/2_3_pins.odb: $(OUT)/stamps/2_3_pins
	$(call run,2_3_pins,$(OPENROAD) flow/$(BLOCK)/pins.tcl)

$(OUT)/stamps/2_4_taps: $(OUT)/2_3_pins.odb flow/lib/taps.tcl $(COMMON) FORCE
	$(call stamp)
$(OUT)/2_4_taps.odb: $(OUT)/stamps/2_4_taps
	$(call run,2_4_taps,$(OPENROAD) flow/lib/taps.tcl)

$(OUT)/stamps/2_5_pdn: $(OUT)/2_4_taps.odb flow/$(BLOCK)/pdn.tcl $(COMMON) FORCE
	$(call stamp)
$(OUT)/2_5_pdn.odb: $(OUT)/stamps/2_5_pdn
	$(call run,2_5_pdn,$(OPENROAD) flow/$(BLOCK)/pdn.tcl)

# placement
$(OUT)/stamps/3_1_global_place: $(OUT)/2_5_pdn.odb flow/lib/global_place.tcl flow/lib/macro_registers.tcl flow/$(BLOCK)/clock.tcl $(COMMON) $(SDC) FORCE
	$(call stamp)
$(OUT)/3_1_global_place.odb: $(OUT)/stamps/3_1_global_place
	$(call run,3_1_global_place,$(OPENROAD) flow/lib/global_place.tcl)

# Scan chains are stitched by location between global and detailed placement, by the block's scan.tcl once it exists.
ifneq ($(wildcard flow/$(BLOCK)/scan.tcl),)
PLACED := 3_2_scan_stitch
$(OUT)/stamps/3_2_scan_stitch: $(OUT)/3_1_global_place.odb flow/$(BLOCK)/scan.tcl flow/lib/scan.tcl flow/lib/scan_stitch.tcl flow/lib/timing.tcl $(COMMON) $(SDC) FORCE
	$(call stamp)
$(OUT)/3_2_scan_stitch.odb: $(OUT)/stamps/3_2_scan_stitch
	$(call run,3_2_scan_stitch,$(OPENROAD) flow/$(BLOCK)/scan.tcl)
else
PLACED := 3_1_global_place
endif

$(OUT)/stamps/3_3_detail_place: $(OUT)/$(PLACED).odb flow/lib/detail_place.tcl flow/$(BLOCK)/clock.tcl $(COMMON) $(SDC) FORCE
	$(call stamp,$(PLACED))
$(OUT)/3_3_detail_place.odb: $(OUT)/stamps/3_3_detail_place
	$(call run,3_3_detail_place,env FLOW_INPUT=$(PLACED) $(OPENROAD) flow/lib/detail_place.tcl)

# clock tree, then setup and hold repair at SS and FF
$(OUT)/stamps/4_1_cts: $(OUT)/3_3_detail_place.odb flow/lib/cts.tcl flow/lib/scan_restitch.tcl flow/lib/scan_stitch.tcl flow/lib/timing.tcl flow/$(BLOCK)/clock.tcl $(COMMON) $(SDC) FORCE
	$(call stamp)
$(OUT)/4_1_cts.odb: $(OUT)/stamps/4_1_cts
	$(call run,4_1_cts,$(OPENROAD) flow/lib/cts.tcl)

# routing
$(OUT)/stamps/5_1_global_route: $(OUT)/4_1_cts.odb flow/lib/global_route.tcl flow/lib/timing.tcl flow/$(BLOCK)/clock.tcl $(COMMON) $(SDC) FORCE
	$(call stamp)
$(OUT)/5_1_global_route.odb: $(OUT)/stamps/5_1_global_route
	$(call run,5_1_global_route,$(OPENROAD) flow/lib/global_route.tcl)

$(OUT)/stamps/5_2_detail_route: $(OUT)/5_1_global_route.odb flow/lib/detail_route.tcl $(COMMON) FORCE
	$(call stamp)
$(OUT)/5_2_detail_route.odb: $(OUT)/stamps/5_2_detail_route
	$(call run,5_2_detail_route,$(OPENROAD) flow/lib/detail_route.tcl)

# clock slew and hold on the extracted wires, mended by an ECO whose cells are then routed in with the rest
$(OUT)/stamps/5_3_eco: $(OUT)/5_2_detail_route.odb flow/lib/eco.tcl flow/lib/spef_filter.py flow/lib/spef_compare.py \
		flow/lib/timing.tcl flow/$(BLOCK)/clock.tcl $(COMMON) $(SDC) FORCE
	$(call stamp)
$(OUT)/5_3_eco.odb: $(OUT)/stamps/5_3_eco
	$(call run,5_3_eco_measure,env ECO_STEP=measure $(OPENROAD) flow/lib/eco.tcl)
	$(call run,5_3_eco_func,env ECO_STEP=repair ECO_MODE=func $(OPENROAD) flow/lib/eco.tcl)
	$(call run,5_3_eco_shift,env ECO_STEP=repair ECO_MODE=shift $(OPENROAD) flow/lib/eco.tcl)
	$(call run,5_3_eco,env ECO_STEP=route $(OPENROAD) flow/lib/eco.tcl)

# fill, the final database, its DEF and netlist, and the extracted wires
$(OUT)/stamps/6_final: $(OUT)/5_3_eco.odb flow/lib/final.tcl flow/lib/loadless.tcl $(COMMON) FORCE
	$(call stamp)
$(OUT)/6_final.odb: $(OUT)/stamps/6_final
	$(call run,6_final,$(OPENROAD) flow/lib/final.tcl)
# written by the final stage; the empty recipe makes make read their new dates
$(OUT)/6_final.def $(OUT)/6_final.v $(OUT)/6_final.spef: $(OUT)/6_final.odb
	@:

$(OUT)/6_final.gds: $(OUT)/6_final.def flow/lib/stream.tcl flow/lib/stream.py $(SETTINGS)
	$(call run,6_stream,tclsh flow/lib/stream.tcl)

# final timing of each mode at SS and at FF, a session each
$(OUT)/reports/timing_final_%.txt: $(OUT)/6_final.odb $(OUT)/6_final.spef flow/lib/final_timing.tcl flow/lib/timing.tcl $(COMMON) $(SDC)
	$(call run,6_timing_$*,env FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
		$(OPENROAD) flow/lib/final_timing.tcl)

# reports
$(OUT)/reports/layout.png: $(OUT)/3_3_detail_place.odb flow/lib/picture.py
	$(call run,picture,klayout -zz -r flow/lib/picture.py -rd flow_home=$(FLOW_HOME) -rd def_file=$(OUT)/3_3_detail_place.def -rd image=$@)

$(OUT)/reports/layout_routed.png: $(OUT)/6_final.def flow/lib/picture.py
	$(call run,picture_routed,klayout -zz -r flow/lib/picture.py -rd flow_home=$(FLOW_HOME) -rd def_file=$(OUT)/6_final.def -rd routed=1 -rd image=$@)

# The whole sign-off from a clean checkout: the flow to GDS, the final timing, the hand-off views, the memories' power
# views, the sign-off command and the project's own checks. Both of the last two run, and either failing fails it.
.PHONY: signoff
signoff: gds timing views power-views $(OUT)/reports/layout_routed.png
	@status=0; \
	signoff run signoff/$(BLOCK).toml || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

check-floorplan: $(OUT)/3_3_detail_place.odb
	env CHECK_INPUT=$(OUT)/3_3_detail_place.odb openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

early: $(OUT)/3_1_global_place.odb
	signoff run signoff/$(BLOCK).toml --early $(OUT)/3_1_global_place.odb

times:
	@cat $(OUT)/logs/*.time

clean-flow:
	rm -rf $(OUT)

FORCE:

-include mk/*.mk

# the project's test: what CI runs on every landing
.PHONY: test
test:
	bash scripts/test.sh

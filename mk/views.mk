# hand-off views of the final layout
VIEWS := $(OUT)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS)/$(BLOCK)_%.lib)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS)/$(BLOCK)_%.sdc)
VIEW_COPIES := $(VIEWS)/$(BLOCK).spef $(VIEWS)/$(BLOCK).gds
VIEW_RUNS := $(sort $(wildcard runs/*))

.PHONY: views power-views check-views check-views-bad-inputs

views: $(VIEWS)/$(BLOCK).lef $(VIEW_LIBS) $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK)_pg.v $(VIEW_SDCS) $(VIEW_COPIES) \
	$(VIEWS)/runs/list.txt

# abstract
$(OUT)/stamps/views_lef: $(OUT)/6_final.odb flow/lib/abstract.tcl $(COMMON) FORCE
	$(call stamp)
$(VIEWS)/$(BLOCK).lef: $(OUT)/stamps/views_lef
	$(call run,views_lef,$(OPENROAD) flow/lib/abstract.tcl)

# run-time func constraints without port drivers and loads, for the timing models
MODEL_SDC := $(SDC:%=$(OUT)/model/%)
$(MODEL_SDC): $(OUT)/model/%.sdc: %.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d; /^[[:space:]]*set_load[[:space:]]/d' $< > $@
	@if grep -v '^[[:space:]]*#' $@ | grep -qE 'set_driving_cell|set_load'; then echo "$@: a port driver or load is left"; exit 1; fi

# timing models, one session a corner
VIEW_LIB_STAMPS := $(VIEW_CORNERS:%=$(OUT)/stamps/views_lib_%)
$(VIEW_LIB_STAMPS): $(OUT)/stamps/views_lib_%: $(OUT)/6_final.odb $(OUT)/6_final.spef $(MODEL_SDC) \
		flow/lib/timing_model.tcl flow/lib/timing.tcl $(COMMON) FORCE
	$(call stamp,$*)
$(VIEW_LIBS): $(VIEWS)/$(BLOCK)_%.lib: $(OUT)/stamps/views_lib_%
	$(call run,views_lib_$*,env VIEWS_CORNER=$* $(OPENROAD) flow/lib/timing_model.tcl)

# Each mode's constraints as plain SDC, with the insertion delay of this layout stated. One session writes both.
$(OUT)/stamps/views_sdc: $(OUT)/6_final.odb $(OUT)/6_final.spef flow/lib/write_constraints.tcl flow/lib/timing.tcl \
		$(COMMON) $(SDC) FORCE
	$(call stamp)
$(VIEWS)/$(BLOCK)_func.sdc: $(OUT)/stamps/views_sdc
	$(call run,views_sdc,$(OPENROAD) flow/lib/write_constraints.tcl)
$(VIEWS)/$(BLOCK)_shift.sdc: $(VIEWS)/$(BLOCK)_func.sdc
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# netlist for simulation, with no supply pins
$(OUT)/stamps/views_netlist: $(OUT)/6_final.v FORCE
	$(call stamp)
$(VIEWS)/$(BLOCK).v: $(OUT)/stamps/views_netlist
	@if grep -qE '\.(VDD|VSS) *\(' $(OUT)/6_final.v; then echo "$(OUT)/6_final.v connects supply pins"; exit 1; fi
	@mkdir -p $(@D)
	cp $(OUT)/6_final.v $@

# netlist for LVS, every instance with its supplies
$(OUT)/stamps/views_pg_netlist: $(OUT)/6_final.odb flow/lib/power_netlist.tcl $(COMMON) FORCE
	$(call stamp)
$(VIEWS)/$(BLOCK)_pg.v: $(OUT)/stamps/views_pg_netlist
	$(call run,views_pg_netlist,$(OPENROAD) flow/lib/power_netlist.tcl)

# The kit has one extraction rule set (one density model), so the one SPEF serves every corner.
$(VIEW_COPIES:$(VIEWS)/$(BLOCK).%=$(OUT)/stamps/views_%): $(OUT)/stamps/views_%: $(OUT)/6_final.% FORCE
	$(call stamp)
$(VIEW_COPIES): $(VIEWS)/$(BLOCK).%: $(OUT)/stamps/views_%
	@mkdir -p $(@D)
	cp $(OUT)/6_final.$* $@

# run records
$(VIEWS)/runs/list.txt: $(VIEW_RUNS)
	@test -n "$(VIEW_RUNS)" || { echo "runs/ holds no records"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(VIEW_RUNS) $(@D)
	cd $(@D) && sha256sum $(notdir $(VIEW_RUNS)) > list.txt

# Each view read back as the chip would: the abstract and each corner's model in a tiny top that times a path
# through a port, each mode's constraints on the netlist with no query matching nothing, the block timed alone
# against each mode's constraints at SS and FF beside the flow's final timing, the SPEF's annotation of every
# driver with a wire, the netlist with supplies and the GDS. A warning inside read_sdc or read_spef fails too.
VIEWS_CHECK := $(OUT)/views_check
VIEWS_READ := env BLOCK=$(BLOCK) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_CHECK) VIEWS_REPORTS=$(OUT)/reports \
	openroad -no_init -exit -threads $(THREADS) scripts/read_views.tcl
VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(foreach corner,SS FF,timing-$(mode)-$(corner)))
VIEWS_SESSIONS := $(VIEW_CORNERS:%=top-%) $(VIEW_MODES:%=mode-%) $(VIEW_TIMING) parasitics netlist gds

define views_session
	@mkdir -p $(VIEWS_CHECK)
	@if $(2) > $(VIEWS_CHECK)/$(1).log 2>&1 && grep -q '^PASS read-views' $(VIEWS_CHECK)/$(1).log \
		&& ! sed -n '/^read_\(sdc\|spef\) .* begins$$/,/^read_\(sdc\|spef\) .* ends$$/p' $(VIEWS_CHECK)/$(1).log | grep -i -m 5 warning; then \
		sed -n 's/^read-views: /  /p' $(VIEWS_CHECK)/$(1).log; \
		echo "PASS read-views $(1)"; \
	else \
		grep -m 1 '^FAIL' $(VIEWS_CHECK)/$(1).log || tail -20 $(VIEWS_CHECK)/$(1).log; \
		echo "FAIL read-views $(1), see $(VIEWS_CHECK)/$(1).log"; exit 1; \
	fi
endef

check-views: views timing
	@failed=0; \
	for session in $(VIEWS_SESSIONS); do \
		$(MAKE) --no-print-directory views-session-$$session || failed=$$((failed + 1)); \
	done; \
	$(MAKE) --no-print-directory check-views-top || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ] || { echo "FAIL check-views: $$failed of $(words $(VIEWS_SESSIONS)) sessions and the small top failed"; exit 1; }; \
	echo "PASS check-views: $(words $(VIEWS_SESSIONS)) sessions and the small top at $(TOP_READ_CORNERS)"

views-session-top-%:
	$(call views_session,top-$*,env VIEWS_STEP=top VIEWS_CORNER=$* $(VIEWS_READ))
views-session-mode-%:
	$(call views_session,mode-$*,env VIEWS_STEP=mode VIEWS_MODE=$* $(VIEWS_READ))
views-session-timing-%:
	$(call views_session,timing-$*,env VIEWS_STEP=timing VIEWS_MODE=$(word 1,$(subst -, ,$*)) \
		VIEWS_CORNER=$(word 2,$(subst -, ,$*)) $(VIEWS_READ))
views-session-parasitics:
	$(call views_session,parasitics,env VIEWS_STEP=parasitics $(VIEWS_READ))
views-session-netlist:
	$(call views_session,netlist,env VIEWS_STEP=netlist $(VIEWS_READ))
views-session-gds:
	$(call views_session,gds,$(PYTHON_EXE) scripts/read_gds.py $(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).lef $(BLOCK))

# The read-back must reject an SDC that names a port the netlist lacks, an abstract without one of its pins, the
# SDC in release 1.0's form (port delays against the clock pin, without -reference_pin), and a SPEF without the
# section of the net that res_valid's driver feeds.
check-views-bad-inputs:
	@rm -rf $(VIEWS_CHECK)/bad && mkdir -p $(VIEWS_CHECK)/bad
	sed 's/smp_frame_start}\]/smp_frame_start smp_frame_end}]/' $(VIEWS)/$(BLOCK)_func.sdc > $(VIEWS_CHECK)/bad/port.sdc
	awk '/^  PIN res_valid$$/ { skip = 1 } !skip { print } /^  END res_valid$$/ { skip = 0 }' $(VIEWS)/$(BLOCK).lef \
		> $(VIEWS_CHECK)/bad/pin.lef
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS)/$(BLOCK)_func.sdc > $(VIEWS_CHECK)/bad/release.sdc
	awk '/^\*D_NET / { held = $$0 ORS; inside = 1; drop = 0; next } \
		inside { held = held $$0 ORS; if ($$0 ~ /^\*P res_valid O/) drop = 1; if ($$0 == "*END") { if (!drop) printf "%s", held; inside = 0 }; next } \
		{ print }' $(VIEWS)/$(BLOCK).spef > $(VIEWS_CHECK)/bad/net.spef
	@failed=0; \
	if cmp -s $(VIEWS)/$(BLOCK)_func.sdc $(VIEWS_CHECK)/bad/port.sdc; then echo "bad input not made: port.sdc"; failed=1; fi; \
	if cmp -s $(VIEWS)/$(BLOCK).lef $(VIEWS_CHECK)/bad/pin.lef; then echo "bad input not made: pin.lef"; failed=1; fi; \
	if grep -v '^#' $(VIEWS_CHECK)/bad/release.sdc | grep -q reference_pin \
		|| ! grep -v '^#' $(VIEWS)/$(BLOCK)_func.sdc | grep -q reference_pin; then \
		echo "bad input not made: release.sdc"; failed=1; fi; \
	if [ $$(grep -c '^\*D_NET ' $(VIEWS_CHECK)/bad/net.spef) -ne $$(( $$(grep -c '^\*D_NET ' $(VIEWS)/$(BLOCK).spef) - 1 )) ]; then \
		echo "bad input not made: net.spef"; failed=1; fi; \
	if $(MAKE) --no-print-directory views-session-mode-func VIEWS_CHECK=$(VIEWS_CHECK)/bad \
		VIEWS_READ="env VIEWS_SDC=$(VIEWS_CHECK)/bad/port.sdc $(VIEWS_READ)"; then \
		echo "MISSED: the read-back passed an SDC naming smp_frame_end"; failed=1; \
	elif ! grep -q "WARNING STA-[0-9]*\] port 'smp_frame_end' not found" $(VIEWS_CHECK)/bad/mode-func.log; then \
		echo "WRONG REASON for port.sdc"; failed=1; \
	else echo "rejected as expected: $$(grep -m 1 'smp_frame_end' $(VIEWS_CHECK)/bad/mode-func.log)"; fi; \
	if $(MAKE) --no-print-directory views-session-top-SS VIEWS_CHECK=$(VIEWS_CHECK)/bad \
		VIEWS_READ="env VIEWS_LEF=$(VIEWS_CHECK)/bad/pin.lef $(VIEWS_READ)"; then \
		echo "MISSED: the read-back passed an abstract without res_valid"; failed=1; \
	elif ! grep -q '^FAIL read-views top: abstract pins against the netlist.s ports: missing 1 (res_valid)' $(VIEWS_CHECK)/bad/top-SS.log; then \
		echo "WRONG REASON for pin.lef"; failed=1; \
	else echo "rejected as expected: $$(grep -m 1 '^FAIL' $(VIEWS_CHECK)/bad/top-SS.log)"; fi; \
	if $(MAKE) --no-print-directory views-session-timing-func-SS VIEWS_CHECK=$(VIEWS_CHECK)/bad \
		VIEWS_READ="env VIEWS_SDC=$(VIEWS_CHECK)/bad/release.sdc $(VIEWS_READ)"; then \
		echo "MISSED: the read-back passed port delays against the clock pin"; failed=1; \
	elif ! grep -q '^FAIL read-views timing: func at SS differs by more than 1 ps: setup WNS' $(VIEWS_CHECK)/bad/timing-func-SS.log; then \
		echo "WRONG REASON for release.sdc"; failed=1; \
	else echo "rejected as expected: $$(grep -m 1 '^FAIL' $(VIEWS_CHECK)/bad/timing-func-SS.log)"; fi; \
	if $(MAKE) --no-print-directory views-session-parasitics VIEWS_CHECK=$(VIEWS_CHECK)/bad \
		VIEWS_READ="env VIEWS_SPEF=$(VIEWS_CHECK)/bad/net.spef $(VIEWS_READ)"; then \
		echo "MISSED: the read-back passed a SPEF without a routed net"; failed=1; \
	elif ! grep -q '^FAIL read-views parasitics: unannotated drivers with a wire: 1 ' $(VIEWS_CHECK)/bad/parasitics.log; then \
		echo "WRONG REASON for net.spef"; failed=1; \
	else echo "rejected as expected: $$(grep -m 1 '^FAIL' $(VIEWS_CHECK)/bad/parasitics.log)"; fi; \
	[ $$failed -eq 0 ] && echo "PASS check-views-bad-inputs: all four bad views rejected for their fault"

# The sign-off run reads back the views it hands off.
signoff: check-views

# memory views without internal power and leakage, for the power and drop runs
POWER_VIEWS := build/views/power
KIT_MACRO_LIBS := $(shell printf 'source flow/lib/kit.tcl\nsource flow/$(BLOCK)/setup.tcl\nputs [kit_macro_libs $$macro_masters]\n' | tclsh)
POWER_LIBS := $(addprefix $(POWER_VIEWS)/,$(notdir $(KIT_MACRO_LIBS)))
STRIP_POWER := python3 scripts/strip_macro_power.py
READ_LIBERTY := sta -no_init -no_splash -exit scripts/read_liberty.tcl

power-views: $(POWER_LIBS)
	@test -n "$(POWER_LIBS)" || { echo "power-views: kit_macro_libs gave no memory views"; exit 1; }

# The copy stops on a view with nothing to remove or with unbalanced braces, as a kit view cut short inside a group
# does, and OpenSTA then reads it. Stamps and logs go to build/views, since the copies do not depend on OUT.
define power_view
build/views/stamps/power_$(1): $(2) scripts/strip_macro_power.py scripts/read_liberty.tcl FORCE
	$$(call stamp)
$(POWER_VIEWS)/$(1).lib: OUT := build/views
$(POWER_VIEWS)/$(1).lib: build/views/stamps/power_$(1)
	@mkdir -p $$(@D)
	$$(call run,power_$(1),{ $(STRIP_POWER) $(2) $$@.new && env LIBERTY_FILE=$$@.new LIBERTY_CELL=$(1) $(READ_LIBERTY) && mv $$@.new $$@; })
endef
$(foreach lib,$(KIT_MACRO_LIBS),$(eval $(call power_view,$(basename $(notdir $(lib))),$(lib))))

# hand-off views of the final layout
VIEWS := $(OUT)/views
VIEW_CORNERS := SS TT FF
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS)/$(BLOCK)_%.lib)
VIEW_COPIES := $(VIEWS)/$(BLOCK).spef $(VIEWS)/$(BLOCK).gds

.PHONY: views power-views

views: $(VIEWS)/$(BLOCK).lef $(VIEW_LIBS) $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK).sdc $(VIEW_COPIES)

# abstract
$(OUT)/stamps/views_lef: $(OUT)/6_final.odb flow/lib/abstract.tcl $(COMMON) FORCE
	$(call stamp)
$(VIEWS)/$(BLOCK).lef: $(OUT)/stamps/views_lef
	$(call run,views_lef,$(OPENROAD) flow/lib/abstract.tcl)

# run-time func constraints without port drivers, for the timing models
MODEL_SDC := $(SDC:%=$(OUT)/model/%)
$(MODEL_SDC): $(OUT)/model/%.sdc: %.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@if grep -v '^[[:space:]]*#' $@ | grep -q set_driving_cell; then echo "$@: a set_driving_cell is left"; exit 1; fi

# timing models, one session a corner
VIEW_LIB_STAMPS := $(VIEW_CORNERS:%=$(OUT)/stamps/views_lib_%)
$(VIEW_LIB_STAMPS): $(OUT)/stamps/views_lib_%: $(OUT)/6_final.odb $(OUT)/6_final.spef $(MODEL_SDC) \
		flow/lib/timing_model.tcl flow/lib/timing.tcl $(COMMON) FORCE
	$(call stamp,$*)
$(VIEW_LIBS): $(VIEWS)/$(BLOCK)_%.lib: $(OUT)/stamps/views_lib_%
	$(call run,views_lib_$*,env VIEWS_CORNER=$* $(OPENROAD) flow/lib/timing_model.tcl)

# func constraints as read on the final layout
$(OUT)/stamps/views_sdc: $(OUT)/6_final.odb $(OUT)/6_final.spef flow/lib/write_constraints.tcl flow/lib/timing.tcl \
		$(COMMON) $(SDC) FORCE
	$(call stamp)
$(VIEWS)/$(BLOCK).sdc: $(OUT)/stamps/views_sdc
	$(call run,views_sdc,$(OPENROAD) flow/lib/write_constraints.tcl)

# netlist, with no supply pins
$(OUT)/stamps/views_netlist: $(OUT)/6_final.v FORCE
	$(call stamp)
$(VIEWS)/$(BLOCK).v: $(OUT)/stamps/views_netlist
	@if grep -qE '\.(VDD|VSS) *\(' $(OUT)/6_final.v; then echo "$(OUT)/6_final.v connects supply pins"; exit 1; fi
	@mkdir -p $(@D)
	cp $(OUT)/6_final.v $@

# parasitics and layout
$(VIEW_COPIES:$(VIEWS)/$(BLOCK).%=$(OUT)/stamps/views_%): $(OUT)/stamps/views_%: $(OUT)/6_final.% FORCE
	$(call stamp)
$(VIEW_COPIES): $(VIEWS)/$(BLOCK).%: $(OUT)/stamps/views_%
	@mkdir -p $(@D)
	cp $(OUT)/6_final.$* $@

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

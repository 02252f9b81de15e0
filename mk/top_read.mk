# the timing models in a small top under a propagated clock, against the block's own port slacks
TOP_READ := $(OUT)/top_read
TOP_READ_CORNERS := SS FF
TOP_READ_RUN = env BLOCK=$(BLOCK) FLOW_OUT=$(OUT) TOP_VIEWS=$(VIEWS) TOP_WORK=$(TOP_READ) \
	openroad -no_init -exit -threads $(THREADS) scripts/read_top.tcl

.PHONY: check-views-top check-views-top-bad-inputs

# The sessions read the final database and the views as they stand and build neither, so that no flow stage runs
# from here. A missing input fails the reading.
top-read-block-%: kit-views
	@for file in $(OUT)/6_final.odb $(OUT)/6_final.spef $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK)_$*.lib $(VIEWS)/$(BLOCK).v; do \
		test -s $$file || { echo "FAIL read-top $*: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(TOP_READ)
	$(call run,top_read_block_$*,env TOP_STEP=block TOP_CORNER=$* $(TOP_READ_RUN))
	@grep -q '^PASS read-top block' $(OUT)/logs/top_read_block_$*.log && test -s $(TOP_READ)/block_$*.tcl \
		|| { tail -20 $(OUT)/logs/top_read_block_$*.log; echo "FAIL read-top block $*"; exit 1; }
	@sed -n 's/^read-top: /  /p' $(OUT)/logs/top_read_block_$*.log

define top_read_session
	@if $(2) > $(TOP_READ)/$(1).log 2>&1 && grep -q '^PASS read-top top' $(TOP_READ)/$(1).log; then \
		sed -n 's/^read-top: /  /p' $(TOP_READ)/$(1).log; \
		echo "PASS read-top $(1)"; \
	else \
		sed -n 's/^read-top: /  /p' $(TOP_READ)/$(1).log; \
		grep -m 1 '^FAIL' $(TOP_READ)/$(1).log || tail -20 $(TOP_READ)/$(1).log; \
		echo "FAIL read-top $(1), see $(TOP_READ)/$(1).log"; exit 1; \
	fi
endef

top-read-%: top-read-block-%
	$(call top_read_session,top-$*,env TOP_STEP=top TOP_CORNER=$* $(TOP_READ_RUN))

check-views-top:
	@failed=0; \
	for corner in $(TOP_READ_CORNERS); do \
		$(MAKE) --no-print-directory top-read-$$corner || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "FAIL check-views-top: $$failed of $(words $(TOP_READ_CORNERS)) corners failed"; exit 1; }; \
	echo "PASS check-views-top: $(TOP_READ_CORNERS)"

# The reading must reject, at SS, a model whose port arcs count the clk insertion a second time and a chip tree that
# clocks the chip's registers with the block's pin. Either shifts the samples' setup slack by the insertion.
TOP_READ_BAD := $(TOP_READ)/bad
check-views-top-bad-inputs: top-read-block-SS
	@rm -rf $(TOP_READ_BAD) && mkdir -p $(TOP_READ_BAD)
	cp $(TOP_READ)/block_SS.tcl $(TOP_READ_BAD)/block_SS.tcl
	tclsh scripts/double_model_insertion.tcl $(VIEWS)/$(BLOCK)_SS.lib $(TOP_READ_BAD)/double.lib clk
	@failed=0; \
	for case in double flat; do \
		if [ $$case = double ]; then setting=TOP_LIBRARY=$(TOP_READ_BAD)/double.lib; else setting=TOP_FLAT_TREE=1; fi; \
		log=$(TOP_READ_BAD)/$$case.log; \
		if env $$setting TOP_STEP=top TOP_CORNER=SS $(subst TOP_WORK=$(TOP_READ),TOP_WORK=$(TOP_READ_BAD),$(TOP_READ_RUN)) > $$log 2>&1 \
			|| grep -q '^PASS read-top' $$log; then \
			echo "MISSED: the reading passed the $$case case"; failed=1; continue; \
		fi; \
		line=$$(grep -m 1 '^read-top: SS nominal samples in setup' $$log); \
		if ! echo "$$line" | awk '{ for (i = 1; i <= NF; i++) { if ($$i == "difference") shift = $$(i + 1); if ($$i == "insertion") insertion = $$(i + 1) } } \
			END { exit !(insertion > 0 && shift > 0.9 * insertion && shift < 1.1 * insertion) }'; then \
			echo "WRONG REASON for the $$case case: $$line"; grep -m 1 '^FAIL' $$log; failed=1; continue; \
		fi; \
		echo "rejected as expected ($$case): $$line"; \
		grep -m 1 '^FAIL' $$log; \
	done; \
	[ $$failed -eq 0 ] && echo "PASS check-views-top-bad-inputs: both bad cases rejected for the insertion"

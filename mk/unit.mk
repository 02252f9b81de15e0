# unit benches of the control path, the transform, the interface and the refinement, each failing the target
UNIT_BENCHES := control fft interface refine
unit_command_control := make --no-print-directory -C tests/unit/control all
unit_command_fft := make --no-print-directory -C tests/unit/fft all
unit_command_interface := make --no-print-directory -C tests/unit/interface test
unit_command_refine := bash tests/unit/refine/run.sh

.PHONY: unit
unit:
	@mkdir -p build/unit
	@failed=0; \
	$(foreach bench,$(UNIT_BENCHES),echo "== $(bench)"; \
	if $(unit_command_$(bench)) > build/unit/$(bench).log 2>&1; then tail -1 build/unit/$(bench).log; \
	else failed=$$((failed + 1)); tail -20 build/unit/$(bench).log; echo "FAIL unit $(bench), see build/unit/$(bench).log"; fi;) \
	[ $$failed -eq 0 ] && echo "unit: every bench passed" || { echo "unit: $$failed benches failed"; exit 1; }

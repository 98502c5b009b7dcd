FLOW := python3 flow/lib/flow.py
CHECK := python3 scripts/check_floorplan.py
SWEEP_TAPS := 3 4 5 6 7

.PHONY: all eq_slice manama_eq manama_eq-early handoff check-handoff signoff signoff-eq_slice signoff-manama_eq own-checks-built own-checks ci ci-model ci-place ci-early-eq_slice ci-early-manama_eq check-floorplan sweep clean-eq_slice clean-manama_eq

# both levels to GDS, each with its reports and views
all: eq_slice manama_eq

eq_slice:
	$(FLOW) eq_slice final report abstract gds handoff
	$(CHECK) eq_slice --stage final

manama_eq: eq_slice
	$(FLOW) manama_eq final report abstract gds handoff
	$(CHECK) manama_eq --stage final

# the top through placement on the slice's placed views, before the slice
# is routed
manama_eq-early:
	$(FLOW) manama_eq detail_place report --after detail_place --block-after detail_place

# hand-off views of both levels in one folder
HANDOFF := build/handoff
handoff: all
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for level in eq_slice manama_eq; do \
	  cp build/$$level/final.gds $(HANDOFF)/$$level.gds && \
	  cp build/$$level/final.v $(HANDOFF)/$$level.v && \
	  cp build/$$level/abstract/$$level.lef $(HANDOFF)/ && \
	  for corner in ss tt ff; do \
	    cp build/$$level/final_$$corner.spef $(HANDOFF)/$${level}_$$corner.spef && \
	    cp build/$$level/abstract/$${level}_$$corner.lib $(HANDOFF)/ || exit 1; \
	  done && \
	  cp build/$$level/handoff/* $(HANDOFF)/ || exit 1; \
	done
	ls -l $(HANDOFF)

# the views against the netlists and each block's own timing
check-handoff:
	python3 scripts/check_handoff.py --handoff $(HANDOFF)

# every level rebuilt to GDS, then the sign-off and the project's own checks.
# the slice's sign-off runs beside the top's flow, and the own checks and the
# hand-off views beside the top's sign-off, whose levels check reads the
# slice's verdict. each sign-off leaves its exit status, so that the top's
# runs after a failed slice sign-off too, and the target fails at the end.
# each run writes its figures to runs/signoff.csv, against which a later
# run with --release is judged
OWN_CHECKS := check-floorplan-final slvt-share clock-tree flat-timing scan-shift reset-sim rate-switch-SS rate-switch-FF
SIGNOFF_JOBS := 3
SIGNOFF_RUNS := eq_slice manama_eq
signoff:
	@rm -f $(foreach run,$(SIGNOFF_RUNS),build/signoff/$(run).status)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-manama_eq own-checks-built handoff || status=1; \
	for run in $(SIGNOFF_RUNS); do \
	  code="$$(cat build/signoff/$$run.status 2>/dev/null || echo none)"; \
	  echo "signoff run $$run: exit status $$code"; \
	  test "$$code" = 0 || status=1; \
	done; \
	exit $$status

signoff-eq_slice: eq_slice
	@mkdir -p build/signoff
	signoff run signoff/eq_slice.toml -j 8 --record --out build/signoff/eq_slice; \
	echo $$? > build/signoff/eq_slice.status

signoff-manama_eq: manama_eq signoff-eq_slice
	signoff run signoff/manama_eq.toml -j 8 --record --out build/signoff/manama_eq; \
	echo $$? > build/signoff/manama_eq.status

own-checks-built: manama_eq
	$(MAKE) --no-print-directory own-checks

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "missed: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed missed"; \
	test $$failed -eq 0

own-check-floorplan-final:
	$(CHECK) eq_slice --stage final
	$(CHECK) manama_eq --stage final

own-slvt-share:
	python3 scripts/slvt_share.py

own-clock-tree:
	python3 scripts/clock_tree.py

own-flat-timing:
	python3 scripts/flat_timing.py

own-scan-shift:
	python3 scripts/scan_shift.py eq_slice
	python3 scripts/scan_shift.py manama_eq

own-reset-sim:
	python3 scripts/reset_sim.py eq_slice
	python3 scripts/reset_sim.py manama_eq

own-rate-switch-%:
	python3 scripts/rate_switch.py --level eq_slice --corner $*
	python3 scripts/rate_switch.py --level manama_eq --corner $*

# one stage and the stages before it, for example make eq_slice-floorplan
eq_slice-%:
	$(FLOW) eq_slice $*

manama_eq-%:
	$(FLOW) manama_eq $*

# a stage again, though its inputs have not changed
redo-eq_slice-%:
	$(FLOW) eq_slice $* --force

redo-manama_eq-%:
	$(FLOW) manama_eq $* --force

# the slice through global placement, with the flow's own checks
ci-place:
	$(FLOW) eq_slice check --after global_place
	$(CHECK) eq_slice --stage global_place

check-floorplan:
	$(CHECK) eq_slice
	$(CHECK) manama_eq

# synthesis of both levels at each allowed LINEAR_TAPS, from private copies of rtl/
sweep:
	for taps in $(SWEEP_TAPS); do \
	  $(FLOW) eq_slice synth --taps $$taps --build build/sweep/eq_slice_taps$$taps || exit 1; \
	  $(FLOW) manama_eq synth --taps $$taps --build build/sweep/manama_eq_taps$$taps || exit 1; \
	done
	python3 flow/lib/sweep_table.py build/sweep

clean-eq_slice:
	rm -rf build/eq_slice

clean-manama_eq:
	rm -rf build/manama_eq

# the test command's steps, each counted, with the count as the last line
CI_STEPS := ci-model ci-signoff-manama_eq ci-signoff-eq_slice ci-place ci-early-eq_slice ci-early-manama_eq

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

ci-signoff-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci-$*

ci-early-eq_slice: ci-place
	signoff run signoff/eq_slice.toml --early build/eq_slice/global_place.odb --out build/signoff-ci-early-eq_slice

ci-early-manama_eq:
	$(FLOW) manama_eq synth
	signoff run signoff/manama_eq.toml --early build/manama_eq/synth.v --out build/signoff-ci-early-manama_eq

# where the top's hold buffers come from: the stage, the path and the mode of
# each, for the run records. HOLD_BUFFER_ARGS="--build DIR --out DIR" for
# another build
HOLD_BUFFER_ARGS :=
.PHONY: hold-buffers
hold-buffers:
	python3 scripts/hold_buffers.py $(HOLD_BUFFER_ARGS)

# the specification's analyses, each on the build in build/ unless
# ANALYSIS_ARGS names another, for example
# make analyses ANALYSIS_ARGS="--build DIR --out DIR"
ANALYSES := ir-drop buses mux-sync power loops
ANALYSIS_ARGS :=

.PHONY: analyses $(addprefix analysis-,$(ANALYSES))

analyses:
	@passed=0; failed=0; \
	for analysis in $(ANALYSES); do \
	  if $(MAKE) --no-print-directory analysis-$$analysis; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: analysis-$$analysis"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

analysis-ir-drop:
	python3 scripts/ir_drop.py $(ANALYSIS_ARGS)

analysis-buses:
	python3 scripts/buses.py $(ANALYSIS_ARGS)

analysis-mux-sync:
	python3 scripts/mux_sync.py $(ANALYSIS_ARGS)

analysis-power:
	python3 scripts/power.py $(ANALYSIS_ARGS)

analysis-loops:
	python3 scripts/loops.py $(ANALYSIS_ARGS)

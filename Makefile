FLOW := python3 flow/lib/flow.py
CHECK := python3 scripts/check_floorplan.py
SWEEP_TAPS := 3 4 5 6 7

.PHONY: all eq_slice manama_eq ci ci-model ci-place ci-early-eq_slice ci-early-manama_eq check-floorplan sweep clean-eq_slice clean-manama_eq

# both levels through placement, each with its timing report
all: eq_slice manama_eq

eq_slice:
	$(FLOW) eq_slice report abstract
	$(CHECK) eq_slice

manama_eq:
	$(FLOW) manama_eq report
	$(CHECK) manama_eq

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

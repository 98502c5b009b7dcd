FLOW := python3 flow/lib/flow.py
CHECK := python3 scripts/check_floorplan.py
SWEEP_TAPS := 3 4 5 6 7

.PHONY: all eq_slice manama_eq ci-place check-floorplan sweep clean-eq_slice clean-manama_eq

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

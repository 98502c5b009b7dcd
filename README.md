# Manama-EQ

Manama-EQ is the burst-mode Volterra equalizer of one 50G PON OLT upstream
port, in ASAP7 at 1.0368 GHz. Each cycle it takes one ADC word of 24 six-bit
samples and returns 24 five-bit soft decisions to the LDPC decoder, at 25G on
`rx_fast` or at 12.5G on `rx_slow`. Four hardened `eq_slice` partitions each
equalize six symbols with a linear feed-forward equalizer, neighbor-grouped
second-order Volterra terms and absolute-value terms. The top `manama_eq`
holds the sample window, a sign-error LMS engine that trains on each burst's
preamble, the burst sequencer, a per-ONU coefficient store of two 256x128
SRAMs and an AHB-Lite slave.

![routed eq_slice, run slice_route](runs/slice_route.png)

## Status

The design is **not signed off**. The slice is routed, streamed to GDS and
has had a whole sign-off run in every mode, with its misses in
`signoff/pending`. The top has its scan segments and clock tree and is
routed globally with no overflow, but its detailed route finds no path for
12 nets at the SRAM pins, so it has no routed database, GDS or sign-off run
yet.
The slice's layout figures below come from commit 92aeac5 and the top's from
commit af70f9d, with the runs named in the table (records in `runs/`), and
the bench and sign-off figures from the runs of those commits and the ones
before them.

RTL freeze is declared at commit bcaff6c. Later RTL changes need a reason
from a report, a review or a failing test. The last two changes before the
freeze came from runs: each slice lane registers its own copy of the delayed
coefficients (run `slice_clock_tree`), and the clock gate instantiates the
kit's ICG (run `slice_signoff`).

The first synthesis put every allowed tap count near twice the estimated
cell count, so the design uses three taps, the value nearest the estimate.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput, 25G | 24 symbols a cycle | 24.000 | bench `test=workload` |
| throughput, 12.5G | 24 symbols a cycle | 24.000 | bench `test=workload +rate=12g5` |
| latency, ADC word to soft decision | at most 12 cycles | 10 | bench `test=workload` |
| training convergence (R1) | mean error under a tenth of the first word's | 304 to 14 (0.046) over 400 words | model test, bench `test=training` |
| setup, slice, routed, with OCV | met in every mode and corner | func_25g +9 ps at SS, +199 ps at TT, +242 ps at FF; func_12g5 +112 ps at SS | `slice_signoff` |
| hold, slice, routed | met in every mode and corner | func +27 / +16 / +4 ps at SS / TT / FF; **shift -118 ps** at SS on 2 endpoints | `slice_signoff` |
| setup, top | met in every mode and corner | **not routed**; -10.9 ps at the global route | `top_route` |
| slice utilization | 62% | 62.0% at floorplan, 66.7% routed | `slice_signoff`, `scripts/check_floorplan.py` |
| top channels | at most 10 um | 2.7 um | `top_placement` |
| outline | about 3:2 | 289.3 x 194.9 um (1.48 to 1) | `top_placement` |
| SLVT share | at most 32% of cells | slice 23.2% routed, top 9.9% at the global route | `scripts/slvt_share.py`, `top_route` |
| insertion delay, slice | at most 350 ps | **368 ps** at SS, mean 328 ps | `scripts/clock_tree.py` |
| skew, slice | at most 80 ps | 51.8 ps at SS | `scripts/clock_tree.py` |
| insertion delay and skew across the hierarchy | 600 ps, 100 ps | not measured (top not routed) | |
| layers | slice M1-M6, top to M7, M8-M9 power | slice routed on M2 to M6; top routed globally on M2 to M7 | `slice_route`, `top_route` |
| static IR drop | slice 0.5%, top 1.5% | slice 0.26% | `slice_signoff` |
| power | - | slice 10.8 mW at TT, 2.3 mW of it in the clock tree | `slice_signoff` |
| rate switch | within 64 rx_slow cycles, no phase under 450 ps | routed slice: 3.7 and 3.2 cycles, shortest phases 465 ps at SS and 474 ps at FF; routed top not run, and on the top's clock-stage database its own mux shows **445 ps** low at SS (452 ps at FF) | `scripts/rate_switch.py` |
| scan shift | every chain shifts | routed slice: 2 chains of 1,647 flops, no wrong bit; top not run | `scripts/scan_shift.py` |
| reset, four-state | no control output unknown | routed slice: none unknown; top not run | `scripts/reset_sim.py` |
| cells, slice | about 28,000 | 51,165 synthesized, 52,952 routed | `slice_signoff` |
| coverage, lines and branches | 90% | top 98.8% and 97.7%, slice 100% and 100% | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | `signoff --only mutants` |

Closed in this pass: scan stitching at both levels (two slice chains of 1,647
flops, eight top segments with 13 lockup latches), the clock trees of both
levels, the slice's routing with no router violation, its GDS, its hand-off
views (netlist, SPEF, DEF, the resolved SDC of each mode, the pin order and
the timing views at SS, TT and FF), and its sign-off checks gatesim, equiv,
rtl, structure, crossings, placement, grid, power, ir, corners, parasitics,
sdc, constrained, exceptions, bench, coverage and mutants.

Open, with figures in `signoff/pending` and the run records:
- the slice's routing and DRC faults (corner spacing, minimum area, via
  enclosure on M2 to M5), which the router does not check;
- 3 wires of the slice missing from its GDS;
- shift hold on the slice's reset input, the reset synchronizer's clock slew,
  and port buffers on six slice ports;
- the slice's insertion delay (368 ps against 350 ps);
- the top's detailed route (12 nets at the SRAM pins find no path), its
  repair after global routing, and then its GDS and whole sign-off run;
- the ECO stage, whose first round reopened every net of the slice;
- the project's own simulations on the top (scan shift, four-state reset,
  rate switch on the routed netlist) and flat timing across the hierarchy,
  which need the routed top;
- the cell count, about twice the specification's estimate at every tap
  count (the locked size limit still holds).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, implementation, model, testbench, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | the project's simulation model of `fakeram_256x128` (plain write) |
| `model/` | bit-exact reference model and the generator of the bench vectors |
| `tests/cases/` | bench vectors generated by `model/gen_cases.py` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func_25g`, `func_12g5`, `shift`) |
| `flow/` | Tcl flow with Python helpers, per-level setup, floorplan, power grid, scan, clock, routing and ECO scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks and the tap-count bench script |
| `runs/` | run table and run records with layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses Yosys (with `read_slang`),
OpenROAD and OpenSTA, KLayout with the Python of `$PYTHON_EXE` (to stream
GDS), Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, used in place. Where the sign-off tool leaves something out,
the project's own scripts measure it (`make own-checks`).

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` with an empty HOME |
| `make ci` | the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through global placement with its checks, and `signoff run --early` at both levels (about 40 minutes on this machine) |
| `make` | both levels to GDS, with reports, the slice's timing views and the floorplan checks |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `make own-checks` | the project's own checks on the built results |
| `bash scripts/run_bench.sh 3 4 5 6 7` | the bench at every allowed `LINEAR_TAPS` |
| `make sweep` | synthesis of both levels at every allowed `LINEAR_TAPS` |

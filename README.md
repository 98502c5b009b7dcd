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

![routed manama_eq, run top_route](runs/top_route_final.png)

## Status

The design is **not signed off**. This pass rebuilt both levels from their
placement repair with ports buffered first, spare cells, hold repair in
every mode, the clock muxes placed beside the clock pins, the MAC pins
moved, and an ECO stage that swaps the cells of short setup paths to SLVT.
Both levels are routed with no router violation, streamed to GDS and had a
whole sign-off run in `func_25g`, `func_12g5` and `shift` (runs
`slice_closure` and `top_closure`, recorded in `runs/signoff.csv`). Every
miss stands in `signoff/pending` with its figure and cause.

- `eq_slice`: `SIGNOFF OPEN`, 25 checks passed. Slack passes in every mode and corner
  (setup +3.5 ps at SS in `func_25g`, hold +1.1 ps at FF). Open: slew at
  three `coef_e6_reg` D pins that port buffers drive from 142 um away
  (395 ps at SS against 320), and 126 ps of clock slew at TT (against 60)
  at the reset synchronizer's two flops.
- `manama_eq`: `SIGNOFF FAIL`, 25 checks passed (DRC, LVS, routing, clocks, IR drop, power, equivalence, gate-level simulation, crossings, SDC, mutants and coverage among them). Setup passes in every mode and corner
  (+64.3 ps at SS in `func_25g` after the ECO). Open: hold at FF by up to
  13 ps (53 endpoints into `u_lms/coef_value_reg`) and in shift by up to
  15 ps (67 endpoints at FF), and levels (the slice is not signed off).
  Failed, and listed after the run: slew on the `test_mode` net's
  wire-buffer chain and on the AHB outputs, and the 8 `scan_out` pins,
  unconstrained in shift behind their new gates.

The figures below come from the build of commit ef9e739 (flow) on the RTL
of the freeze, with the runs named in the table (records in `runs/`).
Figures of earlier runs name those runs.

RTL freeze is declared at commit bcaff6c. Later RTL changes need a reason
from a report, a review or a failing test. No RTL changed after the freeze:
the review cases S2 to S6 were shown on the design as it stands (design
review, cases S2 to S6), and none failed.

The first synthesis put every allowed tap count near twice the estimated
cell count, so the design uses three taps, the value nearest the estimate.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput, 25G | 24 symbols a cycle | 24.000 | bench `test=workload` |
| throughput, 12.5G | 24 symbols a cycle | 24.000 | bench `test=workload +rate=12g5` |
| latency, ADC word to soft decision | at most 12 cycles | 10 | bench `test=workload` |
| training loop, error sign to updated coefficient | at most 8 cycles | 4 | bench `test=training` |
| training convergence (R1) | mean error under a tenth of the first word's | 304 to 14 (0.046) over 400 words | model test, bench `test=training` |
| setup, slice, routed, with OCV | met in every mode and corner | func_25g +3.5 ps at SS, +172 ps at TT, +216 ps at FF; func_12g5 +81 ps and shift +69 ps at SS | `slice_closure` |
| hold, slice, routed | met in every mode and corner | +29.8 / +14.6 / +1.1 ps at SS / TT / FF in every mode | `slice_closure` |
| setup, top, routed | met in every mode and corner | func_25g +63.6 ps at SS, +253 ps at TT, +306 ps at FF; func_12g5 +44 ps and shift +28 ps at SS (after the ECO; -48.4 ps at SS before it) | `top_closure` |
| hold, top, routed | met in every mode and corner | +26.9 / +11.7 ps at SS / TT and **-12.9 ps at FF** in the functional modes (53 endpoints); shift **-9.8 / -10.9 / -14.6 ps** at SS / TT / FF (8, 6 and 67 endpoints) | `top_closure` |
| outline, slice | at most 10,700 um2 | 230.958 x 46.170 um, 10,663 um2 | `slice_closure` |
| outline, top | at most 58,500 um2, about 3:2 | 293.598 x 197.100 um, 57,868 um2 (1.49 to 1) | `top_closure` |
| slice utilization | 62% | 62.0% at floorplan, 67.2% routed | `slice_closure`, `scripts/check_floorplan.py` |
| top channels | at most 10 um | 1.35, 3.51 and 1.35 um, routed | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells | slice 22.8%, top 10.3%, routed | `scripts/slvt_share.py` |
| insertion delay, slice | at most 350 ps | **363.9 ps** at SS (a gradient register), mean 331.1 ps | `scripts/clock_tree.py` |
| skew, slice | at most 80 ps | 63.6 ps at SS | `scripts/clock_tree.py` |
| insertion delay, block pin to flop | at most 600 ps | 505.2 ps at SS (a top rx register), mean 411.7 ps; slices 363.9 ps inside | `scripts/clock_tree.py` |
| port registers across the hierarchy | within 100 ps | **133.8 ps** at SS in func_25g (the top's `u_lms/coef_value_reg`, which feed the slices) | `scripts/clock_tree.py` |
| flat timing across both levels | met | setup met in every mode (+3.5 ps at SS in func_25g); hold **-12.9 ps** at FF in the functional modes and **-9.0 / -14.6 ps** at SS / FF in shift, on the top's own paths; paths across the hierarchy keep +12.1 ps and more | `scripts/flat_timing.py` |
| clock slew at TT | at most 60 ps | slice **126 ps** at the reset synchronizer; top within 60 ps (clocks check passed, port registers within 48 ps of their mean) | `slice_closure`, `top_closure` |
| hold buffers | a figure of each run | slice 1,099, top 2,392 | `slice_closure`, `top_closure` |
| spare cells | about 1% of the cells | slice 480 (0.9%), top 210 (1.2% of its own cells) | `slice_closure`, `top_closure` |
| layers | slice M1-M6, top to M7, M8-M9 power | slice routed on M2 to M6, top on M2 to M7 | `slice_closure`, `top_closure` |
| static IR drop | slice 0.5%, top 1.5% | slice 0.28%, top 0.73% | `slice_closure`, `top_closure` |
| power | - | slice 10.87 mW at TT, 2.32 mW of it in the clock tree; top 20.4 mW at TT, of which the SRAMs 11.8 mW as their views state and the top's clock trees 4.1 mW | `slice_closure`, `top_closure` |
| rate switch | within 64 rx_slow cycles, no phase under 450 ps | routed slice and top: at most 4.0 cycles; shortest phase 467 ps at SS and 477 ps at FF | `scripts/rate_switch.py` |
| scan shift | every chain shifts | routed slice: 2 chains of 1,647 flops; routed top: 8 chains of 2,007 or 2,008 through 13 lockup latches; no wrong bit | `scripts/scan_shift.py` |
| reset, four-state | no control output unknown | routed slice and routed top: none unknown | `scripts/reset_sim.py` |
| cells, slice | about 28,000 | 51,165 synthesized, 53,686 routed | `slice_closure` |
| coverage, lines and branches | 90% | top 99.8% and 99.5%, slice 100% and 100% | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 20 of 20, slice 28 of 30 and 18 of 20 | `signoff` mutants |

Closed in this pass: hold repair in every mode (the shift misses of run
`top_route` at the handshake registers, AHB inputs and `scan_in`, 113 to
202 endpoints, are down to 67 endpoints of at most 15 ps at FF), the
slice's `scan_in` slew (the delay cells are gone), the top's `test_mode`
buffer tree at its pin and the port buffers ahead of every hold buffer,
the top's `scan_out` pins (gated by `scan_en` beside each pin, so the
functional modes see constants and the flow's `check` stage passes), the
top's clock muxes and its port registers (within 40 ps of their mean), the
block pin to flop insertion across the hierarchy, the top's setup, the
training-loop figure, the review cases S2 to S6, the top's surviving
mutant, and the hand-off views of the top as a hard macro.

Open, with figures in `signoff/pending` and the run records:
- the slice's slew at three port-fed D pins and its reset synchronizer's
  clock slew (both were absent from the routing estimates; the previous
  pass's ECO leaf buffer for the synchronizer was dropped in this pass);
- the slice's insertion delay, 363.9 ps against 350 ps;
- the top's hold at FF and in shift (routes longer than the global
  route's estimate by more than the 10 ps margin), and an ECO hold repair
  that stopped in its incremental global route;
- the top's `test_mode` wire-buffer chain and the AHB outputs' slew, the
  latter since the AHB pins stand about 100 um west of the AHB logic now
  that the MAC pins hold the east end of the north edge;
- a preamble that starts after symbol 0 of its first word is outside the
  specification; the design then trains on noise and writes the worse row
  back (design review, case S2);
- staged AHB writes during an rx reset pass while a caught commit's
  request is still up; the data are right, and the interface description
  does not settle which behaviour is intended (testbench manual, limits);
- the power analysis's line on the SRAMs' share of the top's sign-off
  power reads negative on this build, since it takes that figure to hold
  the slices; its totals (58.1 mW at 25G, 23% in the clock trees) do not
  use that line (record `analysis_power`);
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
| `make check-handoff` | each view checked to exist, LEF pins against the netlist, and each corner's Liberty against the level's own timing |
| `make analyses` | the specification's analyses (IR drop across the levels, buses, mux synchronizers, power, fixed loops) on the built levels |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `make own-checks` | the project's own checks on the built results |
| `bash scripts/run_bench.sh 3 4 5 6 7` | the bench at every allowed `LINEAR_TAPS` |
| `make sweep` | synthesis of both levels at every allowed `LINEAR_TAPS` |

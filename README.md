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

![routed manama_eq, run top_repair](runs/top_repair.png)

## Status

`eq_slice` is **signed off**: its whole sign-off run ended `SIGNOFF PASS`
(27 checks passed, run `slice_repair`, built by the flow of commit
2e3e0bc). The top `manama_eq` is **not signed off**. Its whole run
(run `top_repair`, flow of commit b779be1) ended `SIGNOFF FAIL` with 26
checks passed, setup and hold among them in every mode and corner. Both
levels are recorded in `runs/signoff.csv`, and every miss stands in
`signoff/pending` with its figure and cause.

- `eq_slice`: `SIGNOFF PASS`. Setup +3.5 ps at SS in `func_25g`, hold
  +1.1 ps at FF, worst slew 285.8 ps at SS (limit 320), clock-pin slew
  51.1 ps at TT (limit 60). The ECO stage put repeaters on the three
  port-fed nets that the extracted routes showed over the slew limit, and
  a leaf buffer halfway to the reset synchronizer.
- `manama_eq`: `SIGNOFF FAIL`. Setup +37.9 ps at SS and hold +7.8 ps at FF,
  the `scan_out` pins constrained in shift, DRC, LVS, routing, IR drop
  (1.38%) and the slice's verdict (levels) passed. Failed: port skew on
  `rx_fast` at SS, 49.0 ps against 48.2 ps (16 of 288 port registers), and
  the levels check, on a pending row that was written while the slice's
  run was still going and is gone now. Open: slew on two `cfg_target`
  drivers beside the slices (379 and 325 ps at SS). A second ECO of the
  ECO stage now in the flow (the driver moved to its SLVT twin where no
  repeater fits) cleared that slew in the flow's extraction and had no
  sign-off run.

The figures below come from the builds of runs `slice_repair` (flow of
commit 2e3e0bc) and `top_repair` (flow of commit b779be1, first ECO) on
the RTL of the freeze, with the runs named in the table (records in
`runs/`). Figures of earlier runs name those runs.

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
| setup, slice, routed, with OCV | met in every mode and corner | func_25g +3.5 ps at SS, +171 ps at TT, +216 ps at FF; func_12g5 +81 ps and shift +69 ps at SS | `slice_repair` |
| hold, slice, routed | met in every mode and corner | +29.9 / +14.7 / +1.1 ps at SS / TT / FF in every mode | `slice_repair` |
| setup, top, routed | met in every mode and corner | func_25g +37.9 ps at SS, +239 ps at TT, +297 ps at FF; func_12g5 +151 ps and shift +38 ps at SS | `top_repair` |
| hold, top, routed | met in every mode and corner | +47.5 / +29.0 / +7.8 ps at SS / TT / FF in every mode | `top_repair` |
| outline, slice | at most 10,700 um2 | 230.958 x 46.170 um, 10,663 um2 | `slice_repair` |
| outline, top | at most 58,500 um2, about 3:2 | 293.598 x 197.100 um, 57,868 um2 (1.49 to 1) | `top_repair` |
| slice utilization | 62% | 62.0% at floorplan, 67.2% routed | `slice_repair`, `scripts/check_floorplan.py` |
| top channels | at most 10 um | 1.35, 3.51 and 1.35 um, routed | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells | slice 22.8%, top 8.7%, routed | `scripts/slvt_share.py` |
| insertion delay, slice | at most 350 ps | **363.9 ps** at SS (a gradient register), mean 331.2 ps | `scripts/clock_tree.py` |
| skew, slice | at most 80 ps | 66.6 ps at SS | `scripts/clock_tree.py` |
| insertion delay, block pin to flop | at most 600 ps | 452.3 ps at SS (a slice register), mean 405.1 ps; the top's own rx registers 351.3 to 434.6 ps | `scripts/clock_tree.py` |
| port registers across the hierarchy | within 100 ps | 81.0 ps at SS in func_25g (354.6 to 435.6 ps) | `scripts/clock_tree.py` |
| flat timing across both levels | met | setup met in every mode (+3.5 ps at SS in func_25g, inside the slice); hold +1.1 ps at FF in the functional modes and +32.1 / +7.5 ps at SS / FF in shift; paths across the hierarchy keep +27.3 ps and more | `scripts/flat_timing.py` |
| clock slew at TT | at most 60 ps | slice 51.1 ps, top 21.6 ps | `slice_repair`, `top_repair` |
| hold buffers | a figure of each run | slice 1,099, top 5,187 (2,392 in `top_closure`, with 10 ps of hold margin after the global route in place of 25) | `slice_repair`, `top_repair` |
| spare cells | about 1% of the cells | slice 480 (0.9%), top 210 (1.1% of its own cells) | `slice_repair`, `top_repair` |
| layers | slice M1-M6, top to M7, M8-M9 power | slice routed on M2 to M6, top on M2 to M7 | `slice_repair`, `top_repair` |
| static IR drop | slice 0.5%, top 1.5% | slice 0.25%, top 1.38% with the slices' own power | `slice_repair`, `top_repair` |
| power | - | slice 10.87 mW at TT; top 64.0 mW at TT with the four slices, each at its own run's power | `slice_repair`, `top_repair` |
| rate switch | within 64 rx_slow cycles, no phase under 450 ps | routed slice and top: at most 4.0 cycles; shortest phase 467 ps at SS and 477 ps at FF | `scripts/rate_switch.py` |
| scan shift | every chain shifts | routed slice: 2 chains of 1,647 flops; routed top: 8 chains of 2,007 or 2,008 through 13 lockup latches; no wrong bit | `scripts/scan_shift.py` |
| reset, four-state | no control output unknown | routed slice and routed top: none unknown | `scripts/reset_sim.py` |
| cells, slice | about 28,000 | 51,165 synthesized, 53,690 routed | `slice_repair` |
| coverage, lines and branches | 90% | top 99.8% and 99.5%, slice 100% and 100% | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 20 of 20, slice 28 of 30 and 18 of 20 | `signoff` mutants |

Closed in the repair pass: the slice's sign-off (the port-fed slew and
the reset synchronizer's clock slew), the top's hold at FF and in shift
(25 ps of hold margin after the global route), the top's `scan_out` pins
in shift (a maximum delay from the slices' `scan_out` pins, with its
reason), the `test_mode` wire-buffer chain and the AHB outputs' slew (the
AHB pins now stand beside the MAC pins), and the port registers across
the hierarchy (81.0 ps against 100). The closure pass before it closed hold
repair in every mode, the port buffers, the clock muxes beside the clock
pins, the top's setup, the review cases S2 to S6 and the hand-off views of
the top.

Open, with figures in `signoff/pending` and the run records:
- the top's port skew on `rx_fast` at SS, 0.8 ps over its limit, since the
  clock stage's port-register move looked at the slice-facing registers
  too and moved 2 registers where it had moved 15;
- the slew of two `cfg_target` drivers at the top, which the ECO stage now
  treats (not yet signed off);
- the slice's insertion delay, 363.9 ps against 350 ps;
- the top's hold buffers, 5,187, which the 25 ps margin after the global
  route brought in;
- a preamble that starts after symbol 0 of its first word is outside the
  specification; the design then trains on noise and writes the worse row
  back (design review, case S2);
- staged AHB writes during an rx reset pass while a caught commit's
  request is still up; the data are right, and the interface description
  does not settle which behaviour is intended (testbench manual, limits);
- the cell count, about twice the specification's estimate at every tap
  count (the locked size limit still holds);
- release 1.0, which needs both levels to pass, `signoff run --release`
  and `make signoff` from a clean checkout.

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

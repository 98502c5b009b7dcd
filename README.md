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

![routed manama_eq, run top_release](runs/top_release.png)

## Status

Both levels are **signed off** on one build, the release build.
`make signoff` on a clean clone of commit 1f8cd4a with an empty build
folder built both levels from the committed files, signed each off, ran
the own checks and wrote the hand-off views, as one command: exit status
0 after 4 hours 10 minutes (record `release_1_0`). Its sign-off figures
equal, to the last digit, those of the first release build, which was
finished by hand after the top's clock stage stopped (runs
`slice_release` and `top_release`, flows of commits ecea875 and e05993e;
the later flow commits were made to leave those results as they were, and
the one-command run on the flow of commit 1f8cd4a shows that they do).
`signoff run --release` on the one-command build ended `SIGNOFF PASS` at
both levels (28 and 30 checks). Release 1.0 carries the tag `v1.0`. The figures below are those of that
build and of the one-command run alike.

- `eq_slice`: `SIGNOFF PASS`, 27 checks passed in the one-command run
  (26 in the first release build, whose clone had no lock folder beside
  it). Setup +6.9 ps at SS in `func_25g`, hold +1.0 ps
  at FF, worst slew 285.7 ps at SS (limit 320), clock-pin slew 41.2 ps at
  TT (limit 60). A second run with `--release` on the same build, with the
  lock folder beside the clone, ended `SIGNOFF PASS` with 28 checks (lock
  and record among them).
- `manama_eq`: `SIGNOFF PASS`, 29 checks passed, the slice's verdict
  (levels) and the lock among them. Setup +93.7 ps at SS in `func_25g`,
  hold +9.5 ps at FF, port skew on `rx_fast` 39.5 ps (limit 48.2), worst
  slew 307.8 ps at SS, clock-pin slew 40.8 ps at TT, static drop 1.38%.
  A second run with `--release` on the same build ended `SIGNOFF PASS`
  with 30 checks (the record check among them).

The slice's clock stage now connects the clock mux's gates to the clock
pins' own nets, without the tree builder's two buffers ahead of them, which
took about 30 ps off every register's clock: the slice's insertion delay is
332.6 ps against 350 ps (363.9 ps in the earlier signed-off build of runs
`slice_final` and `top_final`). `make own-checks` on the two routed levels
of the release build: 8 passed, 0 missed. Both sign-off runs are recorded
in `runs/signoff.csv`; the one-command run wrote the same file again.

The figures below come from the release build, runs `slice_release` and
`top_release`, with the runs named in the table (records in `runs/`).
Figures of earlier runs name those runs. The specification's analyses
(`make analyses`) passed on the release build as well (5 passed, 0 failed,
record `release_1_0`); their own records give the figures of the build of
runs `slice_final` and `top_final`.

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
| setup, slice, routed, with OCV | met in every mode and corner | func_25g +6.9 ps at SS, +194 ps at TT, +234 ps at FF; func_12g5 +109 ps and shift +46 ps (the mux's clock-gating check) at SS | `slice_release` |
| hold, slice, routed | met in every mode and corner | +30.7 / +15.0 / +1.0 ps at SS / TT / FF in every mode | `slice_release` |
| setup, top, routed | met in every mode and corner | func_25g +93.7 ps at SS, +223 ps at TT, +286 ps at FF; func_12g5 +163 ps and shift +20.7 ps (the mux's clock-gating check) at SS | `top_release` |
| hold, top, routed | met in every mode and corner | +41.4 / +27.4 / +9.5 ps at SS / TT / FF in every mode | `top_release` |
| outline, slice | at most 10,700 um2 | 230.958 x 46.170 um, 10,663 um2 | `slice_release` |
| outline, top | at most 58,500 um2, about 3:2 | 293.598 x 197.100 um, 57,868 um2 (1.49 to 1) | `top_release` |
| slice utilization | 62% | 62.0% at floorplan, 67.2% routed | `slice_release`, `scripts/check_floorplan.py` |
| top channels | at most 10 um | 1.35, 3.51 and 1.35 um, routed | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells | slice 22.9%, top 8.7%, routed | `slice_release`, `top_release`, `scripts/slvt_share.py` |
| insertion delay, slice | at most 350 ps | 332.6 ps at SS (a gradient register), mean 299.3 ps | `slice_release`, `scripts/clock_tree.py` |
| skew, slice | at most 80 ps | 64.9 ps at SS | `slice_release`, `scripts/clock_tree.py` |
| insertion delay, block pin to flop | at most 600 ps | 431.1 ps at SS (a top register), mean 374.5 ps; the slices' registers 341.4 to 420.2 ps | `top_release`, `scripts/clock_tree.py` |
| port registers across the hierarchy | within 100 ps in both functional modes | 75.7 ps at SS in func_25g (330.7 to 406.5 ps); shift, not a target, 113.5 ps at SS | `top_release`, `scripts/clock_tree.py` |
| flat timing across both levels | met | setup met in every mode (+6.9 ps at SS in func_25g, inside the slice); hold +1.0 ps at FF in the functional modes and +25.0 / +4.1 ps at SS / FF in shift; paths across the hierarchy keep +34.3 ps and more | `top_release`, `scripts/flat_timing.py` |
| clock slew at TT | at most 60 ps | slice 41.2 ps, top 40.8 ps | `slice_release`, `top_release` |
| hold buffers | a figure of each run | slice 1,092, top 5,595 (5,323 in `top_final`; 2,392 in `top_closure`, with 10 ps of hold margin after the global route in place of 25) | `slice_release`, `top_release` |
| spare cells | about 1% of the cells | slice 480 (0.9%), top 210 (1.1% of its own cells), tie cells not counted | `slice_final`, `top_final` (the release build's spare lists have as many lines) |
| layers | slice M1-M6, top to M7, M8-M9 power | slice routed on M2 to M6, top on M2 to M7 | `slice_release`, `top_release` |
| static IR drop | slice 0.5%, top 1.5% | slice 0.23%, top 1.38% with the slices' own power | `slice_release`, `top_release` |
| power | - | slice 10.84 mW at TT; top 64.0 mW at TT with the four slices, each at its own run's power | `slice_release`, `top_release` |
| rate switch | within 64 rx_slow cycles, no phase under 450 ps | routed slice and top: at most 4.0 cycles; shortest phase 467 ps at SS and 477 ps at FF | `top_release`, `scripts/rate_switch.py` |
| scan shift | every chain shifts | routed slice: 2 chains of 1,647 flops; routed top: 8 chains of 2,007 or 2,008 through 13 lockup latches; no wrong bit | `top_release`, `scripts/scan_shift.py` |
| reset, four-state | no control output unknown | routed slice and routed top: none unknown | `top_release`, `scripts/reset_sim.py` |
| cells, slice | about 28,000 | 51,165 synthesized, 53,677 routed | `slice_release` |
| coverage, lines and branches | 90% | top 99.8% and 99.5%, slice 100% and 100% | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 20 of 20, slice 28 of 30 and 18 of 20 | `signoff` mutants |

Closed in the release build (runs `slice_release` and `top_release`): the
slice's insertion delay (332.6 ps against 350 ps; the clock mux's gates now
take the clock pins' own nets), with the top's clock-pin slew (40.8 ps at
TT) and hold at FF (+9.5 ps) better than before. The final build before it
closed the top's port skew on `rx_fast` and the slew of the `cfg_target`
drivers, the repair pass the slice's sign-off, the top's hold at FF and in
shift, the top's `scan_out` pins in shift, the `test_mode` wire-buffer chain
and the AHB outputs' slew, and the closure pass hold repair in every mode,
the port buffers, the clock muxes beside the clock pins, the top's setup,
the review cases S2 to S6 and the hand-off views of the top.

Open, with figures in the run records:
- the top's hold buffers, 5,595, which the 25 ps margin after the global
  route brings in;
- weaknesses with little margin: hold +1.0 ps at FF in the slice (flat hold
  +1.0 ps) and +9.5 ps at the top; the top's worst slew at SS, 307.8 ps of
  320 ps; its port skew on `rx_fast`, 39.5 ps of 48.2 ps; in `shift`, the
  clock-gating setup check at the top's mux gate, +20.7 ps at SS (+46.4 ps
  in the slice, 69.0 ps before its clock pins' buffers were taken out);
- the top's global route keeps 15% of each layer back, not 25%: with 25%
  the gcells at slice 0's north-east corner overflowed after hold repair
  (record `top_release`), a spot that a floorplan change (the AHB pins, or
  a keep-out in the strip above slice 0) would relieve;
- the port-register spread across the hierarchy in `shift`, 113.5 ps at SS,
  which the specification does not bound (its skew targets are for the
  functional modes) and which `scripts/clock_tree.py` prints unjudged;
- a preamble that starts after symbol 0 of its first word is outside the
  specification; the design then trains on noise and writes the worse row
  back (design review, case S2);
- staged AHB writes during an rx reset pass while a caught commit's
  request is still up; the data are right, and the interface description
  does not settle which behaviour is intended (testbench manual, limits);
- the cell count, about twice the specification's estimate at every tap
  count (the locked size limit still holds);
- the analysis records give the figures of the build of runs
  `slice_final` and `top_final`; on the release build, `make analyses`
  passed (record `release_1_0`), and its figures there are in that record
  only.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, implementation, model, testbench, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | the project's simulation model of `fakeram_256x128` (plain write) |
| `model/` | bit-exact reference model and the generator of the bench vectors |
| `tests/cases/` | bench vectors generated by `model/gen_cases.py`; locked as released in 1.0 |
| `tb/` | self-checking top-level testbench; locked as released in 1.0 (the sign-off's lock check compares it) |
| `constraints/` | SDC by level and mode (`func_25g`, `func_12g5`, `shift`) |
| `flow/` | Tcl flow with Python helpers; per level the setup (`setup.tcl`), the clock-tree plan (`clock.tcl`), the ECO settings (`eco.tcl`), floorplan, pins and power grid |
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
| `make ci` | the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through global placement with its checks, and `signoff run --early` at both levels (80 minutes on this machine, on commit d91db42, beside a flow run) |
| `make` | both levels to GDS, with reports, the slice's timing views and the floorplan checks |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make check-handoff` | each view checked to exist, LEF pins against the netlist, and each corner's Liberty against the level's own timing |
| `make analyses` | the specification's analyses (IR drop across the levels, buses, mux synchronizers, power, fixed loops) on the built levels |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run --record` on each level (the slice's beside the top's flow) and the project's own checks and hand-off views beside the top's sign-off |
| `make own-checks` | the project's own checks on the built results |
| `make hold-buffers` | where the top's hold buffers come from: each one's stage, path, mode, skew and slack, and the global route's estimate of its slack against the extraction |
| `bash scripts/run_bench.sh 3 4 5 6 7` | the bench at every allowed `LINEAR_TAPS` |
| `make sweep` | synthesis of both levels at every allowed `LINEAR_TAPS` |

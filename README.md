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

![routed manama_eq, build C of run top_hold_recovery, which the release 1.1 build equals](runs/top_hold_recovery.png)

## Status

Release 1.2 is in progress and not signed off. It adds `TRAIN_CFG.hold`
(bit 28; specification, section Coefficient hold) as a metal-only change on
release 1.1's routed top, on its spare cells, in `eco/hold` (`make eco`,
record `eco_hold`). TRAIN_CFG[28] is no longer ignored: software that wrote
ones to TRAIN_CFG[31:28] must write 0 to bit 28. The change costs the masks
M1 to M5 and V1 to V4; M6 to M9, the cells, their places, the pins, the
outline and the clock tree (but for the new register's leaf) are release
1.1's, and 12 of the 210 spares are used. On the development build its
sign-off in the patched copy passed 28 checks (frozen, equiv, rtl,
gatesim, bench, coverage, mutants, slack, routing, DRC and LVS among them)
and failed `levels` and `record`, whose fixes (the slice's sign-off run
again in the copy, `--record`) are in `make signoff-eco` but were not run
through the change's sign-off again. A `make signoff` on a clean clone of
commit a23b2fc (2 h 59 min) gave `SIGNOFF PASS` for the slice (27) and the
top (29), own checks 8 of 8 on the base and on the changed top, and the
change's sign-off 28 passed with `levels` failed; that run predates the
`levels` fix. The `--release` runs, `make analyses` and `make
check-handoff` on the changed top, and CI's time on the release commit are
open. The slice's build and views, and the base's sign-off, are release
1.1's, and release 1.1 stays buildable from its commit.

Release 1.1 is commit 9bcf6e2 as built; the commits after it add records
and documents. Both levels are **signed off** on one build: `make signoff`
on a clean clone of commit 9bcf6e2 with an empty build folder built both
levels from the committed files, signed each off, ran the own checks and
wrote the hand-off views, as one command: exit status 0 after 2 hours 14
minutes (record `release_1_1`). On that build, `make analyses` passed 5 of
5, `make check-handoff` found 0 misses, and `signoff run --release` ended
`SIGNOFF PASS` at both levels, with 28 checks for the slice and 30 for the
top. Release 1.0 is commit f16fdf6
(record `release_1_0`); the repository keeps no tags.

What changed since release 1.0: the top's hold buffers were recovered at
their causes (runs `top_hold_sources` and `top_hold_recovery`): the scan
chains are ordered by clock gate and stitched again in the clock tree's
order after the tree, the SRAMs' clock comes from four levels above the
leaf through a strong buffer, the repairs after the global route keep a
10 ps hold margin set from the estimate's spread against the extraction
(25 ps before), and the ECO stage repairs hold on the extracted routes in
every mode. The top now holds 1,400 hold buffers (5,595), its global route
keeps 25% of each layer back with no overflow (15% before), its own
standard-cell area is 2,351.6 um2 in the sign-off (2,651.4) and the
block's power at TT in `func_25g` 63.50 mW (64.01). Each level's
clock-tree plan and ECO settings now stand in `flow/LEVEL/clock.tcl` and
`flow/LEVEL/eco.tcl`. No RTL changed, and the testbench and its vectors
are locked as released in 1.0. The slice's build is release 1.0's: its
sign-off figures in `runs/signoff.csv` came out unchanged to the last digit.

- `eq_slice`: `SIGNOFF PASS`, 27 checks passed (28 with `--release`).
  Setup +6.9 ps at SS in `func_25g`, hold +1.0 ps at FF, worst slew
  285.7 ps at SS (limit 320), clock-pin slew 41.2 ps at TT (limit 60).
- `manama_eq`: `SIGNOFF PASS`, 29 checks passed, the slice's verdict
  (levels) and the lock among them (30 with `--release`). Setup +22.0 ps
  at SS in `func_25g`, hold +2.2 ps at FF (in `shift`, an ADC input; +4.2 ps in the functional
  modes), port skew on `rx_fast` 22.0 ps (limit 48.2), worst slew 308.1 ps
  at SS, clock-pin slew 26.8 ps at TT, static drop 1.38%.

The figures below come from the release 1.1 build (record `release_1_1`)
and, for the slice, from the release build of runs `slice_release`, which
it equals; figures of earlier runs name those runs.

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
| setup, top, routed | met in every mode and corner | func_25g +22.0 ps at SS, +276 ps at TT, +327 ps at FF; func_12g5 +194 ps and shift +28.6 ps (the mux's clock-gating check) at SS | `release_1_1` |
| hold, top, routed | met in every mode and corner | +32.7 / +17.2 ps at SS / TT in every mode; +4.2 ps at FF in the functional modes and +2.2 ps in shift | `release_1_1` |
| outline, slice | at most 10,700 um2 | 230.958 x 46.170 um, 10,663 um2 | `slice_release` |
| outline, top | at most 58,500 um2, about 3:2 | 293.598 x 197.100 um, 57,868 um2 (1.49 to 1) | `top_release` |
| slice utilization | 62% | 62.0% at floorplan, 67.2% routed | `slice_release`, `scripts/check_floorplan.py` |
| top channels | at most 10 um | 1.35, 3.51 and 1.35 um, routed | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells | slice 22.9%, top 10.8%, routed | `slice_release`, `release_1_1`, `scripts/slvt_share.py` |
| insertion delay, slice | at most 350 ps | 332.6 ps at SS (a gradient register), mean 299.3 ps | `slice_release`, `scripts/clock_tree.py` |
| skew, slice | at most 80 ps | 64.9 ps at SS | `slice_release`, `scripts/clock_tree.py` |
| insertion delay, block pin to flop | at most 600 ps | 439.7 ps at SS (a top register), mean 350.9 ps; the slices' registers 334.6 to 412.5 ps | `release_1_1`, `scripts/clock_tree.py` |
| port registers across the hierarchy | within 100 ps in both functional modes | 69.5 ps at SS in func_25g (327.9 to 397.3 ps), 69.9 ps in func_12g5; shift, not a target, 103.3 ps at SS | `release_1_1`, `scripts/clock_tree.py` |
| flat timing across both levels | met | setup met in every mode (+6.9 ps at SS in func_25g, inside the slice); hold +1.0 ps at FF in the functional modes and +31.7 / +1.3 ps at SS / FF in shift; paths across the hierarchy keep +22.4 ps and more | `release_1_1`, `scripts/flat_timing.py` |
| clock slew at TT | at most 60 ps | slice 41.2 ps, top 26.8 ps | `slice_release`, `release_1_1` |
| hold buffers | a figure of each run; top at most 2,800 in release 1.1 | slice 1,092, top 1,400 (5,595 in release 1.0): 798 at the tree, 274 in clock_hold, 35 after the global route, 164 in groute_hold, 129 in the ECO | `slice_release`, `release_1_1`, `top_hold_recovery` |
| spare cells | about 1% of the cells | slice 480 (0.9%), top 210 (1.1% of its own cells), tie cells not counted | `slice_final`, `top_final` (the release build's spare lists have as many lines) |
| layers | slice M1-M6, top to M7, M8-M9 power | slice routed on M2 to M6, top on M2 to M7, 25% of each layer kept back in the top's global route with no overflow | `slice_release`, `release_1_1` |
| static IR drop | slice 0.5%, top 1.5% | slice 0.23%, top 1.38% with the slices' own power | `slice_release`, `release_1_1` |
| power | below release 1.0's 64.01 mW in release 1.1 | slice 10.84 mW at TT; block 63.50 mW at TT in func_25g with the four slices, each at its own run's power | `slice_release`, `release_1_1` |
| rate switch | within 64 rx_slow cycles, no phase under 450 ps | routed slice and top: at most 4.0 cycles; shortest phase 467 ps at SS and 477 ps at FF | `release_1_1`, `scripts/rate_switch.py` |
| scan shift | every chain shifts | routed slice: 2 chains of 1,647 flops; routed top: 8 chains of 2,007 or 2,008 through 13 lockup latches; no wrong bit | `release_1_1`, `scripts/scan_shift.py` |
| reset, four-state | no control output unknown | routed slice and routed top: none unknown | `release_1_1`, `scripts/reset_sim.py` |
| cells, slice | about 28,000 | 51,165 synthesized, 53,677 routed | `slice_release` |
| coverage, lines and branches | 90% | top 99.8% and 99.5%, slice 100% and 100% | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 20 of 20, slice 28 of 30 and 18 of 20 | `signoff` mutants |

Closed in release 1.1 (records `top_hold_recovery` and `release_1_1`):
the top's hold buffers (1,400 against 5,595, target 2,800), its global
route with 25% of each layer kept back and no overflow, the congestion spot
at slice 0's north-east corner (it cleared with the buffers that crowded
it; the floorplan there is unchanged), the top's area and the block's
power below release 1.0's, the top's port skew on `rx_fast` (22.0 ps
against 39.5 ps), its clock-pin slew (26.8 ps against 40.8 ps), the shift
mux's clock-gating setup (+28.6 ps against +20.7 ps), and the analysis
records, which now give the release build's figures. Closed in release 1.0
(runs `slice_release` and `top_release`): the slice's insertion delay
(332.6 ps against 350 ps; the clock mux's gates take the clock pins' own
nets); earlier builds closed the top's port skew and `cfg_target` slew,
the slice's sign-off, the top's hold at FF and in shift, its `scan_out`
pins in shift, the `test_mode` wire-buffer chain, the AHB outputs' slew,
hold repair in every mode, the port buffers, the clock muxes beside the
clock pins, the top's setup, the review cases S2 to S6 and the hand-off
views of the top.

Open, with figures in the run records:
- hold margins: +1.0 ps at FF in the slice (flat hold +1.0 ps) and +2.2 ps
  at the top (in `shift`, an ADC input; +4.2 ps in the functional modes),
  against +9.5 ps at the top in release 1.0. The ECO's hold margin of 5 ps
  on the flow's own extraction gives it; 10 ps gave +6.8 ps of hold but
  cost the top's setup, +5.2 ps against +22.0 ps (build D of
  `top_hold_recovery`), so the release keeps 5 ps;
- the top's setup at SS in `func_25g`, +22.0 ps, against +93.7 ps in
  release 1.0; its worst slew at SS, 308.1 ps of 320 ps;
- 658 of the top's hold buffers sit on the ADC and MAC inputs, whose west
  column's capture registers are clocked late against the input delay's
  reference register (behind level-5 branch buffers in the channels
  between the slices), and 519 on paths into `u_ahb` needed in `shift`
  alone, where the AHB tree comes about 90 ps after the rx tree on
  `scan_clk`. A tree of its own for the west column and a balance of the
  two trees in shift are the fixes at the cause; neither was tried;
- the global route's estimate was measured against the extraction net by
  net (capacitance 0.93 and resistance 0.84 of the estimate, weighted, with
  a wide spread on short nets; run `top_hold_sources`) but its layers'
  values were not scaled: the hold margin after the global route was set
  from the spread of the hold slack instead;
- the port-register spread across the hierarchy in `shift`, 103.3 ps at SS,
  which the specification does not bound (its skew targets are for the
  functional modes) and which `scripts/clock_tree.py` prints unjudged;
- a preamble that starts after symbol 0 of its first word is outside the
  specification; the design then trains on noise and writes the worse row
  back (design review, case S2);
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
| `tb/` | self-checking top-level testbench, and the benches of the own checks (scan shift, reset, rate switch), which are locked (the sign-off's lock check compares them) |
| `constraints/` | SDC by level and mode (`func_25g`, `func_12g5`, `shift`) |
| `flow/` | Tcl flow with Python helpers; per level the setup (`setup.tcl`), the clock-tree plan (`clock.tcl`), the ECO settings (`eco.tcl`), floorplan, pins and power grid |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks and the tap-count bench script |
| `eco/` | metal-only changes on a routed top: the driver, the edit, routing and check scripts, and one folder a change (patch, mapping, settings); outside the build and CI, see Status |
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
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run --record` on each level, the project's own checks and the hand-off views |
| `make own-checks` | the project's own checks on the built results |
| `make hold-buffers` | where the top's hold buffers come from: each one's stage, path, mode, skew and slack, and the global route's estimate of its slack against the extraction |
| `bash scripts/run_bench.sh 3 4 5 6 7` | the bench at every allowed `LINEAR_TAPS` |
| `make sweep` | synthesis of both levels at every allowed `LINEAR_TAPS` |

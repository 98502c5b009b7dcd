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

The top carries two mends of its rx logic made after release 1.1 (commit
da8c4a7): the same-ONU refresh is now made when the write-back cycle is
also a first word, and an rx access's handshake completes its four phases
across an rx reset, so that no access takes another's acknowledge or data.
The testbench has a check for each that fails on the unmended RTL at both
rates. The top was laid out again from its RTL with release 1.1's flow,
settings, floorplan and constraints (record `top_rx_mends`), and the
slice's build and views are release 1.1's, its sign-off figures equal to
the last digit. Both levels are **signed off** on that build: `make
signoff` at commit 90fdc34 gave `SIGNOFF PASS` for the slice (27
checks) and the top (29 checks), the own checks passed 8 of 8, `make
check-handoff` found 0 misses and `make analyses` passed 5 of 5.
That build was made in the development folder, stage by stage, from the
committed files; no clean clone of this commit was built, and no
`--release` run was made on it.

`TRAIN_CFG.hold` (bit 28; specification, section Coefficient hold), planned
as release 1.2, is not in this top, which ignores TRAIN_CFG[28] as release
1.1 does. It was made as a metal-only change on release 1.1's routed top,
on its spare cells (record `eco_hold`); its scripts and mapping in `eco/`
run at commit 6398e19 (`make eco` there), where its sign-off passed 28
checks and failed `levels`. Its patch, `eco/hold/change.patch`, applies to
the current RTL and bench and so carries the two mends, but no mapping onto
this top's spares has been made, and the change is outside `make`, `make
signoff` and CI.

Release 1.1 is commit 9bcf6e2 as built, signed off at both levels by one
`make signoff` on a clean clone (2 hours 14 minutes, record `release_1_1`),
with `make analyses` 5 of 5, `make check-handoff` 0 misses and `signoff run
--release` passing at both levels. It recovered the top's hold buffers at
their causes (runs `top_hold_sources` and `top_hold_recovery`: 1,400 against
release 1.0's 5,595), kept 25% of each global-route layer back with no
overflow, and put each level's clock-tree plan and ECO settings in
`flow/LEVEL/clock.tcl` and `flow/LEVEL/eco.tcl`. Release 1.0 is commit
f16fdf6 (record `release_1_0`); the repository keeps no tags.

- `eq_slice`: `SIGNOFF PASS`, 27 checks passed. Setup +6.9 ps at SS in
  `func_25g`, hold +1.0 ps at FF, worst slew 285.7 ps at SS (limit 320),
  clock-pin slew 41.2 ps at TT (limit 60).
- `manama_eq`: `SIGNOFF PASS`, 29 checks passed, the slice's verdict
  (levels) and the lock among them. Setup +14.3 ps at SS (the shift mux's
  clock-gating check; +91.0 ps in `func_25g`), hold +2.2 ps at FF (in
  `shift`, an ADC input; +4.9 ps in the functional modes), port skew on
  `rx_fast` 29.5 ps (limit 48.2), worst slew 288.0 ps at SS, clock-pin slew
  35.7 ps at TT, static drop 1.38%.

The figures below come from the build of run `top_rx_mends` and, for the
slice, from the release build of runs `slice_release`, which it equals;
figures of earlier runs name those runs.

RTL freeze is declared at commit bcaff6c. Later RTL changes need a reason
from a report, a review or a failing test. The two rx mends (commit
da8c4a7) are the only RTL changes after the freeze, each with a failing
test of the bench; the review cases S2 to S6 were shown on the design as
it stood at release 1.1 (design review, cases S2 to S6), and none failed.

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
| setup, top, routed | met in every mode and corner | func_25g +91.0 ps at SS, +277 ps at TT, +326 ps at FF; func_12g5 +176 ps and shift +14.3 ps (the mux's clock-gating check) at SS | `top_rx_mends` |
| hold, top, routed | met in every mode and corner | +33.1 / +17.7 ps at SS / TT in every mode; +4.9 ps at FF in the functional modes and +2.2 ps in shift | `top_rx_mends` |
| outline, slice | at most 10,700 um2 | 230.958 x 46.170 um, 10,663 um2 | `slice_release` |
| outline, top | at most 58,500 um2, about 3:2 | 293.598 x 197.100 um, 57,868 um2 (1.49 to 1) | `top_release` |
| slice utilization | 62% | 62.0% at floorplan, 67.2% routed | `slice_release`, `scripts/check_floorplan.py` |
| top channels | at most 10 um | 1.35, 3.51 and 1.35 um, routed | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells | slice 22.9%, top 11.1%, routed | `slice_release`, `top_rx_mends`, `scripts/slvt_share.py` |
| insertion delay, slice | at most 350 ps | 332.6 ps at SS (a gradient register), mean 299.3 ps | `slice_release`, `scripts/clock_tree.py` |
| skew, slice | at most 80 ps | 64.9 ps at SS | `slice_release`, `scripts/clock_tree.py` |
| insertion delay, block pin to flop | at most 600 ps | 417.3 ps at SS (a register of slice 3), mean 371.2 ps; the top's registers 325.1 to 414.3 ps, the slices' 337.2 to 417.3 ps | `top_rx_mends`, `scripts/clock_tree.py` |
| port registers across the hierarchy | within 100 ps in both functional modes | 85.5 ps at SS in func_25g (325.7 to 411.2 ps), 85.5 ps in func_12g5; shift, not a target, 111.8 ps at SS | `top_rx_mends`, `scripts/clock_tree.py` |
| flat timing across both levels | met | setup met in every mode (+6.9 ps at SS in func_25g, inside the slice); hold +1.0 ps at FF in the functional modes and +27.6 / +1.3 ps at SS / FF in shift; paths across the hierarchy keep +16.1 ps and more | `top_rx_mends`, `scripts/flat_timing.py` |
| clock slew at TT | at most 60 ps | slice 41.2 ps, top 35.7 ps | `slice_release`, `top_rx_mends` |
| hold buffers | a figure of each run; top at most 2,800 from release 1.1 on | slice 1,092, top 1,374 (1,400 in release 1.1, 5,595 in release 1.0): 897 at the tree, 257 in clock_hold, 78 after the global route, 91 in groute_hold, 51 in the ECO | `slice_release`, `top_rx_mends` |
| spare cells | about 1% of the cells | slice 480 (0.9%), top 210 (1.1% of its own cells), tie cells not counted | `slice_final`, `top_final` (the release build's spare lists have as many lines) |
| layers | slice M1-M6, top to M7, M8-M9 power | slice routed on M2 to M6, top on M2 to M7, 25% of each layer kept back in the top's global route with no overflow | `slice_release`, `top_rx_mends` |
| static IR drop | slice 0.5%, top 1.5% | slice 0.23%, top 1.38% with the slices' own power | `slice_release`, `top_rx_mends` |
| power | below release 1.0's 64.01 mW from release 1.1 on | slice 10.84 mW at TT; block 63.54 mW at TT in func_25g with the four slices, each at its own run's power | `slice_release`, `top_rx_mends` |
| rate switch | within 64 rx_slow cycles, no phase under 450 ps | routed slice and top: at most 4.0 cycles; shortest phase 466 ps at SS and 477 ps at FF | `top_rx_mends`, `scripts/rate_switch.py` |
| scan shift | every chain shifts | routed slice: 2 chains of 1,647 flops; routed top: 8 chains of 2,007 or 2,008 through 13 lockup latches; no wrong bit | `top_rx_mends`, `scripts/scan_shift.py` |
| reset, four-state | no control output unknown | routed slice and routed top: none unknown | `top_rx_mends`, `scripts/reset_sim.py` |
| cells, slice | about 28,000 | 51,165 synthesized, 53,677 routed | `slice_release` |
| coverage, lines and branches | 90% | top 99.8% and 99.1%, slice 100% and 100% | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 20 of 20, slice 28 of 30 and 18 of 20 | `signoff` mutants |

Closed after release 1.1 (record `top_rx_mends`): the same-ONU refresh lost
when the write-back cycle is a first word, and rx accesses that took each
other's acknowledge after an rx reset, each with a check of the bench at
both rates; and the documents now settle rx accesses near an rx reset, the
minimum `rx_rst_n` pulse, the two resets' overlap, the EVENTS latency and
the fall of STATUS[9]. Closed in release 1.1 (records `top_hold_recovery`
and `release_1_1`):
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
  at the top (in `shift`, an ADC input; +4.9 ps in the functional modes),
  against +9.5 ps at the top in release 1.0. The ECO's hold margin of 5 ps
  on the flow's own extraction gives it; 10 ps gave +6.8 ps of hold but
  cost the top's setup, +5.2 ps against +22.0 ps on release 1.1's layout
  (build D of `top_hold_recovery`), so the flow keeps 5 ps;
- the top's least setup slack, +14.3 ps at SS at the shift mux's
  clock-gating check (+28.6 ps in release 1.1; +91.0 ps in `func_25g`,
  against +22.0 ps), and its port-register spread across the hierarchy,
  85.5 ps of 100 ps (69.5 ps in release 1.1), whose causes in the new tree
  were not analysed (run `top_rx_mends`);
- in release 1.1's build (run `top_hold_sources`), 658 of the top's hold buffers sit on the ADC and MAC inputs, whose west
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
- the port-register spread across the hierarchy in `shift`, 111.8 ps at SS,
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
| `make ci` | the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through global placement with its checks, and `signoff run --early` at both levels (59 minutes on this machine, on commit 209a164, beside sign-off runs) |
| `make` | both levels to GDS, with reports, the slice's timing views and the floorplan checks |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make check-handoff` | each view checked to exist, LEF pins against the netlist, and each corner's Liberty against the level's own timing |
| `make analyses` | the specification's analyses (IR drop across the levels, buses, mux synchronizers, power, fixed loops) on the built levels |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run --record` on each level, the project's own checks and the hand-off views |
| `make own-checks` | the project's own checks on the built results |
| `make hold-buffers` | where the top's hold buffers come from: each one's stage, path, mode, skew and slack, and the global route's estimate of its slack against the extraction |
| `bash scripts/run_bench.sh 3 4 5 6 7` | the bench at every allowed `LINEAR_TAPS` |
| `make sweep` | synthesis of both levels at every allowed `LINEAR_TAPS` |

Design review
=============

The plan was reviewed against the requirements before design work started,
by readers who had no part in it and who worked concrete cases through it.
Fifteen faults were shown (R1 to R15), and each was fixed in the plan. A
second reading of the plan against the requirements gave the case S1. The
table keeps the failing case, its severity, the fix, and the bench run or
flow run that covers it. Bench runs are named by their plusargs, and flow
runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``e = y - A d`` added into the accumulator, a single tap moved
       away from its optimum on every word, and the mean error grew over a
       400-word preamble.
     - Serious
     - The update subtracts: ``acc = sat24(acc - (G >> mu))``.
     - Model test of the two-tap convergence; bench run ``test=training``
   * - R2
     - The platform's SRAM model ORs each write into the row and drives X
       when idle, so a row could not be written clean.
     - Serious
     - Own model of ``fakeram_256x128`` with a plain write, named as the
       macro's model; the wrapper registers the read data.
     - ``test=store`` (0x555 then 0xAAA commit, reload after write-back)
   * - R3
     - Bursts took whichever announcement was left, so a lost or late
       announcement trained one ONU from another's row, and an rx reset made
       the next word a first word with zero coefficients.
     - Serious
     - One pending announcement consumed at the first word, unannounced
       bursts neither trained nor written back, a first word needs
       ``adc_burst`` low in an accepted cycle before it, same-ONU shadow
       refresh at the freeze.
     - ``test=sequence``, ``test=reset_rx``
   * - R4
     - An rx reset alone returned RATE to 25G in mid-traffic at 12.5G.
     - Serious
     - RATE takes only the power-up reset, and the mux enables have no reset.
     - ``test=reset_rx +rate=12g5``
   * - R5
     - ``hresetn`` during a configuration write or row commit handed the rx
       side cleared data.
     - Serious
     - The request and held data of each hclk-to-rx handshake take only the
       power-up reset.
     - ``test=reset_h``, ``test=reset_h +rate=12g5``
   * - R6
     - The slice area was underestimated, so the outline did not close.
     - Serious
     - Flops counted apart, sizes replaced by the first synthesis.
     - runs ``synthesis_sweep``, ``slice_placement`` and ``slice_route``
       (62.0% at floorplan, 66.7% routed, no router violation), ``slice_eco``
       (the same after the ECO), and ``scripts/check_floorplan.py`` on the
       routed slice and the routed top
   * - R7
     - The SRAM pair left no room in the north-east corner for the port
       registers and the LMS engine.
     - Serious
     - East column of about 55 um with a 12 um strip along the slices, LMS,
       sequencer and AHB south of the SRAMs.
     - runs ``top_placement`` and ``top_route`` (global route of the top with
       no overflow, also in the east column, and in its second pass a
       detailed route with no violation), and ``scripts/check_floorplan.py``
       on the routed top
   * - R8
     - Latency at the ports is 10 cycles, not 9.
     - Minor
     - Counted at the ports.
     - ``test=workload`` prints ``FIGURE latency_cycles``
   * - R9
     - A freeze at the word count dropped the last 12 preamble gradients, and
       the datapath gate stranded the last words of a burst.
     - Minor
     - Freeze after the last preamble update, gates close after the pipeline
       drains, the specification states which payload words see the updates.
     - ``test=pipeline`` (16-word preamble, 40-cycle gap)
   * - R10
     - Rounding turned y = -0.25 LSB into a positive hard decision.
     - Minor
     - The slicer takes the floor.
     - ``test=pipeline`` (y at -1, -0.25, 0 and +0.25 LSB)
   * - R11
     - An AHB read of a row could mix two versions of a coefficient.
     - Minor
     - A read of word 0 takes a snapshot of the row.
     - ``test=store`` (write-back between reads of word 0 and word 1)
   * - R12
     - Port widths were fixed for five taps.
     - Minor
     - Every width is derived in ``eq_pkg``, the extra tap of an even count
       is post-cursor.
     - ``scripts/run_bench.sh 3 4 5 6 7``
   * - R13
     - ``ldpc_soft`` was not zero while ``ldpc_valid`` was low.
     - Minor
     - T3 stays outside the clock gates and loads zero when invalid.
     - Every bench run checks it in every cycle; the four-state reset
       simulation is not built yet
   * - R14
     - An AHB row commit could be lost to a write-back with an OKAY
       response.
     - Minor
     - The outcome is specified.
     - ``test=store`` (commits from announcement to write-back)
   * - R15
     - The 450 ps phase limit leaves 32 ps for duty-cycle distortion.
     - Minor
     - Matched rise and fall cells on the trunk, rate-switch simulation on
       the routed netlist.
     - ``test=rate_switch`` on RTL, and ``scripts/rate_switch.py`` on the
       routed netlists of both levels with their extracted delays (runs
       ``slice_eco`` and ``top_route``, second pass): no phase under 457 ps
       at SS or 474 ps at FF at any of the five mux outputs, each switch
       done within 4.1 rx_slow cycles
   * - S1
     - A burst that ends during its own training leaves gradients in flight
       that would land in the next ONU's set, and a burst lost in mid-preamble
       had no defined freeze or write-back.
     - Serious
     - The burst end freezes at once and drops every gradient in flight, and
       the write-back precedes the next burst's load.
     - ``test=sequence`` (burst ending in mid-preamble, next ONU announced
       early)

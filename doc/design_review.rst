Design review
=============

The plan was reviewed against the requirements before design work started,
by readers who had no part in it and who worked concrete cases through it.
Fifteen faults were shown (R1 to R15), and each was fixed in the plan. A
second reading of the plan against the requirements gave the cases S1 to
S6, each checked on the design as it stands. The table keeps the failing
case, its severity, the fix or the reason for none, what covers it and its
state. Bench runs are named by their plusargs, and flow runs by their
record in runs/. The probes are the assertions and counters of
``tb/manama_eq_probes.sv``, built into the bench for the review runs (see
the testbench description, section Probes).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 24 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - With ``e = y - A d`` added into the accumulator, a single tap moved
       away from its optimum on every word, and the mean error grew over a
       400-word preamble.
     - Serious
     - The update subtracts: ``acc = sat24(acc - (G >> mu))``.
     - Model test of the two-tap convergence; bench run ``test=training``
     - Fixed
   * - R2
     - The platform's SRAM model ORs each write into the row and drives X
       when idle, so a row could not be written clean.
     - Serious
     - Own model of ``fakeram_256x128`` with a plain write, named as the
       macro's model; the wrapper registers the read data.
     - ``test=store`` (0x555 then 0xAAA commit, reload after write-back)
     - Fixed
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
     - Fixed
   * - R4
     - An rx reset alone returned RATE to 25G in mid-traffic at 12.5G.
     - Serious
     - RATE takes only the power-up reset, and the mux enables have no reset.
     - ``test=reset_rx +rate=12g5``
     - Fixed
   * - R5
     - ``hresetn`` during a configuration write or row commit handed the rx
       side cleared data.
     - Serious
     - The request and held data of each hclk-to-rx handshake take only the
       power-up reset.
     - ``test=reset_h``, ``test=reset_h +rate=12g5``
     - Fixed
   * - R6
     - The slice area was underestimated, so the outline did not close.
     - Serious
     - Flops counted apart, sizes replaced by the first synthesis.
     - runs ``synthesis_sweep``, ``slice_placement`` and ``slice_route``
       (62.0% at floorplan, 66.7% routed, no router violation), ``slice_eco``
       (the same after the ECO), and ``scripts/check_floorplan.py`` on the
       routed slice and the routed top
     - Fixed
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
     - Fixed
   * - R8
     - Latency at the ports is 10 cycles, not 9.
     - Minor
     - Counted at the ports.
     - ``test=workload`` prints ``FIGURE latency_cycles``
     - Fixed
   * - R9
     - A freeze at the word count dropped the last 12 preamble gradients, and
       the datapath gate stranded the last words of a burst.
     - Minor
     - Freeze after the last preamble update, gates close after the pipeline
       drains, the specification states which payload words see the updates.
     - ``test=pipeline`` (16-word preamble, 40-cycle gap)
     - Fixed
   * - R10
     - Rounding turned y = -0.25 LSB into a positive hard decision.
     - Minor
     - The slicer takes the floor.
     - ``test=pipeline`` (y at -1, -0.25, 0 and +0.25 LSB)
     - Fixed
   * - R11
     - An AHB read of a row could mix two versions of a coefficient.
     - Minor
     - A read of word 0 takes a snapshot of the row.
     - ``test=store`` (write-back between reads of word 0 and word 1)
     - Fixed
   * - R12
     - Port widths were fixed for five taps.
     - Minor
     - Every width is derived in ``eq_pkg``, the extra tap of an even count
       is post-cursor.
     - ``scripts/run_bench.sh 3 4 5 6 7``
     - Fixed
   * - R13
     - ``ldpc_soft`` was not zero while ``ldpc_valid`` was low.
     - Minor
     - T3 stays outside the clock gates and loads zero when invalid.
     - Every bench run checks it in every cycle. The four-state reset
       simulation checks ``ldpc_valid`` but not ``ldpc_soft``
     - Fixed
   * - R14
     - An AHB row commit could be lost to a write-back with an OKAY
       response.
     - Minor
     - The outcome is specified.
     - ``test=store`` (commits from announcement to write-back)
     - Fixed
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
     - Fixed
   * - S1
     - A burst that ends during its own training leaves gradients in flight
       that would land in the next ONU's set, and a burst lost in mid-preamble
       had no defined freeze or write-back.
     - Serious
     - The burst end freezes at once and drops every gradient in flight, and
       the write-back precedes the next burst's load.
     - ``test=sequence`` (burst ending in mid-preamble, next ONU announced
       early)
     - Fixed
   * - S2
     - Nothing aligns the expected PRBS with a preamble that starts inside
       its first word, so such a burst trains against symbols that were
       not sent and writes the result back.
     - Minor
     - The specification states that a preamble starts at symbol 0 of its
       first word (section Training loop). The design does not search for
       the preamble, so a late one is outside the protocol.
     - ``test=training``: ONU 42, trained on an aligned 400-word preamble,
       gets a 150-word preamble five symbols late. Its error signs then
       carry no information (mean \|soft error\| 9.99 to 10.19 against the
       PRBS that the design trains on), the main cursor drifts from 20 to
       18, and the write-back replaces the good row with it. Bursts with
       every mu at 15 before and after measure the row at a mean
       \|soft error\| of 0.53 and 1.02, with no wrong hard decision in
       either
     - Fixed in the specification
   * - S3
     - The clock insertion delay could use up the 25G output budget of the
       LDPC interface, 964.5 - 435 - 30 = 499.5 ps.
     - Serious
     - None needed in the design. The port budgets count from the mean
       clock arrival at the registers (interface description, port
       timing), so the chip must clock the decoder's input registers with
       that arrival.
     - Routed top of commit d9ad738 at SS in ``func_25g`` (see below):
       +312.3 ps at ``ldpc_soft[40]``, +342.0 ps at ``ldpc_valid``. The
       output register's clock arrives at 468.3 ps against a mean of
       448.0 ps, and its path to the pin takes 199.6 ps. Counted from the
       clock at the block pin, the same path would miss by 168.4 ps
     - Already handled
   * - S4
     - A reset could open both legs of a clock mux at once.
     - Serious
     - The mux enables have no reset and follow ``rate_sel`` through their
       own synchronizers, so no reset acts on them. The power-up reset
       returns RATE to 25G, which the muxes take as an ordinary switch.
     - The probes assert in all twelve runs that no mux of the five has
       both enables set: 26 rx resets and 23 ``hresetn`` pulses at each
       rate (``test=reset_h``), 4 rx resets at each rate
       (``test=reset_rx``), a power-up reset at 12.5G and four switches
       (``test=rate_switch``). No overlap was seen. The unknown state of the
       enables before their clocks run is outside this two-state simulation
     - Already handled
   * - S5
     - A shadow read in flight at the freeze could overwrite the set that
       the same-ONU refresh has just written.
     - Serious
     - The refresh cancels the shadow read wherever it is (queued, granted,
       in flight or returning), and wins over returning data in its own
       cycle.
     - ``test=sequence``: same-ONU announcements from 6 cycles before a
       normal freeze to 1 after it, and from 5 before an early freeze to 1
       after it, each followed by a burst with a preamble of 0 that
       equalizes with the set in use. The probes counted the shadow read
       queued, granted, in flight and returning twice each at a refresh,
       and no refreshed set overwritten
     - Already handled
   * - S6
     - After ``hresetn`` alone, a new AHB access could take the response of
       the rx handshake that the reset cut.
     - Serious
     - The request and its busy state take only the power-up reset. A new
       rx access starts only when the old handshake has ended, and ends
       only on an acknowledge of its own request.
     - ``test=reset_h`` at both rates: ``hresetn`` low for two cycles from
       0 to 3 cycles into a TRAIN_CFG read, a row read and a PRBS_SEED
       write, then a SOFT_CFG read, a read of another row and a TRAIN_CFG
       read from cycle *r* + 2. Every read returned its own data with OKAY.
       The probes counted 20 handshakes cut in each run, and a new access
       that began to wait while one was still up 15 times at 12.5G and 7
       times at 25G
     - Already handled

Coefficient hold
----------------

Release 1.2 adds ``TRAIN_CFG.hold`` (specification, section Coefficient
hold) as a metal-only change on release 1.1's routed top. The change was
read by a reviewer who had not written it, before any script of the change
was written. The reviewer worked a commit, an announcement for the same
ONU, an rx reset and a rate switch, each during a held burst, and the hold
set and cleared between bursts, through the RTL, ran the project's bench on
the patched RTL, and ran a directed bench of the sequencer, the LMS and the
store. Rows H2 to H6 are the cases found in the plan of the change, and H7
to H11 what the review found. Bench runs are those of the change's patched
copy (``eco/hold/change.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 24 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - H1
     - Case S2: a burst whose preamble starts after symbol 0 of its first
       word trains on noise and writes the worse row back, and software has
       no way to keep the row while the MAC's alignment is in doubt.
     - Serious
     - ``TRAIN_CFG.hold``: with it set every announced burst is taken as a
       burst with a preamble of 0, so there is no training, no freeze, no
       write-back and no refresh.
     - ``test=training``, check "late preamble with the hold (S2)": the
       late preamble of ONU 42 driven again with the hold set leaves the
       row as it was (main cursor 20) and every word equal to the kernel;
       with the hold cleared the same burst writes back main cursor 18
     - Fixed
   * - H2
     - The released store case writes TRAIN_CFG with its unused bits set
       (0xFFF00140), so with the change it sets the hold, fails the read
       back and then the case.
     - Serious
     - The patch regenerates the case with bit 28 clear in that write
       (0xEFF00140).
     - ``test=store`` in the patched copy
     - Fixed
   * - H3
     - The spare groups stand next to the E2 and E3 registers, whose leaves
       sit behind the LMS's clock gates. A hold register on the nearest leaf
       would get an edge only in training words, so a configuration write
       with traffic stopped and the power-up reset would never reach it.
     - Serious
     - The register is clocked from the ungated rx leaf
       ``clknet_leaf_139_rx_clk_regs``, whose arrival lies within the spread
       of the registers that it talks to.
     - ``equiv`` and ``gatesim`` of the change's sign-off, and the bench's
       read back of the hold with traffic stopped on the final netlist
     - Fixed
   * - H4
     - The ``frozen`` check counts cells by instance name, so a spare
       renamed to the register's name counts as removed and added, and
       ``nets_rerouted`` also counts the tie nets and the leaf.
     - Minor
     - The spares keep their names, the register's output net takes the
       name of the synthesized register, and the bound on
       ``nets_rerouted`` counts every net of the mapping table.
     - ``frozen`` and the goals of the change's sign-off
     - Fixed
   * - H5
     - A DFFHQN has no scan pins, and the scan-shift check follows chains
       only through scan flops, lockup latches, the ``scan_en`` gates,
       buffers and inverters, so a chain spliced through spare gates would
       read as broken.
     - Minor
     - The hold register stays off the chains, as a static configuration
       bit.
     - ``make own-checks`` on the changed top, with release 1.1's chain
       lengths
     - Fixed
   * - H6
     - The change's bench is not under the lock, and CI would judge only
       its design and bench.
     - Minor
     - The hold's checks were written from the specification by someone
       other than the RTL change's author, and the change's coverage and
       mutants run in its copy as well.
     - ``make ci-eco`` at commit 6398e19, where the change applies to the
       routed top
     - Fixed
   * - H7
     - The reviewer's run of the project bench on the patched RTL: the
       store case fails and no case exercises a held burst.
     - Serious
     - As H2, and the hold's checks in the existing runs (testbench
       manual, section Coefficient hold).
     - The twelve runs in the patched copy
     - Fixed
   * - H8
     - The text said without condition that a commit during a held burst
       stands, but a burst whose shadow read came before the commit and
       which starts after the hold is cleared still trains and overwrites
       it.
     - Minor
     - The specification states which bursts a commit reaches and that the
       hold is cleared with traffic stopped; a row of "Where requests meet"
       gives the case as outside the protocol.
     - ``test=sequence``, check "announcement for the ONU of a held burst"
     - Fixed in the specification
   * - H9
     - The sections Bursts and Coefficient store and the definition of
       ``EVENTS.training`` stated the behaviour without the hold as if it
       always applied.
     - Text only
     - Each names the hold.
     - Reading of the specification
     - Fixed in the specification
   * - H10
     - For a hold write while traffic runs, the text said only that a
       training burst trains to its freeze.
     - Text only
     - The specification and the interface description also state that a
       held burst stays held to its end.
     - ``test=training``, checks "hold set while a burst trains" and "hold
       cleared in a held burst"
     - Fixed in the specification
   * - H11
     - "Keeps the store as it is" left out that AHB commits still write the
       row, and the hand-off manual did not name the hold.
     - Text only
     - The section says that the hold stops the write-backs, and the
       hand-off manual names the field and the note on bit 28.
     - Reading of both documents
     - Fixed in the specification

Output timing of case S3
------------------------

The figures of S3 come from one OpenROAD session (``-threads 1``) on the
routed top of commit d9ad738, as kept from that build. It reads the
platform's SS Liberty of the three threshold voltages,
``fakeram_256x128.lib`` and the slice's SS view, then the top's
``final.odb`` and ``final.spef``. With ``::clock_tree_built`` set it reads
``constraints/manama_eq/func_25g.sdc``, propagates all clocks and reports:

.. code-block:: tcl

   report_checks -path_delay max -to [get_ports {ldpc_soft[*] ldpc_valid}] \
     -group_path_count 200 -endpoint_path_count 1 -format end

The parasitics that the sign-off run extracted at SS give the same slacks.
The figure counted from the clock pin comes from a copy of the SDC in which
both ``set_output_delay`` lines of the LDPC ports name ``-clock rx_fast``
in place of the register at the mean arrival.

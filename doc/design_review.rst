Design review
=============

The plan was reviewed twice before design work, against the requirements, the kit's views and the SRAM datasheet, by working concrete cases through it. Every fault below was fixed in the plan and carried into the specification. The last column names the test or run that covers it and whether it has run and passed. Bench runs are named by their ``+test=`` argument (``tb/cortez_dpp_tb.sv``). Every bench run named here passes at both levels in CI (``make test``, which runs ``signoff run --only lock,design,bench,mutants,coverage``) and in the whole sign-off of the build of release 1.0 (``runs/top_signoff.rst``), and the Murphi models and the unit bench pass in CI.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - ADC oscillator 50 ppm fast and core 50 ppm slow: a channel limited to one sample per two cycles falls behind and the FIFO overflows after about 1.6 ms.
     - serious
     - A channel takes a sample in any cycle. Delay SRAM words pack two steps of a port, so the macro is at most 50% busy. A drop is carried in the next FIFO entry and restarts the port's channels.
     - bench ``fast_adc`` (both ADC clocks at 19.996 ns, no drop, counts equal to the model's)
   * - 2
     - After power-up every bin reads random data, so the first packets carry thousands of false records.
     - serious
     - Each ``histogram_bank`` clears both macros after every reset release and every BIST run, and no bank opens before that ends.
     - bench ``workload`` (first pixel holds only its own events) and ``bist``; sign-off ``gatesim`` at both levels, every bench run from three random starts and from all ones with the memories filled alike, on the synthesized and the final netlists (the build of release 1.0, ``runs/top_signoff.rst``)
   * - 3
     - ``bist_start`` during acquisition breaks the macro's rule of no access one cycle around an ``A_BIST_EN`` change, loses events uncharged and leaves March patterns in the spectra.
     - serious
     - BIST starts only while ``run`` is clear and the readout is idle, idles every requester around each ``A_BIST_EN`` change, and ends with the clear.
     - bench ``bist``
   * - 4
     - A reset of one ADC domain alone zeroes the write pointer while the core-side read pointer runs on, so the core reads stale samples.
     - serious
     - A domain's reset also resets the core-side half of its FIFO, released eight cycles after the domain side. Channels without samples restart.
     - bench ``domain_reset``
   * - 5
     - With ``out_ready`` low for several dwells a retired bank is reused before it is read, merging pixels, and later pixels get no packet.
     - serious
     - A bank is busy until its readout clears it, and a dwell with a busy bank is dead. A queue of four headers gives header-only packets, and an overflow is counted in the next header.
     - bench ``backpressure``; Murphi model ``bank_handshake``
   * - 6
     - A truncated command packet shifts the byte phase of every later packet; a read behind a long packet overflows the byte FIFO.
     - serious
     - Start-of-packet marks set the byte phase, short packets and bad check bytes are dropped and counted, one response register drops and counts a second read, reset bits clear themselves.
     - bench ``registers``
   * - 7
     - Per-channel L and G need up to 14 delay SRAM accesses per 8 slots.
     - serious
     - Slow L and G are set per ADC port at the top, and the top's ``sample_last`` sets the decimation phase of both channels.
     - bench ``workload`` (different settings on the two ports); scheduler assertion in ``slow_delay``
   * - 8
     - 19 um\ :sup:`2` per cell leaves no room for scan flops and hold cells, and the top's sign-off report counts partitions as whole macros, so utilization reads 63%.
     - serious
     - 22 um\ :sup:`2` per cell plus hold cells; utilization is defined once, as cells of both levels plus SRAMs over the chip core, and the project's script measures it.
     - first-synthesis counts in the plan; ``scripts/check_floorplan.py`` in CI; chip utilization 57.2% routed (``make utilization`` in the build of release 1.0, ``runs/top_signoff.rst``)
   * - 9
     - Metal4 straps in the partition break the grid's layer rule and take signal tracks.
     - serious
     - Partition: Metal1 rails and TopMetal1 straps as block pins. Top: TopMetal1 and TopMetal2 with via stacks, Metal5 only in SRAM macro grids. The partition routes on Metal1 to Metal4.
     - ``scripts/check_floorplan.py``; grid and ir checks of both levels: partition 0.133% drop, chip fed at its supply pads' ports with 0.467% on VDD and 0.410% on VSS, and 0.600% and 0.520% for both levels summed by ``make grid-current``, against 3% (the build of release 1.0, ``runs/top_signoff.rst``)
   * - 10
     - Output pad delay asymmetry and 1.4 mm of unmatched ``out_clk`` route use most of the 1.5 ns output window.
     - minor
     - One named output pad cell for the whole link, ``out_clk`` in the middle of the link pads, divider and output registers at their pads on one branch.
     - sign-off timing of ``out_*`` against the forwarded ``out_clk`` at the slow and fast corners: setup +0.382 and +0.581 ns, hold +0.252 and +0.708 ns within the 1.5 ns window (the build of release 1.0, ``runs/top_signoff.rst``)
   * - 11
     - The east macro stack did not fit the core, and channels were narrower than the 40 um halo.
     - minor
     - Coordinates re-derived for the new core.
     - ``make floorplan-check`` (``scripts/check_floorplan.py``) on the chip's floorplan of the build of release 1.0, and sign-off ``placement`` and ``macros`` on its routed database (``runs/top_signoff.rst``)
   * - 12
     - A peak in the first cycle that the top counts for a new dwell still carries the old tag.
     - minor
     - The boundary is the cycle in which the partition's registered ``dwell_bank`` changes; the top's counters are aligned to it.
     - bench ``dwell_boundary``
   * - 13
     - Two bank requests three cycles apart collide; forwarding is unreachable from the pins.
     - minor
     - Reads on one parity, a request held one cycle where needed; forwarding covered by the Murphi model and the unit testbench.
     - ``make model`` (``rmw_pipeline``); ``tb/unit/histogram_bank_tb.sv``. The top coverage needs no exclusion: the request register keeps the last event's word, so the forwarding select rises after every event in a cycle with no update, and both arms are reached without a forwarded value being written.
   * - 14
     - A strobe shorter than a core period can be missed, and a strobe held high through reset reads as an edge.
     - minor
     - 20 ns minimum high and low times; edge-detector history flops reset to 1.
     - bench ``strobes``
   * - 15
     - A programmed veto shorter than the slow shaper lets events carry the reset step.
     - minor
     - The veto lasts at least 2L + G steps.
     - bench ``veto``
   * - 16
     - 32-bit live times wrap after 42.9 s.
     - minor
     - 48-bit live, dead and dwell times.
     - bench ``dwell_boundary``: its last dwell of 700 us carries dwell and live times into their second word. The third word is not reached, since the bench cannot run that long.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - After power-up, BIST or an L or G change, the recursive slow shaper adds and subtracts delay SRAM words that never entered it, and the offset never decays.
     - serious
     - A restart clears the accumulator, and each tap reads zero until its delay holds only samples written since; the channel stays dead for 2L + G steps, and the baseline is loaded then.
     - bench ``workload`` and ``bist`` from random SRAM contents; sign-off ``gatesim`` at both levels from random memories, on the synthesized and final netlists of the build of release 1.0 (``runs/top_signoff.rst``)
   * - S2
     - With ``out_ready`` low, a pixel can store events in a free bank and then find the header queue full, so its spectrum has no header.
     - serious
     - A free bank opens to a dwell only once a header-queue entry is reserved for that pixel.
     - bench ``backpressure``; Murphi model ``bank_handshake``
   * - S3
     - No timing mode covers scan capture, where the asynchronous domains share ``core_clk``.
     - serious
     - Sign-off times a mode ``capture`` (``flow/cortez_dpp/capture.sdc``): ``test_mode`` = 1, ``scan_enable`` = 0, every register on ``core_clk`` through the test clock muxes at the tester's 40 ns, ``rst_n`` timed for recovery and removal through the reset bypass, and every pin against the tester's edge as in shift. The partition needs no mode of its own, because ``test_mode`` has no load inside it and ``func`` times it with ``scan_enable`` = 0 at 10 ns.
     - On a placed copy of the chip with its chains, ``signoff run --early`` finds capture constrained with its exceptions matched, and the crossings check finds no crossing in it. OpenSTA on that copy after a stock clock tree, with placement parasitics and before hold repair, gives setup +6.30 ns (slow) and hold -0.51 ns (fast), the misses all on paths within one clock branch or on the ADC and command FIFO pointers, which the flow's hold repair must cover. In the build of release 1.0 (``runs/top_signoff.rst``), sign-off times capture with setup +4.766 ns (slow) and hold +0.231 ns (slow) and +0.080 ns (fast), and ``make sim-capture-chip`` passes on the routed netlist.
   * - S4
     - BIST may start while a finished pixel still waits in the FIFO and banks, so the host receives test patterns as a spectrum.
     - serious
     - A BIST request is held until ``run`` is clear, the event pipeline has drained, every bank is free and the header queue, FIFO and transmitter are empty.
     - bench ``bist``

Revision 2 review
-----------------

Revision 2 (see Cortez-DPP interface, section Memory BIST) was reviewed in the same way before the patch was written, against release 1.0's RTL, its test cases, its ECO script and the frozen check. Release 1.1 ran revision 2's bench from a patched copy of the tree. Since release 2.0 the patch is part of the tree, and the ECO rows below (R3, R4, R6) describe release 1.1, which is built from commit 9ed809b.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Run 1 passes, the host sets ``run`` and the tester raises ``bist_start``. The controller stays idle, the pins keep 1 0, and 22,000 cycles later the tester logs a pass for a run that never took place.
     - serious
     - Every edge seen while idle clears the pins and ``STATUS`` bits 1 and 2, with ``run`` set or not. Only with ``run`` clear does the request wait.
     - bench ``bist_requests`` (``run`` set before the edge) and ``bist`` (``run`` set while the request waits, and a request held behind a low ``out_ready``), with the pins checked in every cycle from the edge; the netlist BIST simulation repeats the first case
   * - R2
     - Run 1 fails in one macro, and the next request waits behind a low ``out_ready`` and is then dropped by ``run``. The pins read 0 0 while a flags register would still show the old bit. After a pass it would read 0, which a host takes as all ten macros good, and the collars clear two cycles after the request is accepted.
     - serious
     - ``BIST_FLAGS`` never shows a flag of an earlier run: live flags while the macros are in BIST mode, the failing run's flags after it, 0 otherwise (the flags gated with ``bist_active`` or ``bist_fail``).
     - bench ``bist`` and ``bist_requests``: reads after reset, in WAIT, after a drop, as a run starts, during the March and after a pass, all 0 since the sign-off bench plants no fault; ``make sim-bist-rtl`` (``make rev2-sim-bist-rtl`` at release 1.1) and the netlist BIST simulation: a fault in each of the ten macros in turn shows exactly its own bit, live and held, and bursts of reads as each run starts read 0
   * - R3
     - A patch of RTL and testbench alone leaves ID ``0xcd01`` and the old pin behaviour in the reference model, its cases and the netlist benches, so the register case, the BIST case and the four-state reset check fail, and the netlist script reads its benches from the unpatched tree.
     - serious
     - The patch covers the model, its generated cases, the netlist benches and their script, and revision 2's checks run from the patched copy.
     - CI: revision 2's model tests, bench, mutants and coverage from the copy beside release 1.0's from the tree; revision 2's netlist simulations from the copy in ``make signoff``
   * - R4
     - Rerunning release 1.0's chip-wide repair on its database resizes and moves start cells and swaps clock buffers, so the frozen check fails and buffers on untouched nets break the ceiling on added cells.
     - serious
     - Only the patch's own nets are repaired, with every start cell and net dont_touch and every start cell locked through legalization. Release 1.0's clock, tie and link edits are not rerun.
     - revision 2's sign-off: frozen check (ports, clock tree, placement, pins, pin order, outline) and the goals on cells moved and added
   * - R5
     - A retry after a 0 0 reading can land in a waiting or running request and be ignored, and the tester then reads the result of a run that began before its retry.
     - minor
     - The test procedure reads ``STATUS`` bits 0 and 5 before any retry.
     - Cortez-DPP test procedures, section Memory BIST; bench ``bist``: a retry while a request waits and one during a run, each ignored
   * - R6
     - A new flop on the nearest clock leaf adds a sink, which the frozen clock-tree check counts, and a leaf of eight loads would break the fanout limit.
     - minor
     - The function needs no new flop as written; one that is needed joins a leaf with fewer than eight loads and is listed as an exception with its reason.
     - the patch's synthesis adds no flop (``runs/rev2_eco.rst``); revision 2's frozen check and electrical check

Release 2.0 review
------------------

Release 2.0 (Cortez-DPP plan, sections Clock gates of the partition, Clock gates of the chip and Power budget) was reviewed against the whole plan, the requirements, the kit's clock gate and sign-off's rules before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The SRAMs and pads keep 15.9 mW, since the function and its accesses are unchanged. With each partition cut 20% to 7.48 mW and the top's own logic 20% to 23.2 mW, the chip draws 69.0 mW against the goal of 66.
     - serious
     - The top's own logic gets a budget of at most 20.1 mW with the partitions at 7.5 mW, and release 1.1's power table is checked against it before the rebuild.
     - ``make power-table`` on release 1.1's sign-off runs (``runs/power_release_1_1.rst``): top's own logic 28.971 mW, of which up to 9.1 mW of flops and 4.8 mW of leaf buffers lie in groups that change in under 1% of cycles; sign-off power and goals at both levels of release 2.0: the partition's development run passes at 3.579 mW (``runs/release_2_0.rst``); the chip's whole sign-off of its first post-route ECO pass passes power and goals at 44.159 mW but fails slack, clocks and electrical (``runs/release_2_0.rst``)
   * - P2
     - The kit's only gate, ``sg13g2_slgcp_1``, has one size. Into eight flop clock pins and 100 um of wire its output rises in about 0.16 ns, over the 0.15 ns clock pin slew, and a group spread over 1.6 mm (the ten collars) under one gate cannot be balanced.
     - minor
     - A gate drives one clock buffer or at most five close flops, a spread group gets one gate per placed cluster, and that stage counts in the enable budget and the insertion delay.
     - sign-off ``clocks`` and ``electrical`` at both levels; ``make clock-tree`` over both levels. The partition's development run passes both (clock pin slew 94.7 ps at the typical corner); the chip's first ECO pass fails both (clock pin slew 239.6 ps at five link register pins, SRAM pin slews), and ``make clock-tree`` has not run
   * - P3
     - Gated ``sample_data`` registers clocked 0.4 ns after the ungated ``dwell_`` port registers meet the 0.7 ns skew limit but fail sign-off's port window of about 0.2 to 0.3 ns.
     - minor
     - Port registers of a partition and the output link's registers are not gated.
     - sign-off ``clocks`` (port skew) at both levels; ``make flat-timing``. The partition's development run passes (port skew 0.197 ns), as does the chip's first ECO pass; ``make flat-timing`` has not run
   * - P4
     - A gated register that keeps ``if (load)`` has a hold branch that no functional run takes, which costs branch coverage, and a stuck-at-1 enable then changes only power, so no bench sees it.
     - minor
     - Gated registers are written without an enable of their own, so the gate is the load enable and the locked bench sees an enable fault.
     - sign-off ``coverage`` and ``mutants`` on the locked bench at both levels: pass at commit c893f8c (chip lines 98.6%, branches 97.1%, mutants 27 of 30 and 18 of 20; the partition's figures are in the section below)
   * - P5
     - With ``run`` set and the pins at 1 0, a request edge must clear the pins. A controller gated on ``bist_active`` misses the edge and keeps 1 0, and a ``RESET`` bit gated on the decoder's write strobe never clears itself.
     - minor
     - Gates use each group's full load condition. The edge detector, result pins, ``STATUS``, the self-clearing reset bits and the counters are gated with their full enable or not at all, and the expected saving leaves them out.
     - locked bench runs ``bist_requests``, ``domain_reset`` and ``resets`` at both levels, which pass; netlist BIST and reset simulations, not run on release 2.0's netlists yet

Surviving mutants
-----------------

Sign-off's mutation check draws 30 mutants of the whole design and 20 of its control logic at each level, and the draw is fixed by the RTL. The table lists every mutant that a run left alive, with what the bench lacked or why no condition that the specification allows can show it at the pins. Release 1.0's bench stays as released, so its survivors stand there. Revision 2's patch extends two bench runs (``fast_adc`` and ``registers``), which the partition's check and the chip's check of revision 2 run from the patched copy in CI.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - Level, mutant
     - Change
     - Release 1.0 / revision 2
     - Test, or why it survives
   * - chip 14
     - ``u_hist0.u_collar0.check_q`` never reset
     - survives / proved equivalent
     - sign-off proves it equivalent in revision 2's run, and release 1.0's run left it standing; it has not been studied further
   * - chip 19
     - bit 0 of the command FIFO's synchronized read pointer stuck at 0
     - survives / survives
     - the write side then sees one entry more at most, which changes its full flag only with 7 of 8 entries unread. The read side pops an entry every core cycle and is never stalled, so the write side sees at most 3 (5 in test mode). Only the scan chains of the netlist observe the flop.
   * - chip 27
     - ``~test_mode`` stuck at 1 in the FIFO reset request of ``u_reset``
     - survives / survives
     - in test mode the synchronizer's output follows ``rst_n`` itself, so only its two internal flops see the request. ``test_mode`` is static in use (Cortez-DPP interface, section Test mode).
   * - chip 29
     - bit 28 of the ballistic correction's carry-save sum
     - survives / caught
     - ``fast_adc`` of revision 2 ends with three heavy events on channel 1 (energies 42,000 to 52,400, rise-time products 6,600 to 15,300) below the clamp (Cortez-DPP plan, section Event pipeline)
   * - chip 92
     - ``bist_busy`` guard condition stuck at 1
     - survives / caught
     - ``bist_requests`` of revision 2
   * - chip 93
     - ``u_channel1.u_fast.valid3`` never reset
     - survives / survives
     - ``valid3`` copies ``valid2``, which reset holds at 0, so it is 0 from the first clock edge of a reset. A reset shorter than one clock edge is outside the interface (section Resets).
   * - chip 109
     - ``!control_token`` inverted in ``span_done_after`` of ``u_channel0.u_slow``
     - survives / survives
     - the flag only ends refill together with the step ``2L + G``, which comes at least 13 samples after a restart, when the count of ``FAST_LENGTH`` samples is always complete. A shadow copy of the mutated flag over every bench run left refill unchanged in every cycle.
   * - partition 2
     - bit 1 of ``FAST_FLAT`` inverted in the ``FAST_RISE`` limit
     - survives / caught
     - ``registers`` of revision 2 writes ``FAST_RISE`` 4 with ``FAST_FLAT`` at 2, which the interface says is ignored (section Registers)
   * - partition 6
     - ``flat_length`` never reset
     - survives / survives
     - the register loads every clock, reset included, and ``rst_n`` is low for at least 200 ns with ``core_clk`` running (Cortez-DPP interface, section Resets)
   * - partition 16
     - ``token1`` dropped from ``token_busy`` of the fast shaper
     - survives / caught
     - ``registers`` of revision 2 reads channel 0's refill bit around ten ADC clock restarts, and the mutant clears it for one cycle after each (Cortez-DPP plan, sections Channel restart and Dead time)
   * - partition 31
     - ``control_valid && control_last`` stuck at 1 in ``update_now`` of the baseline
     - survives / survives
     - the flag is stored only on a push, which already needs both terms, and the entry's clock gate opens otherwise only while ``scan_enable`` is high, when the chain replaces the data. The mutant is equivalent in function.
   * - partition 15
     - the clock of ``u_peak.u_peak_gate`` inverted
     - Caught by the partition bench, which starts from zeros, ones and random register values and checks every output in every cycle. The inverted clock loads the peak registers half a cycle late, from data that is stable around a capture, so the chip bench sees no difference. It survives at a release.
   * - partition 90
     - ``guard`` of the slow shaper never set
     - survives / survives
     - **not tested.** The mutant emits a capture whose step was written in the 8 or so cycles before an L or G change, which the design drops (Cortez-DPP plan, section Peak capture and events). The interface does not fix the delay from the command pins to the register, so the reference model cannot predict such an event and leaves it out. A bench check over a sweep of change times is needed.
   * - partition 103
     - ``sample_valid`` stuck at 1 as the load condition of ``group_total``
     - survives / survives
     - the partition's ``sample_last`` is never high without ``sample_valid``, since both come from one register pair at the top, so the two load conditions agree in every cycle

Release 2.0 gates registers at both levels, which changes the draw, so its mutant numbers are not those of the table above. The partition also has a testbench of its own (``tests/channel/dpp_channel_tb.sv``), which drives the partition's ports directly and checks every output in every cycle. Sign-off counts it as an extra bench of the partition, but not at a release.

We ran ``signoff run signoff/dpp_channel.toml --only lock,design,bench,coverage,mutants -j 3`` on commit ac3835d, and the same configuration without the extra bench with ``--only mutants``, which gives the figure that binds at a release. The chip's figures come from its run of the same checks on commit 727db4f.

.. list-table::
   :header-rows: 1

   * - Level
     - Benches
     - All mutants
     - Control mutants
   * - partition
     - chip bench and partition bench
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - partition
     - chip bench alone, as at a release
     - 25 of 30 (83.3%, bar 85%)
     - 17 of 20 (85%, bar 70%)
   * - partition
     - chip bench alone, with the ``registers`` run from random register values (commit 7626681)
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
   * - chip
     - chip bench
     - 28 of 30
     - 18 of 20

With the chip bench alone the partition's mutation check failed. Partition mutants 15 (the clock of ``u_peak.u_peak_gate`` inverted), 19 and 99 (``rst_n`` stuck at 1 in the enables of the ``TRIGGERS`` and ``PILEUP`` gates, which then stay shut in reset) and 90 were caught only by the partition bench. The partition bench caught the first three in runs that start from all-ones or random register values, and the fourth needs a change of L or G timed against the samples, which the chip bench does not make.

The partition's own bench list (``designs/dpp_channel.json``) therefore also runs the locked chip bench's ``registers`` case from random register values (``+verilator+rand+reset+2 +verilator+seed+3``), as a chip does at power-up. It catches 19 and 99, whose ``TRIGGERS`` and ``PILEUP`` counters then start from a random value that the case reads. Sign-off's mutation check of the partition without the extra bench, on commit 7626681, then caught 26 of 30 (86.7%) and 18 of 20 (90%), which passes the bars of a release. Its survivors are 3, 9, 14, 15, 90 and 109.

The table lists release 2.0's survivors of both levels.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level, mutant
     - Change
     - Test, or why it survives
   * - chip 6
     - ``u_hist2.u_collar1.active_q`` never reset
     - The collar's gate is open while ``rst_n`` is low, so the register takes ``bist_active`` at the first clock edge of a reset, and the controller holds ``bist_active`` at 0 in reset. Only a reset that holds no core clock edge would leave an old value, and ``rst_n`` stays low for at least 200 ns with ``core_clk`` running (Cortez-DPP interface, section Resets).
   * - chip 19
     - bit 0 of the command FIFO's synchronized read pointer stuck at 0
     - as chip 19 of release 1.0 above, because the FIFO and the read side's pop are unchanged since then
   * - chip 27
     - ``~test_mode`` stuck at 1 in the reset request of ``u_reset.g_read_sync[0]``
     - as chip 27 of release 1.0 above, because ``reset_control`` is unchanged since then
   * - chip 93
     - ``u_channel1.u_fast.valid3`` never reset
     - as partition 109 below
   * - chip 103
     - ``rst_n`` stuck at 0 in the ``!rst_n`` term of the enable of ``u_channel2.u_regs.u_pileups_gate``, which holds the gate open
     - ``pileups`` then loads in every cycle, but it adds ``pileup_q``, which is 0 in every cycle in which the functional enable is low, so the counter holds its value. Only the gate's power changes.
   * - partition 3
     - ``span`` never reset
     - The settings gate is open while ``rst_n`` is low, so ``span`` loads 2L + G from the copies of L and G, which reset holds at 16 and 8, and it holds 40 from the first clock edge of a reset on. Only a reset that holds no clock edge, with ``slow_rise`` and ``slow_flat`` changing to 16 and 8 in it, leaves an old value that no later change replaces. Sign-off's proof, in which ``rst_n`` may change in any cycle, reports a difference after 8 cycles.
   * - partition 9
     - ``u_fast.rise_count`` never reset
     - ``control_valid`` is low during a reset, so the register keeps its old value. The first control sample after every reset carries the restart token, because ``restart_pending`` resets to 1, and the token replaces the count by 0 before it is used or stored, so the old value reaches no pin. The mutant is equivalent in function, and sign-off's proof ended undecided after 8 cycles.
   * - partition 14
     - ``scan_enable`` stuck at 0 at the test enable of ``u_slow.u_acc_gate``
     - The fault shows only while ``scan_enable`` is high, and the partition's ``[[inserted]]`` table holds ``scan_enable`` at 0 for the RTL, because in the netlist it shifts the scan chains. Sign-off sets such a mutant aside ("one that shows only when a clock gate's test pin rises"), but it left this one a survivor. ``mutants.csv`` gives no reason, and the set-aside analysis (``mutants/proofs/spread14.log``) reports its miter output asserted in frame 0. With ``scan_enable`` at 0 the mutated pin equals the original in every cycle, so the analysis does not appear to hold that input. In the netlist a fault of this kind keeps the accumulator's flops from shifting, which is what the partition's scan shift simulation (``make sim-scan-channel``) checks.
   * - partition 15
     - the clock of ``u_peak.u_peak_gate`` inverted
     - Caught by the partition bench, which starts from zeros, ones and random register values and checks every output in every cycle. The inverted clock loads the peak registers half a cycle late, from data that is stable around a capture, so the chip bench sees no difference. It survives at a release.
   * - partition 90
     - ``guard`` of the slow shaper never set
     - Caught by the partition bench. It changes L or G at 19 offsets, from 2 cycles before to 16 cycles after the last sample of a capture step, and checks each capture against the plan's rule for the pins (Cortez-DPP plan, section Peak capture and events). The mutant sends 11 captures that must be dropped in every run. The chip bench cannot time such a change against the samples, so the mutant survives at a release.
   * - partition 109
     - ``u_fast.valid3`` never reset
     - ``valid3`` copies ``valid2`` at every clock edge, and reset holds ``valid2`` at 0, so ``valid3`` is 0 from the first edge of a reset, and every register after it is reset as well. Only a reset that holds no clock edge can leave it at 1, which the interface excludes (section Resets). Sign-off's proof, in which ``rst_n`` may change in any cycle, reports a difference after 6 cycles.

Release 2.0 development runs
============================

Release 2.0 cuts the workload power of both levels by clock gating and by smaller clock tree buffers (Cortez-DPP plan, sections Clock gates of the partition, Clock gates of the chip and Power budget). These runs took the partition and the chip from release 1.1's sources to the gated design and decided the flow's settings. Every figure is sign-off's, from ``signoff run`` on the build named, at the typical corner for power and on the chip bench's ``workload`` run.

Partition
---------

The first run kept release 1.1's RTL and changed only the tree builder's buffers. Release 1.1's partition tree used sg13g2_buf_16 in all 266 of its cells, since the flow gave the tree builder no buffer list, and those buffers drew 4.5 of the partition's 9.35 mW (``runs/power_release_1_1.rst``). With sg13g2_buf_2 at the leaf clusters, buf_4 above and buf_8 at the root, the whole sign-off passed every check but the record, at 6.458 mW. The tree is about 0.2 ns slower and its slew at the typical corner rose from 43 to 94 ps, well under the 150 ps limit.

The second run added the gated RTL (28 gates, 791 of 1,013 register bits behind them). It passed every check but the record, at 3.579 mW, 62% below release 1.1 and well under the goal of 7.5 mW. Setup slack fell from +1.03 to +0.38 ns, because a gate's enable must arrive ahead of the gate's own clock, which is earlier than its registers'. The worst path is a gate enable at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Small buffers, release 1.1 RTL
     - Gated RTL
   * - power on the workload (mW)
     - 9.352
     - 6.458
     - 3.579
   * - clock network / sequential / combinational (mW)
     - 4.691 / 3.969 / 0.691
     - 1.859 / 3.909 / 0.690
     - 1.390 / 1.900 / 0.288
   * - setup / hold slack (ns)
     - +1.028 / +0.055
     - +1.012 / +0.046
     - +0.381 / +0.048
   * - clock latency / skew / port skew, slow (ns)
     - 1.028 / 0.174 / 0.129
     - 1.229 / 0.212 / 0.175
     - 1.242 / 0.290 / 0.197
   * - clock pin slew, typical (ps)
     - 42.8
     - 93.5
     - 94.7
   * - synthesized cells / cell area (um\ :sup:`2`)
     - 6,676 / 129,115
     - 6,676 / 121,050
     - 5,921 / 117,980

The record check failed in both runs, since every figure moved from release 1.1's row of ``runs/signoff.csv``. A third run with ``--record`` wrote the new row, and a fourth on the same build, with the partition's bench list and own bench of the tree at that time, gave the verdict:

::

   PASS  mutants      3 of 3 items passed, 392 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dpp_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Its IR drop is 0.063% on VDD and 0.039% on VSS against 1.0%, line and branch coverage 99.2% and 98.7%, and the mutants 27 of 30 and 19 of 20 with the partition's own bench.

Chip
----

Release 1.1's RTL with the small leaf buffers placed and built its tree on the partition views of the run above, and its clock group at the tree stage estimated 8.9 mW against 11.9 with release 1.1's tree (``report_power`` at the typical corner with placement parasitics, the clock nets at the clock's own activity). Global routing converged with no overflow. That run was stopped in detailed routing to make way for the gated RTL.

The gated RTL then took four attempts to reach global routing.

- The first floorplan stopped at the fence check: ``Fence u_hist0 is 90% filled`` (75% allowed, 74% in release 1.1). Gating the banks' read data registers had kept the collars' own copies of them apart, since the two no longer shared a clock, and synthesis no longer merged them. The collars of the spectra banks and the delay SRAM now compare their parent's read data register (``SHARED_READ_DATA``), whose gate also opens through a BIST run.
- At 77% the flow's guard was raised to 80% for one run. Global routing did not converge: 38,494 overflows after ten extra iterations, against 41 in release 1.1, nearly all on nets of ``u_hist1`` and ``u_hist3`` over the east bank column. The bank's cells no longer fitted their pair channel after scan replacement and the tree: after the tree 1,306 of ``u_hist1``'s 1,575 cells stood in its channel, where release 1.1 had all of its own, and the nets of the rest crossed the SRAMs on Metal5. The extra fill came from the collars: in release 1.1 synthesis had merged the equal broadcast registers of a bank's two collars, and with a gate in each collar it kept both copies, 21 flops per bank. The collars now take their clock from one gate in their parent, and the channels hold 72 to 73% at synthesis. The guard is back at 75%.
- With buf_4 on the tree's upper levels the trees of the large dwell gates (240 and 288 registers) reached 3.49 ns at the slow corner, and the flow's balancing padded every other tree to them with 549 delay cells. With buf_8 there they reached 3.04 ns with 410 cells. Release 1.1 had 2.63 ns and 107 cells. Setup slack at the tree stage was +0.065 ns.
- Global routing then converged after 15 extra iterations with no overflow, but the incremental reroute after the stage's timing repair ran for more than 30 minutes in maze routing, with ``GRT-0273 Disabled NDR (to reduce congestion)`` on gated clock nets of ``u_hist0`` and on one tap net. Its hold repair ran more than 1,100 iterations before that reroute, where release 1.1's found 54 endpoints with hold misses at this stage. A trial from the same placement with the tree's non-default rules left off (``-apply_ndr none``) found 1,680 hold endpoints at global routing, worst -0.92 ns at the readout FIFO's data pins and -0.75 ns at the banks' ``write_word`` registers.

A clean-checkout ``make signoff`` of commit acccd30, started beside the last of these, stalled at the same incremental reroute and was stopped.

The fifth attempt skipped global routing's own repair (``SKIP_INCREMENTAL_REPAIR``), since the post-route ECO passes repair against extraction anyway. Global routing and detailed routing then finished with no overflow and no violations. Sign-off's power, clocks, slack and electrical checks on that routed database, before any repair (``signoff run`` with ``--only power,clocks,slack,electrical`` and the database of the base run in place of the ECO's), gave:

::

   PASS  power        6 of 6 items passed, 137 s
   FAIL  clocks       34 of 38 items passed, 194 s
           fail slew/func/typ_1p20V_25C: 188.38 ps (at most 150), scan_lockup_1_18/GATE_N; 21 of 6733 pins over
   figures: power_mw=43.911 period_ns=10 setup_slack_ns=-3.8032 hold_slack_ns=-0.12173

The chip draws 43.911 mW on the workload, 47% below release 1.1's 82.242 mW and well under the goal of 66.0: clock network 7.591 mW, flops 4.879 mW, logic 1.251 mW, four partitions and ten SRAMs 21.599 mW, pads 8.592 mW. The top's own logic is 13.72 mW against its budget of 20.1. Setup missed by 3.8 ns at SRAM address pins whose nets had never been repaired (slews up to 6.3 ns), hold by 0.12 ns between the banks' update and write stages, and 21 lockup latch clock pins had slews up to 188 ps. Every port register stayed within its window.

The first ECO pass repaired the estimate to setup +0.226 ns and hold +0.278 ns (slow) and +0.100 ns (fast) (``FLW-0402 Repaired timing``), but its detailed route took 42 minutes and its antenna repair then found no site for 7 diodes (``DPL-0036 Detailed placement failed``), so the pass stopped. The chip of release 2.0 therefore has no signed-off database yet, and the power figure above rests on a database whose repairs would add buffers and hold cells.

.. list-table::
   :header-rows: 1

   * - Chip figure, tree stage
     - Release 1.1
     - Release 2.0 RTL, buf_4 levels
     - Release 2.0 RTL, buf_8 levels
   * - sinks on the ungated core clock
     - 3,283
     - 753
     - 753
   * - nets behind gates and muxes
     - 68
     - 170
     - 170
   * - latest tree mean, slow corner (ns)
     - 2.63
     - 3.49
     - 3.04
   * - delay cells added for balance
     - 107
     - 549
     - 410
   * - setup slack, placement parasitics (ns)
     - +0.202
     - not kept
     - +0.065

The run with the channels at 77% had -0.663 ns at the same stage, on the increment loop of ``u_hist3``, whose cells had been spread out of their channel.

Run restart and the chip rebuilt
--------------------------------

Setting ``run`` while the closing header of the stopped run still waited for a header-queue entry did not start the new run until that header was queued, and ``dwell_control`` dropped every ``pixel_advance`` edge until then, with no packet and no lost count. ``dwell_control`` now keeps the waiting closing header's number and lost count in registers of their own, starts the new run at once and gives the closing header the first free entry (commit 8900d4a). ``tests/chip/run_restart_tb.sv`` runs the reported sequence: nine pixels with the link stalled, ``run`` cleared and set again while the closing header waits, six more edges.

.. list-table::
   :header-rows: 1

   * - Run 2 of the sequence, seeds 1 and 2 and a random start
     - Commit 52cec4a
     - Commit 8900d4a
   * - pixel packets + lost count
     - 4 + 0 (of 6 edges)
     - 5 + 1
   * - first header of run 2
     - pixel 0, lost 0
     - pixel 1, lost 1
   * - bench verdict
     - fail
     - pass

The locked bench passes on the new RTL (18 of 18 runs), and the chip's function checks (``signoff run --only lock,design,bench,mutants,coverage``, the run-restart bench as an extra bench) gave lines 98.5%, branches 97.1% and mutants 27 of 30 and 18 of 20, the same survivors as before.

The chip was built again from synthesis on that RTL in the development build, with the partition rebuilt from the same sources (its whole sign-off again SIGNOFF PASS, 29 checks, every figure equal to the run above). Synthesis to the routed base took 50 minutes on 8 threads, with setup +0.004 ns and hold +0.010 ns after the tree (placement parasitics) and 0 routing violations.

The first ECO pass, with the antenna rounds now placing their own diodes, repaired the routed base (setup -4.676 ns, 197 slew misses before repair) and routed clean: detailed routing 13 minutes for 3,330 nets, then two antenna rounds of 68 and 8 diodes with 0 violations, 34 minutes in all. Its whole sign-off on its own GDS with seal ring and fill (a configuration that points ``[files]`` at the pass's database; picture ``cortez_dpp_routed.png``):

::

   FAIL  electrical   1 of 37 items passed
           fail slew/func/slow_1p08V_125C: 38 pins over; worst u_hist1/u_bank1.u_macro/A_BIST_DIN[14] 2.492 ns (at most 0.5952)
   FAIL  slack        68 of 84 items passed
           fail setup/func/slow_1p08V_125C: -0.55874 ns, u_hist1/u_bank1.u_macro/A_DOUT[10] to u_hist1/read_data1[10]; 3 of 14815 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.11669 ns, u_slow/u_collar.value_q to u_slow/u_delay.u_macro/A_BIST_DIN[63]; 3 of 14737 endpoints miss
           fail output_hold/func/slow_1p08V_125C: -0.061346 ns, u_link/valid_q to out_valid
   FAIL  clocks       34 of 38 items passed
           fail slew/func/typ_1p20V_25C: 239.64 ps (at most 150), u_link/out_data_core[5]/CLK; 5 of 6792 pins over
   PASS  drc, lvs, ir (0.255%), power, goals, routing, antenna, equiv, gatesim, crossings and 17 more
   SIGNOFF FAIL chip_eco1 (not signed off): 27 passed; failed: slack, clocks, electrical, record

Power on the workload is 44.159 mW (goal 66.0): clock network 7.780, flops 4.850, logic 1.351, partitions and SRAMs 21.594, pads 8.583 mW. The record check has no row for that configuration's name. The misses are those that the second pass is for.

The second pass stopped three times before it repaired:

- With placement estimates, at its first setup move: ``GRT-0703 No segment was found in the routing that connects to the pin position``, also with ``-skip_buffering`` and also after a full global route at its start. With global routing estimates it stopped in repair_design (``RSZ-0074 ... found route to 7 pins, expected 8``) on a net that repair had just split at the readout FIFO, and before that on a net with a diode from the first pass's antenna rounds, whose global route in the database predates the diode.
- A full global route of the routed chip ran over ten minutes in congestion iterations and was stopped.

It now repairs with global routing off and starts incremental global routing after its edits (commit c6e2389). It then repaired its estimate to setup -0.009 ns and hold +0.313 / +0.101 ns, and routed 1,198 nets globally in 3 s, but detailed routing took all 64 iterations (52 minutes) and ended with 13 violations. The session then stopped with ``STA-0341 incomplete command at end of file``, since its script file had been changed while it ran, before it wrote its database. The pass was started again with the same script. Its detailed routing again took all 64 iterations (58 minutes) and ended with 13 violations, and its first antenna round then stopped with ``invalid command name "NULL"``: its diodes took names that the first pass's round had given, and ``dbInst_create`` returns NULL for a taken name. Cells that a pass adds are now named after the pass (commit 5f86c88); the second pass has not run with that change. All 13 routing violations of that run are Metal5 shorts with the VDD and VSS straps of the macro grid over the bank columns, on two nets only: ``u_hist3/net6604``, a two-pin net between two wire buffers that the first pass had routed clean beside the column, and ``u_hist2/net1234``, a BIST data net of ``u_hist2``'s bank 1. The detailed router has no track for them there. A trial of the pass with the incremental global route run without ``-allow_congestion`` (kept since incremental routing stopped on congestion in the readout strip, GRT-0232) routed globally without that error, and its detailed routing followed the same course (888, 682, 218 and 190 violations after the first four iterations), so it was stopped: allowing congestion is not the cause. Those two nets' global routes and the cells that the pass moved on them are the next thing to read.

::

   Short srcs: net:VDD net:u_hist3/net6604 bbox = (2199.2800, 894.7800) - (2199.4800, 896.7800) on Layer Metal5
   Short srcs: net:u_hist2/net1234 net:VDD bbox = (1766.0800, 854.7800) - (1766.2800, 856.7800) on Layer Metal5

A ``make signoff`` of commit ec4100c in a clean clone, with build/ a link to an empty folder under /var/cache, ran beside these runs on the same machine. It built the partition with the same figures (SIGNOFF PASS, 27 checks, the lock and record checks not applicable in the clone) and the chip's base and first ECO pass with the same messages to the picosecond (routed setup -4.676 ns, repaired estimate +0.113 / +0.100 ns, 3,330 nets routed again, antenna rounds of 68 and 8 diodes). Its second pass stopped with ``GRT-0703`` as above, and the run was stopped there, so no clean-checkout run of release 2.0 has ended.

Run set during a long link stall, and the chip rebuilt again
------------------------------------------------------------

The restart change kept one waiting closing header in registers of its own and the next in ``pixel_number`` and ``lost``. A run set while two closing headers waited therefore did not start, and ``dwell_control`` discarded every ``pixel_advance`` edge while ``CONTROL`` and ``STATUS`` bit 4 read 1, with no packet and no lost count, so the run's later pixels were numbered too low. ``dwell_control`` now keeps two waiting closing headers in registers of their own (``close_*`` and ``second_*``, behind ``u_close_gate`` and the new ``u_second_gate``), so the third run starts at once. A run that stops while both are taken leaves its header in the run counters, and ``config_decoder`` then refuses a write that sets ``run`` until the oldest header is queued (commit efe12b3). ``tests/chip/run_stall_tb.sv`` runs the reported sequence (a) and the same with a fourth run set while three headers wait (b), with seeds 1 and 2 and from a random start. Its runner takes an older tree through ``RTL_ROOT``, which is how the first column was made.

.. list-table::
   :header-rows: 1

   * - ``tests/chip/run_stall.sh``, 6 runs
     - Commit 8ec54b4
     - Commit efe12b3
   * - sequence a, run 3 (4 edges): packets + lost
     - 1 + 0, numbered from the fourth edge
     - 2 + 2
   * - sequence b, ``CONTROL`` after the write while three headers wait
     - 0x0001
     - 0x0000
   * - sequence b, run 4 (3 edges): packets + lost
     - 2 + 0, numbered from 1
     - 3 + 0, after closing headers 10/6, 3/3 and 2/2
   * - runs passed
     - 0 of 6
     - 6 of 6

The locked bench passes (18 of 18), and the chip's function checks with both extra benches gave lines 98.7%, branches 97.2% and mutants 27 of 30 and 18 of 20, with the same survivors. The partition's own sign-off was run again, since the top's sources are among its inputs. It gave SIGNOFF PASS with 29 checks and the same figures as before (3.579 mW, setup +0.381 ns, hold +0.048 ns).

The chip was built again from synthesis on commit efe12b3 in the development build, with the partition's views as they were. Synthesis to the routed base took 46 minutes on 8 threads (detailed routing 32 of them), with setup +0.150 ns and hold +0.023 ns after the tree and 0 routing violations. The routed base is worse than the last one. The ECO's first timing reads setup -8.764 ns against -4.676 ns before, and the base's own final report gives -6.87 ns. That path shows the cause. In ``u_hist1``, three nets of the address logic, whose pins lie 120 um apart in the channel under bank 1, were routed around the whole bank at 0.34 pF each, because that channel was full. The change adds only 48 flops and one gate, in ``u_dwell``, but a new placement of the whole chip moves where the channels' congestion falls, and we did not trace it further.

::

   u_hist1/_0791_/Y (sg13g2_nand2_1)   0.34 pF   slew 3.15 ns   2.60 ns
   u_hist1/_0803_/Y (sg13g2_o21ai_1)   0.33 pF   slew 4.94 ns   3.85 ns
   u_hist1/_0804_/Y (sg13g2_nand2_1)   0.34 pF   slew 3.69 ns   4.87 ns
   -6.87   slack (VIOLATED)   to u_hist1/u_bank1.u_macro/A_ADDR[7]

The first ECO pass repaired its estimate to setup +0.095 ns and hold +0.265 / +0.100 ns and routed 3,701 nets again. Detailed routing took 24 minutes to 0 violations. Three antenna rounds followed, with 85, 4 and 1 diodes, and the pass ended clean after 60 minutes. Its whole sign-off, again on a configuration that points ``[files]`` at that pass's database and its GDS with seal ring and fill, run after the partition's new sign-off (picture ``cortez_dpp_routed.png``):

::

   FAIL  slack        76 of 84 items passed
           fail setup/func/slow_1p08V_125C: -1.5476 ns, u_hist1/write_valid to u_bist/guard[3]; 30 of 14898 endpoints miss, by 15.47 ns in all
           fail output_hold/func/slow_1p08V_125C: -0.25431 ns, u_link/valid_q to out_valid; 7 of 17 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.080529 ns, u_readout/g_slot[2].data_q[23] to u_readout/u_fifo.u_macro/A_DIN[23]; 15 of 14825 endpoints miss
   FAIL  clocks       34 of 38 items passed
           fail slew/func/typ_1p20V_25C: 321 ps (at most 150), u_hist3/saturated[1]/CLK; 14 of 6834 pins over
   FAIL  electrical   1 of 37 items passed
           fail slew/func/slow_1p08V_125C: 54 pins over; worst u_hist1/wire6908/A 5.138 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 25 pins over; worst u_hist3/u_bank0.u_macro/A_DOUT[13] 279.7 fF (at most 64)
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_readout/collar_clk/X 16 (at most 8)
   PASS  drc, lvs, ir (0.255%), power (44.438 mW), goals, routing, antenna, equiv, gatesim, crossings, levels and 16 more

The ECO's own timing read the same setup figure (-1.548 ns) at the start of the second pass, so its view and sign-off's agree. Power on the workload is 44.438 mW: clock network 8.039, flops 4.853, logic 1.368, partitions and SRAMs 21.595, pads 8.583 mW.

On the same database the netlist simulations passed: scan shift through the partition's chain and the chip's four, capture, BIST with a fault planted in each of the ten macros (each gave ``bist_fail`` and its own flag, the clean run ``bist_pass`` after 21,429 cycles) and the four-state reset check. The views were written and read back, and the pin list and the strict antenna check passed. Of the own checks, utilization (57.0%) and grid current (0.318% VDD and 0.277% VSS over both levels) passed. Flat timing failed with the same top-level misses as sign-off, while its paths through partition pins kept +2.033 ns setup and +0.116 ns hold. The clock tree check failed, with insertion 3.629 ns at ``u_link/out_clk_core`` (limit 3.5 ns) and skew 0.886 ns over both levels (limit 0.7 ns).

The second pass repaired its estimate to setup +0.106 ns and hold +0.184 / +0.037 ns and routed 1,112 nets again. Its detailed routing fell from 6,527 violations to 197 in 16 iterations (45 minutes), ever more slowly, the last iterations taking over two minutes each, so the pass was stopped. The violation rounds that now follow detailed routing (commit 81f6acf) have not run on a pass that needed them.

.. list-table::
   :header-rows: 1

   * - Chip, development build
     - RTL of 8900d4a
     - RTL of efe12b3
   * - routed base, ECO's first setup reading
     - -4.676 ns
     - -8.764 ns
   * - first pass, nets routed again, run time
     - 3,330, 34 min
     - 3,701, 60 min
   * - first pass sign-off, setup / hold / output hold
     - -0.559 / -0.117 / -0.061 ns
     - -1.548 / -0.081 / -0.254 ns
   * - clock pin slew, worst slew
     - 239.6 ps, 2.492 ns
     - 321 ps, 5.138 ns
   * - power on the workload
     - 44.159 mW
     - 44.438 mW
   * - second pass
     - 13 violations after 64 iterations
     - 197 after 16 iterations, stopped

We read the misses of both builds as the base's routing, not the RTL change. The bank channels are full, nets there are routed around a bank, and each ECO pass then repairs by estimate nets that route longer again. A base whose channels route without detours is the change that the chip's closure waits for.


What is open on the chip, in the order we expect to take it:

- A routed base whose bank channels route without detours. The channels under the banks hold the bank logic and the macros' pins, and the router takes nets of the channel around a whole bank.
- The second and third ECO passes: detailed routing that converges after repair, or a repair that leaves fewer nets to route. The violation rounds after detailed routing are untried.
- The clock tree's insertion and skew over both levels, which the tree of this build misses, and the clock delay cells added for balance, which run on ungated branches and cost power.
- No clean-checkout ``make signoff`` of release 2.0 has ended.

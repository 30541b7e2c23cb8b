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

The fifth attempt skipped global routing's own repair (``SKIP_INCREMENTAL_REPAIR``), since the post-route ECO passes repair against extraction anyway. Global routing and detailed routing then finished with no overflow and no violations (picture ``cortez_dpp_routed.png``). Sign-off's power, clocks, slack and electrical checks on that routed database, before any repair (``signoff run`` with ``--only power,clocks,slack,electrical`` and the database of the base run in place of the ECO's), gave:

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

What is open on the chip, in the order we expect to take it:

- The hold misses after the tree sit between the small gated trees of the spectra banks and at the readout FIFO's data pins. Each bank has thirteen gates, eight of them on groups of 10 to 13 flops (request, fetch, update, the four scan stages and the clear address), whose trees the flow balances only by their means. Fewer and larger gates there, and the delay padding taken to the leaves of those trees, are the next changes to judge at the tree stage.
- The clock delay cells added for balance run on ungated branches and cost power that the estimate above does not count.
- The first ECO pass's detailed route (42 minutes) and its antenna diodes, which found no site in crowded rows.
- IR drop, DRC, LVS, the own checks and the netlist simulations of the gated chip have not run.

Chip closure pass
=================

The second pass of ``cortez_dpp`` from synthesis to a signed-off candidate: the pad supply fix, a reworked clock tree, the post-route ECO stage, the seal ring the right way round and the fill in tiles. Every run used the same RTL as the first full pass (``rtl/`` tree ``0bb6fe17``) and the partition's views from its signed-off run. The chip's flow ran on 8 threads (``TOP_NUM_CORES``), and synthesis to the routed database took 29 minutes.

.. image:: cortez_dpp_routed.png

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Setup (slow)
     - Hold (worst mode)
     - Result
   * - A
     - pads' supply pins forced onto VDD and VSS
     - -3.467
     - -0.221 (shift)
     - grid still unfed: the supply bond pads sat on ``*_RING`` nets, and VDD and VSS had no port
   * - B
     - supply ports on the pads, signal pins on Metal5, clock rework, port clocks in sign-off
     - -4.919
     - -0.418 (shift)
     - grid fed, IR drop 0.47%, antennas clean, port skew and input budgets pass, flat clock skew 0.510 ns
   * - C
     - trunk buffers limited to eight loads in the clock script
     - not reached
     - not reached
     - global routing stopped with congestion (GRT-0116) after repair; abandoned, the fanout fix went into the ECO
   * - B + ECO, first
     - post-route ECO on run B
     - +0.350
     - -0.174 (shift)
     - 22 clock trunk nets open after detailed routing, two antenna nets
   * - B + ECO, second (recorded)
     - trunk nets routed afresh, hold margin 0.1 ns, slew margin 30%, up to three antenna rounds
     - +0.243
     - -0.147 (func, slow)
     - whole sign-off SIGNOFF OPEN: 27 checks pass, drc, slack and electrical open
   * - B + ECO, trial
     - the fanout limit of 8 given to repair, hold repaired again after the last slew repair
     - +0.249
     - -0.110 (func, slow)
     - layout and timing only: fanout clean, two pins 18 ps over the slew limit, hold still short on the delay SRAM's write data; not adopted

Supply pads
-----------

Run A forced the pads' supply pins onto VDD and VSS, but sign-off still found no feed: ``fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources``. Sign-off feeds a net only at its ports' pins on a pad, and the chip had no VDD or VSS port at all; each supply pad's bond pad sat on a ring net of its own with a port of that name, which also shorted the ring net to VDD on Metal2 (four ``routing/shorts`` items). ``pads.tcl`` now joins the supply bond pads to their pad's net, gives each supply net one port with a pin on every supply pad of its kind, and moves the signal ports' pins to the bond pad's Metal5, which cleared ``routing/top_layer``. The floorplan check now requires a port pin on every supply pad (``pad_supplies``); ``tests/cases/floorplan_bad_supply_port.def`` shows it failing where the old check passed. In run B the grid check passed with every supply net fed, and the IR drop was 0.47% on VDD and 0.42% on VSS against 2%.

Clock tree
----------

The first pass missed the flat skew limit (1.036 ns against 0.7) and the port skew of the ADC and command capture registers (up to 1.16 ns against 0.6). The causes, read on its sign-off parasitics:

- each partition's clock pin was driven by a delay cell with a 0.7 ns edge, which slowed the partition's first buffer and put its registers 0.3 ns later than its timing view says; the feed came from a tree rooted mid-core, and channel 0 was 0.16 ns behind the others;
- the platform's clock wire resistance put the estimated arrivals 0.5 ns later than extraction, so the balance was done against the wrong figures;
- one tap area held sinks on both sides of a bank, and a mid-level buffer on the far side drove a 780 um net (the 3.43 ns sinks in ``u_hist0`` and the 299 ps clock slew on the readout FIFO's collar);
- the input pad's fall is about 1 ns slower than its rise at the slow corner, and the falling-edge capture registers sat behind cloned inverters at the bottom of the same tree as the rising ones.

``clock_trunk.tcl`` now feeds each partition pin and each test clock mux along a line of its own from the nearest trunk buffer, splits each mux output into a rising and a falling branch, and splits tap areas at gaps over 150 um. ``post_cts.tcl`` estimates clock wires on Metal4, moves late leaves, and delays each rising branch until no falling capture register is more than 0.4 ns after its domain's mean.

The input budgets of the ADC and command ports read [2.37, 6.37] ns against the pin edge in the first pass. With ``test_mode`` at 0, OpenSTA already disables the test clock mux's test input arc, so in sign-off modes the generated mux clocks are no longer created and the capture registers take the port clocks; the budgets then read [3.0, 7.0] ns.

Run B's trunk buffer ``clock_trunk_4`` drove nine loads against the Liberty limit of eight. A run with the limit enforced in ``clock_trunk.tcl`` (run C) failed global routing on congestion after repair, so the fix went into the ECO instead, which moves one test clock feed to the next trunk buffer.

ECO
---

``make top-eco`` repairs the routed database against its own extraction (OpenRCX with the platform's rules, capacitance scaled by 1.12 and 0.88 for the slow and fast corners, as sign-off does) and routes it again as the flow variant ``eco``:

- ``repair_design`` first with three times the estimated wire capacitance, since the readout FIFO's 48 write-data nets extract at about four times the estimate per um, then at the estimate with margins;
- setup and hold repair on the functional constraints, then delay cells on the synchronizer inputs that miss hold only in shift and capture, where the ADC and command FIFOs' pointers are timed on one clock;
- tie cells more than 100 um from the SRAM pin they hold are moved beside it, which cleared the readout FIFO's mask-pin slew;
- a buffer takes the other loads off a link output register that misses its window;
- clock buffers whose sinks see more than 0.19 ns of slew at the slow corner are upsized, and a test clock feed leaves a trunk buffer with more than eight loads;
- legalization with every unchanged cell locked, incremental global routing, detailed routing, antenna rounds and fill.

The first ECO on run B took setup from -4.919 to +0.350 ns, but 22 of the clock trunk nets, which carry a non-default rule, came out open at their pins (``routing/opens``, for example ``clk``: ``clock_root/A on Metal1 does not reach u_pads.u_pad_core_clk/p2c``), with Min_Area items on the same nets. The detailed router had started from their old wires. The second ECO routes every net with a non-default rule afresh.

The second ECO then also repairs hold with a margin of 0.1 ns and slew with a margin of 30%, moves the clock edits after timing repair (edits ahead of it left the estimates inconsistent, EST-0104), legalizes with a reach of 600 um, and runs up to three antenna rounds. It took 24 minutes on 8 threads: repairs 4 minutes, detailed routing 7.5 minutes, two antenna rounds 11.5 minutes (31 nets after the first routing, 2 after the first round, none after the second).

Whole sign-off
--------------

``signoff run signoff/cortez_dpp.toml -j 7 --record`` on the second ECO's database and its GDS (seal ring and fill in tiles) ended SIGNOFF OPEN: 27 checks pass, and drc, slack and electrical are open with their rows in ``signoff/pending``. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - Closure
   * - setup slack, worst mode (slow)
     - -3.467 ns
     - +0.243 ns (link output ``out_data[9]``)
   * - hold slack, worst mode
     - -0.221 ns (shift, slow)
     - -0.147 ns (func, slow), -0.124 ns (fast), readout FIFO write data
   * - link outputs against ``out_clk``, setup / hold (slow, fast)
     - -0.084 ns setup on ``out_data[10]``
     - +0.244 / +0.370 ns, +0.515 / +0.757 ns
   * - port skew, worst (limit 0.6 ns func, 1.2 ns shift)
     - 1.16 ns func, 1.65 ns shift
     - all pass, 0.81 ns in shift
   * - clock slew at the typical corner (limit 150 ps)
     - 299 ps
     - 138 ps
   * - IR drop, VDD / VSS (limit 2%)
     - not computed (grid unfed)
     - 0.472% / 0.419%
   * - slew and capacitance pins over their limits (slow)
     - 204 / 57
     - 3 / 0, and one fanout of 27
   * - antenna nets over the ratio
     - 1
     - 0
   * - LVS
     - 6 of 27 items failed
     - 27 of 27 pass
   * - DRC
     - seal ring, Metal1 and front-end items along x = 2,565 um; density
     - fill only: 26 TM2Fil.c, 59,072 squares off the 5 nm grid; density passes
   * - coverage, lines / branches
     - 98.7% / 96.9%
     - 98.7% / 96.9%
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - power on the workload, with the four partitions
     - 82.9 mW
     - 82.5 mW
   * - placed top cell area, wire length
     - 699,250 um\ :sup:`2`, 3.05 m
     - 710,379 um\ :sup:`2`, 2.98 m

The remaining hold misses are short paths from the readout slot registers into the readout FIFO's write data. The ECO's own view read -0.024 ns of hold at the slow corner after its repair, so the repair stopped short there; from the order of its steps, the likely cause is the slew repair that follows hold repair, and the setup of the long path that shares the SRAM pin, which limits the delay that hold repair may add at the pin. The trial ECO, which repairs hold once more after the last slew repair, cleared these pins but left -0.110 ns on the delay SRAM's write data, where the ECO's own view read +0.30 ns: the ECO's timing of SRAM data pins disagrees with sign-off's by up to 0.4 ns, which is not yet understood.

Own checks on the same run:

- clock insertion and skew over both levels (``make clock-tree``): insertion 2.922 ns against 3.5, skew 0.458 ns against 0.7, over 9,875 core_clk sinks; pass (0.510 ns on run B before the ECO);
- chip utilization (``make utilization``): 57.2% routed, within 45 to 60%;
- grid current density and summed drop (``make grid-current``): every segment within its limit (worst Metal1 at 14.4% of its limit), summed drop 0.605% on VDD and 0.529% on VSS against 3%;
- flat timing (``make flat-timing``): setup -0.050 ns in func at the slow corner on ``u_dwell/blank_pipe[3]`` to ``u_dwell/live_time[91]``, a path that sign-off times at no less than +0.243 ns with the partition's views, and the readout FIFO hold misses as above; paths through the partition pins keep at least +0.099 ns of hold;
- netlist simulations (``make netlist-sims``) on the ECO's netlist with the routed partition: the four chains shift in exactly 2,629, 2,629, 2,629 and 2,628 cycles, eight capture patterns give 84,120 bits equal to the synthesized netlist, BIST ends with ``bist_pass`` after 21,428 core cycles against 50,000, and the four-state reset check finds every control output known.

Fill after the run
------------------

The drc items of the recorded run all come from the fill step. The squares were placed by KLayout's region fill with its own origin, which lies off the 5 nm drawing grid, and TopMetal2 squares beside the corner pad cells came within 3 um of the cells' own TopMetal2. ``chip_fill.py`` now moves each square down and left onto the grid, inside an area shrunk by one grid step, and keeps TopMetal fill out of every pad, corner, filler and bond pad cell. On the same database, the new fill took 206 s on 4 threads, and ``signoff run --only drc`` on its GDS (a copy of the configuration naming that GDS) passed every rule of the main deck and density, with no marker counted (1,099 s), and ``signoff run --only lvs`` on it passed all 27 items (1,001 s).

What was not run
----------------

The whole sign-off ran on the GDS of the fill step before this change; the new fill has had only the drc and lvs checks. The trial ECO had only the layout and timing checks. Run B's database was kept for the ECO because run C, with the fanout fix in the clock script, did not route globally; a rebuild from the committed files reproduces run B only if the flow repeats exactly at 8 threads, which the partition's flow has shown at 4 threads but the chip's has not been shown to do.

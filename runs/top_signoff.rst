Clean-checkout sign-off runs
============================

Each run is one ``make signoff`` from a fresh clone, with build/ a link to an empty folder under /var/cache, the partition's flow on 4 threads and the chip's on 8.

Run 4: releases 1.0 and 1.1, commit b126278
-------------------------------------------

One uninterrupted ``make signoff`` from a clean clone of b126278, with build/ a link to an empty folder under /var/cache and no other tree beside the clone, on 15 cores (partition flow on 4 threads, chip flow and sign-off on 8). It built release 1.0 from the sources and signed it off, then built revision 2 by its ECO on that build and signed it off. It ended with exit 0 after 3 h 01 min, and every step passed. Release 1.0's figures equal run 3's to the last digit that sign-off prints, and revision 2's equal those of its development run (``runs/rev2_eco.rst``). ``runs/signoff.csv`` as written by the run is byte for byte the committed file.

.. list-table::
   :header-rows: 1

   * - Stage (started, UTC)
     - Result
   * - partition to GDS and its views (05:56)
     - 7 min
   * - partition sign-off, beside the chip's flow (06:02)
     - SIGNOFF PASS, 27 checks and the record, setup +1.028 ns, hold +0.055 ns, power 9.35 mW
   * - chip synthesis to routed base (06:02)
     - 35 min
   * - three ECO passes (06:38), seal ring and fill (07:15)
     - 37 min, 5 min
   * - chip sign-off, -j 8, with the antenna check beside it (07:20)
     - SIGNOFF PASS, 29 checks and the record, setup +0.382 ns, hold +0.080 ns, power 82.2 mW; ANTENNA STRICT PASS, no gate over 200
   * - own checks (07:41)
     - flat timing, clock tree (insertion 2.843 ns, skew 0.424 ns), utilization 57.2%, grid current (summed drop 0.600% VDD, 0.520% VSS): all pass
   * - netlist simulations (07:42)
     - scan shift (1,011 in the partition; 2,629 / 2,629 / 2,629 / 2,628 flops at the chip), capture (8,088 and 84,120 bits equal), BIST (21,428 cycles), reset: all pass
   * - views and read-back, pin list (07:52, 07:54)
     - VIEWS CHECK PASS at both levels, PIN LIST PASS
   * - revision 2: patched copy, synthesis, ECO stages (07:54)
     - 21 min; 574 cone cells, 321 start cells removed as dead, 3 cells for leaf fanout, 101 diodes on 38 nets in the first antenna round and none needed in the second
   * - revision 2: seal ring and fill (08:15); partition signed off again in the copy (07:54)
     - 5 min; SIGNOFF PASS, 28 checks, setup +1.028 ns, hold +0.055 ns
   * - revision 2: sign-off, -j 8, with the antenna check beside it (08:20)
     - SIGNOFF PASS, 30 checks and the record, setup +0.295 ns, hold +0.080 ns, power 82.2 mW; frozen: 615 cells added, 317 removed, none resized or moved, 1,976 nets rerouted; ANTENNA STRICT PASS
   * - revision 2: own checks (08:40)
     - flat timing, clock tree (insertion 2.850 ns, skew 0.429 ns), utilization 57.3%, grid current (summed drop 0.601% VDD, 0.520% VSS): all pass
   * - revision 2: netlist simulations (08:41)
     - scan shift and capture as release 1.0's; BIST: a fault in each of the ten macros gives ``bist_fail`` and exactly its own ``BIST_FLAGS`` bit, live and held, the fault-free run ``bist_pass`` after 21,429 cycles with ``BIST_FLAGS`` 0; reset with ``ID`` 0xcd02: all pass
   * - revision 2: views and read-back, pin list (08:53, 08:56)
     - VIEWS CHECK PASS at both levels, PIN LIST PASS; ``make signoff`` ended at 08:56 with exit 0
   * - partition ``signoff run --release`` (06:17, beside the chip's flow)
     - SIGNOFF PASS, 28 checks, 5 min
   * - release 1.0 chip ``signoff run --release`` (07:50, beside the netlist simulations)
     - SIGNOFF PASS, 30 checks (record: 17 of 17 figures within their tolerance), 30 min on 8 threads
   * - revision 2 ``signoff run --release`` in the copy (08:42, beside its netlist simulations)
     - SIGNOFF PASS, 31 checks (frozen, goals, and record: 17 of 17 figures within their tolerance), 25 min on 8 threads

After commits 8769000 and d6818aa had extended two bench runs of revision 2's patch, ``make signoff-rev2`` at eb35a59 ran revision 2 again on this build (09:11 to 10:17). The ECO gave the same messages and the sign-off the same figures (SIGNOFF PASS, 30 checks, setup +0.295 ns, hold +0.080 ns, 615 added, 317 removed, none moved), the partition's sign-off in the copy passed with 28 checks (mutants 93.3% / 90%), the chip's mutants rose to 93.3% / 90%, every own check and netlist simulation passed, and ``signoff run --release`` passed with 31 checks in 26 minutes.

The lock check was not applicable in these runs, because the clone had no lock beside it. ``signoff run --only lock`` at the same commit from a tree beside the lock passed at both levels (2 of 2 items each). The worst paths are those of run 3 for release 1.0, and for revision 2 the dwell counter path ``u_dwell/blank_pipe[3]`` to ``live_time[91]`` (+0.295 ns, slow corner) with the output link next (+0.382 ns). The layout picture ``cortez_dpp_routed.png`` is of this run's revision 2 database.

Run 3: release 1.0, commit 4892a9a, ECO again at 9ddfb84
--------------------------------------------------------

``make signoff`` from a clean clone of 4892a9a built the partition (to GDS in 9 minutes, then SIGNOFF PASS with 28 checks, setup +1.028 ns, hold +0.055 ns, exactly as in run 2) and the chip's base to its routed database. Its first ECO pass reproduced run 2's figures to the picosecond (routed setup -1.013 ns; after repair setup +0.441 ns, hold +0.153 / +0.051 ns). The same ECO on run 2's base on 4 threads, finished first, passed sign-off's slack (setup +0.411 ns, hold +0.093 ns) but not electrical: one readout FIFO pin, ``A_DIN[45]``, had 0.85 ns of slew against 0.60 ns, in every mode. Its tie cell stood 620 um from the pin, because an antenna diode on the net had made the ECO count two loads and leave the tie in place. The run was stopped in its second ECO pass, the ECO fixed (commit 9ddfb84: diodes are not counted as loads), and ``make signoff-eco`` at 9ddfb84 reran the three ECO passes from the same base and every later step of ``make signoff`` in the same build. The partition's sign-off was run again there with ``--record`` for runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Stage (started, UTC)
     - Result
   * - ``make signoff`` at 4892a9a: partition to GDS and its views (16:45)
     - 9 min
   * - partition sign-off, beside the chip's flow (16:54)
     - SIGNOFF PASS, 28 checks, setup +1.028 ns, hold +0.055 ns, power 9.35 mW
   * - chip synthesis to routed base (16:54)
     - 46 min; routed setup -1.013 ns before the ECO
   * - partition ``signoff run --release`` (17:38)
     - SIGNOFF PASS, 29 checks, 7 min
   * - ``make signoff-eco`` at 9ddfb84: three ECO passes (18:34)
     - 48 min; 153 tie cells moved to their SRAM pins in the first pass; the third pass left setup +0.466 ns, hold +0.291 / +0.100 ns by its own timing
   * - seal ring and fill (19:22)
     - 6 min
   * - chip sign-off, -j 8, with the antenna check beside it (19:28)
     - SIGNOFF PASS, 30 checks, setup +0.382 ns, hold +0.080 ns, power 82.2 mW; ANTENNA STRICT PASS, no gate over 200 (798 s)
   * - own checks (19:53)
     - flat timing, clock tree (insertion 2.843 ns, skew 0.424 ns), utilization 57.2%, grid current (summed drop 0.600% VDD, 0.520% VSS): all pass
   * - netlist simulations (19:55)
     - scan shift (1,011 in the partition; 2,629 / 2,629 / 2,629 / 2,628 flops at the chip), capture (84,120 bits equal), BIST (21,428 cycles), reset: all pass
   * - views and read-back, pin list (20:06, 20:09)
     - VIEWS CHECK PASS at both levels (``runs/views.rst``), PIN LIST PASS; ``make signoff-eco`` ended at 20:09 with every step passed, 95 min
   * - chip ``signoff run --release`` (19:54, beside the own checks)
     - SIGNOFF PASS, 31 checks (record: 17 figures within their tolerance of runs/signoff.csv), 26 min on 8 threads

The partition's sign-off was run again with ``--record`` after the ECO (SIGNOFF PASS, 28 checks, the same figures), so runs/signoff.csv holds both levels' figures from this build. Sign-off's worst chip setup path is the output link (``u_link/out_data_core[0]`` to ``out_data[0]``, +0.382 ns slow), the worst register path +0.456 ns; functional hold is +0.100 ns at the fast corner, and the worst hold, +0.080 ns, is in shift and capture at the fast corner. Shift and capture: setup +4.766 ns (slow), hold +0.080 ns (fast); bist as func. The worst port skew is 0.72 ns (limit 1.2 ns). Electrical passed with every item, ``A_DIN[45]`` of the readout FIFO included.

Run 2: commit a905766, stopped in the ECO
-----------------------------------------

The partition, now with a diode beside every gate behind an input pin (81), routed with no violation and signed off (SIGNOFF PASS, 28 checks, setup +1.028 ns, hold +0.055 ns, cell area 129,115 um\ :sup:`2`). The chip's base flow ran from synthesis to its routed database and GDS in 40 minutes. The first ECO pass stopped after its detailed routing: check_antennas found 25 nets, repair_antennas inserted 41 diodes, and the next detailed routing refused the guides as congested (DRT-0352), because the repair's global reroute had not been allowed congestion, as the ECO's own global route is. Commit 4892a9a gives the repair ``-allow_congestion``. The same base with that commit, rerun from the ECO on 4 threads beside run 3, passed the point and went on.

Run 1: commit 9a83202
---------------------

One ``make signoff`` from a clean clone of commit 9a83202, with build/ a link to an empty folder under /var/cache, the partition's flow on 4 threads and the chip's on 8. It ended with SIGNOFF PASS at both levels and every own script passing, in 144 minutes.

.. list-table::
   :header-rows: 1

   * - Stage (started, UTC)
     - Result
   * - partition to GDS and its views (10:04)
     - 9 min
   * - partition sign-off, beside the chip's flow (10:13)
     - SIGNOFF PASS, 28 checks, setup +1.043 ns, hold +0.056 ns
   * - chip synthesis to routed, three ECO passes, seal ring and fill (10:13)
     - 97 min
   * - chip sign-off, -j 8 (11:50)
     - SIGNOFF PASS, 30 checks, setup +0.228 ns, hold +0.082 ns, power 82.5 mW
   * - own checks (12:14)
     - flat timing, clock tree (insertion 2.876 ns, skew 0.450 ns), utilization 57.3%, grid current (summed drop 0.604% VDD, 0.529% VSS): all pass
   * - netlist simulations (12:16)
     - scan shift (2,629 / 2,629 / 2,629 / 2,628 flops), capture, BIST (21,428 cycles), reset: all pass
   * - views and read-back (12:26), pin list (12:28)
     - VIEWS CHECK PASS at both levels, PIN LIST PASS

Both sign-off runs recorded their figures in runs/signoff.csv (since replaced by those of the release run). ``signoff run --release`` then passed at both levels on the same build: the partition's in the session of the run, the chip's later, with 31 checks in 26 minutes on 8 threads. The kit's antenna deck with each diode counted from its own layer, run afterwards on this build's chip GDS, found seven gates behind partition inputs at ratios of 238 to 756 (``runs/antenna_strict.rst``), so this build was not released.

Before and after (run 1)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run (runs/top_closure.rst)
     - This run
   * - chip setup / hold, every mode
     - +0.243 / -0.147 ns
     - +0.228 / +0.082 ns
   * - electrical
     - three A_BIST_DIN slews 0.629 ns, one fanout of 27
     - pass
   * - drc
     - 26 TM2Fil.c, 59,072 off-grid fill squares
     - pass
   * - flat timing
     - setup -0.050 ns, hold -0.197 ns
     - pass

Timers (run 1)
~~~~~~~~~~~~~~

The ECO, sign-off and the flat-timing script read the same design differently, so we first reported the same paths in all of them on the rebuilt run B.

**ECO against sign-off, fast corner.** On the routed base, the ECO's extraction and sign-off's agreed on all 985 SRAM input pins within 0.1 ps at the slow corner, and the ECO read hold 5 to 69 ps worse at the fast corner (``u_readout/u_fifo.u_macro/A_DIN[38]``: +0.352 against +0.421 ns). Every wire and cell delay of the path was smaller in the ECO, with the capacitance of each net lower by the same ratio, for example on ``clock_root/X``:

.. code-block:: text

   sign-off  1    0.0603    0.0195    0.0608    0.1170 ^ clock_root/X (sg13g2_buf_16)
   ECO       1    0.0559    0.0190    0.0603    0.1163 ^ clock_root/X (sg13g2_buf_16)

The first net's total in the ECO's SPEF files was 0.0908 pF (slow) and 0.0637 pF (fast), against 0.0811 pF in sign-off's nominal extraction (``*C_UNIT 0.88 PF`` at the fast corner). That is 1.12 and 0.786 times nominal. ``adjust_rc`` scales the extracted values, not the last adjusted ones, so the ECO's second factor of 0.88 / 1.12 gave the fast corner 0.786 of nominal capacitance instead of 0.88. With the factor set to 0.88, the ECO's timing of the 985 SRAM pins on the first pass's database equals sign-off's within 0.1 ps at both corners (worst ``u_slow/u_delay.u_macro/A_DIN[14]``: -0.0977 / -0.0878 ns in both).

**ECO before routing against sign-off after it.** The remaining gap lies in the nets that an ECO pass adds or changes, which it times by estimates until they are routed. The first pass ended its repair believing hold +0.292 ns (slow) and +0.100 ns (fast) everywhere, and sign-off on its routed result found -0.098 and -0.088 ns on ``u_slow/u_delay.u_macro/A_DIN[14]``, whose path now runs through ``u_slow/wire6341``, a buffer the pass had added (the mux driving it sees 46.6 fF and a 0.303 ns slew once routed). On the same pass, a path that it had not changed reads alike in both (``A_DIN[17]``: +0.292 against +0.278 ns). The SRAM's hold time falls from 1.08 to 0.54 ns as the data slew rises from 0.008 to 0.595 ns (slow corner table), so a sharper edge at the pin both speeds the path up and raises the hold time. The ECO therefore runs in passes on the extraction of the pass before: each starts from figures that equal sign-off's (second pass: hold -0.098 / -0.088 ns, sign-off -0.0977 / -0.0878; third pass: fast -0.017, sign-off -0.0168) and changes fewer nets (1,883, then 991, then 326).

**Flat timing against sign-off.** The flat-timing script read the kit's later standard-cell Liberty, whose input pins carry a capacitance range, where the flow and sign-off read the platform's. With the platform's files, top-only paths agree with sign-off within 1.5 ps (``runs/flat_timing.rst``).

Repairs by class (run 1)
~~~~~~~~~~~~~~~~~~~~~~~~

- Hold at SRAM data pins: the ECO repairs hold again after each slew repair, up to three rounds, so that the last repair keeps hold, and later passes see the routed result.
- Electrical: the ECO gives repair_design the Liberty fanout limit of 8 (``set_max_fanout``), and upsizes a sg13g2_buf_1 or buf_2 driving an SRAM pin at 0.45 ns of slew or more to sg13g2_buf_4 ahead of hold repair. The BIST data net of ``u_hist0/u_bank1`` was driven by a sg13g2_buf_1 about 300 um from the pins.
- DRC: the fill of 973f9a3 passed the whole run.

What was not done (run 1)
~~~~~~~~~~~~~~~~~~~~~~~~~

- Delay cells placed near the launching register instead of at the SRAM pin edge were not written; hold repair places its cells.
- The ECO's pass count is fixed at three. On the rebuilt run B the third pass changed 326 nets.

Clean-checkout sign-off
=======================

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

Both sign-off runs recorded their figures in runs/signoff.csv. A release run of the partition (``signoff run --release``) on the same checkout passed; the chip's release run has not been made.

Before and after
----------------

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

Timers
------

The ECO, sign-off and the flat-timing script read the same design differently, so we first reported the same paths in all of them on the rebuilt run B.

**ECO against sign-off, fast corner.** On the routed base, the ECO's extraction and sign-off's agreed on all 985 SRAM input pins within 0.1 ps at the slow corner, and the ECO read hold 5 to 69 ps worse at the fast corner (``u_readout/u_fifo.u_macro/A_DIN[38]``: +0.352 against +0.421 ns). Every wire and cell delay of the path was smaller in the ECO, with the capacitance of each net lower by the same ratio, for example on ``clock_root/X``:

.. code-block:: text

   sign-off  1    0.0603    0.0195    0.0608    0.1170 ^ clock_root/X (sg13g2_buf_16)
   ECO       1    0.0559    0.0190    0.0603    0.1163 ^ clock_root/X (sg13g2_buf_16)

The first net's total in the ECO's SPEF files was 0.0908 pF (slow) and 0.0637 pF (fast), against 0.0811 pF in sign-off's nominal extraction (``*C_UNIT 0.88 PF`` at the fast corner). That is 1.12 and 0.786 times nominal. ``adjust_rc`` scales the extracted values, not the last adjusted ones, so the ECO's second factor of 0.88 / 1.12 gave the fast corner 0.786 of nominal capacitance instead of 0.88. With the factor set to 0.88, the ECO's timing of the 985 SRAM pins on the first pass's database equals sign-off's within 0.1 ps at both corners (worst ``u_slow/u_delay.u_macro/A_DIN[14]``: -0.0977 / -0.0878 ns in both).

**ECO before routing against sign-off after it.** The remaining gap lies in the nets that an ECO pass adds or changes, which it times by estimates until they are routed. The first pass ended its repair believing hold +0.292 ns (slow) and +0.100 ns (fast) everywhere, and sign-off on its routed result found -0.098 and -0.088 ns on ``u_slow/u_delay.u_macro/A_DIN[14]``, whose path now runs through ``u_slow/wire6341``, a buffer the pass had added (the mux driving it sees 46.6 fF and a 0.303 ns slew once routed). On the same pass, a path that it had not changed reads alike in both (``A_DIN[17]``: +0.292 against +0.278 ns). The SRAM's hold time falls from 1.08 to 0.54 ns as the data slew rises from 0.008 to 0.595 ns (slow corner table), so a sharper edge at the pin both speeds the path up and raises the hold time. The ECO therefore runs in passes on the extraction of the pass before: each starts from figures that equal sign-off's (second pass: hold -0.098 / -0.088 ns, sign-off -0.0977 / -0.0878; third pass: fast -0.017, sign-off -0.0168) and changes fewer nets (1,883, then 991, then 326).

**Flat timing against sign-off.** The flat-timing script read the kit's later standard-cell Liberty, whose input pins carry a capacitance range, where the flow and sign-off read the platform's. With the platform's files, top-only paths agree with sign-off within 1.5 ps (``runs/flat_timing.rst``).

Repairs by class
----------------

- Hold at SRAM data pins: the ECO repairs hold again after each slew repair, up to three rounds, so that the last repair keeps hold, and later passes see the routed result.
- Electrical: the ECO gives repair_design the Liberty fanout limit of 8 (``set_max_fanout``), and upsizes a sg13g2_buf_1 or buf_2 driving an SRAM pin at 0.45 ns of slew or more to sg13g2_buf_4 ahead of hold repair. The BIST data net of ``u_hist0/u_bank1`` was driven by a sg13g2_buf_1 about 300 um from the pins.
- DRC: the fill of 973f9a3 passed the whole run.

What was not done
-----------------

- Delay cells placed near the launching register instead of at the SRAM pin edge were not written; hold repair places its cells.
- The chip's ``signoff run --release`` was not run.
- The ECO's pass count is fixed at three. On the rebuilt run B the third pass changed 326 nets.

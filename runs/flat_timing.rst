Flat timing against sign-off
============================

On the closure run, flat timing (``make flat-timing``) read -0.050 ns of setup in func at the slow corner on ``u_dwell/blank_pipe[3]`` to ``u_dwell/live_time[91]``, while sign-off's slack check put the chip's worst setup at +0.243 ns. The path lies wholly in the top level, so the two timers should agree on it within a few ps.

Runs
----

We repeated both sides on a fresh build of both levels:

- partition: ``signoff run signoff/dpp_channel.toml --only slack -j 3`` on its routed database;
- chip: the same check on the routed database before the ECO (flow variant ``base``, setup -4.919 ns as in run B), from a copy of ``signoff/cortez_dpp.toml`` that differs only in ``files.odb``;
- flat: ``scripts/flat_timing.py`` on the netlists and SPEF files of those two runs, with ``--jobs 3`` (65 s for four modes and two corners).

On this database sign-off times the path at +0.612 ns and flat timing at +0.323 ns, the same 0.29 ns gap as on the closure run.

The path in both timers
-----------------------

Both sessions reported the path with ``report_checks -format full_clock_expanded -fields {slew cap input_pins fanout}``, and ``report_net`` on the launching register's output. Lines from the two reports (fanout, cap in pF, slew, delay, time in ns):

.. code-block:: text

   sign-off (openroad, database)
        1    0.0226    0.1204    0.1342    0.1342 ^ u_pads.u_pad_core_clk/p2c (sg13g2_IOPadIn)
        8    0.2031    1.2779    1.2120    3.8895 ^ u_dwell/blank_pipe[3]$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)
                       0.0920    0.0027   12.1665 ^ u_dwell/live_time[91]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0978   11.9643   clock reconvergence pessimism
                                            0.6116   slack (MET)
    Pin capacitance: 0.0338-0.0358
    Wire capacitance: 0.1673-0.1673

   flat (sta, Verilog netlists), before the fix
        1    0.0236    0.1226    0.1355    0.1355 ^ u_pads.u_pad_core_clk/p2c (sg13g2_IOPadIn)
        8    0.2077    1.3066    1.2329    3.9391 ^ u_dwell/blank_pipe[3]$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)
                       0.0891    0.0026   12.1391 ^ u_dwell/live_time[91]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.1186   11.9578   clock reconvergence pessimism
                                            0.3227   slack (MET)
    Pin capacitance: 0.0307-0.0404
    Wire capacitance: 0.1673

.. list-table::
   :header-rows: 1

   * - Term
     - Sign-off
     - Flat, before
     - Flat, after
   * - launch clock arrival at ``blank_pipe[3]/CLK``
     - 2.678
     - 2.706
     - 2.678
   * - data arrival at ``live_time[91]/D``
     - 10.999
     - 11.279
     - 10.999
   * - capture clock arrival
     - 12.167
     - 12.139
     - 12.167
   * - uncertainty / reconvergence pessimism
     - 0.300 / 0.098
     - 0.300 / 0.119
     - 0.300 / 0.098
   * - library setup time
     - 0.353
     - 0.356
     - 0.353
   * - slack
     - +0.612
     - +0.323
     - +0.612

Every wire capacitance, the derates (5% early and late), the uncertainty and the clock period were the same in both sessions. What differed at every stage was the pin capacitance, the larger in the late path and the smaller in the early one. The late side is slower at each stage and the early side faster, and the wider spread also raises the reconvergence pessimism credit, which does not make up for it.

Cause
-----

The two timers read different Liberty files for the standard cells. Sign-off and the flow read the flow platform's copy (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The script read the kit's ``libs.ref`` copy (revision 0.1.4). Their delay and constraint tables agree within 3 ps, but revision 0.1.4 gives every input pin a ``rise_capacitance_range`` and ``fall_capacitance_range`` of about 7 to 14% either side of the nominal value, where 0.1.3 has a single value. The timer loads late paths with the top of the range and early paths with the bottom. Long setup paths at the slow corner therefore came out 0.2 to 0.3 ns worse, and hold paths 15 to 47 ps worse.

We tested the other candidates as well:

- SPEF divider. The chip's SPEF has ``*DIVIDER |``, since its flat names hold a slash. Sign-off reads the database, where the slash is a plain character, and sets the path divider to ``|`` around ``read_spef``. The script reads Verilog, whose reader escapes the slash in ``\u_dwell/...``, and sta then matches the SPEF names with the default divider: no driver was left unannotated, and after the fix every capacitance on the path is equal in both timers. With sign-off's divider set in sta, 30,862 drivers lost their parasitics. The script keeps the default.
- Order of SDC and SPEF. With the SPEF read after the SDC, as the script does, the top-only paths agree exactly (below). Reading it before the SDC as well, as sign-off does, moved paths inside the partitions by up to 3.15 ns in sta, which we have not explained. That order was not adopted.
- SDC variables. ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` (``slow``, ``fast``) have the same values in both.
- Propagated clocks, reconvergence pessimism, uncertainty and derates. After the fix the two reports of the path are identical line for line.
- Partition clock trees. Each partition pin hangs on a feed line of its own, and the clock arrivals at the top's registers are equal after the fix.
- Via resistance. Both timers read the same SPEF files, which carry it.
- Timer version. sta 3.1.0 and the timer in openroad gave the partition alone, with the platform's Liberty, the same slack on all 6,196 endpoints.

Fix
---

``scripts/flat_timing.py`` now reads the standard cells from the flow platform, as the flow and sign-off do. Pads and SRAMs stay the kit's views (the platform's SRAM copies have the same tables). A missing Liberty file is reported as a missing input. ``scripts/clock_tree.py`` loads its design through the same code, so its figures move by the same few ps.

After the fix
-------------

The five worst top-only setup and hold paths of each corner in func mode, flat against sign-off's own endpoint slack (ns):

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Path
     - Sign-off
     - Flat, before
     - Flat, after
   * - slow, setup
     - ``u_dwell/head[0]`` to ``u_dwell/head[2]``
     - -4.919
     - -5.128
     - -4.919
   * - slow, setup
     - ``u_dwell/head[0]`` to ``u_dwell/head[0]``
     - -4.833
     - -5.001
     - -4.833
   * - slow, setup
     - ``u_dwell/head[0]`` to ``u_dwell/head[1]``
     - -4.513
     - -4.706
     - -4.513
   * - slow, setup
     - ``u_dwell/head[0]`` to ``u_link/in_packet``
     - -4.038
     - -4.245
     - -4.038
   * - slow, setup
     - ``u_link/_759_`` to ``u_bist/bist_pass``
     - -1.002
     - -1.180
     - -1.002
   * - slow, hold
     - ``u_slow/g_port[1].buffer_q[6]`` to delay SRAM ``A_DIN[6]``
     - +0.060
     - +0.013
     - +0.060
   * - slow, hold
     - ``u_slow/g_port[0].buffer_q[39]`` to delay SRAM ``A_DIN[39]``
     - +0.070
     - +0.025
     - +0.070
   * - slow, hold
     - ``u_slow/g_port[1].buffer_q[49]`` to delay SRAM ``A_DIN[49]``
     - +0.077
     - +0.032
     - +0.077
   * - slow, hold
     - ``u_hist3/u_collar0.value_q`` to ``u_hist3/u_bank1`` ``A_BIST_DIN[14]``
     - +0.101
     - +0.075
     - +0.101
   * - slow, hold
     - ``u_slow/g_port[0].buffer_q[37]`` to delay SRAM ``A_DIN[37]``
     - +0.103
     - +0.058
     - +0.103
   * - fast, setup
     - ``u_link/valid_q`` to ``out_valid``
     - +0.524
     - +0.499
     - +0.524
   * - fast, setup
     - ``u_link/out_data_core[9]`` to ``out_data[9]``
     - +0.526
     - +0.500
     - +0.526
   * - fast, setup
     - ``u_link/out_data_core[14]`` to ``out_data[14]``
     - +0.556
     - +0.531
     - +0.556
   * - fast, setup
     - ``u_link/out_data_core[13]`` to ``out_data[13]``
     - +0.558
     - +0.534
     - +0.558
   * - fast, setup
     - ``u_link/out_data_core[10]`` to ``out_data[10]``
     - +0.566
     - +0.542
     - +0.566
   * - fast, hold
     - ``u_slow/g_port[1].buffer_q[6]`` to delay SRAM ``A_DIN[6]``
     - -0.027
     - -0.057
     - -0.027
   * - fast, hold
     - ``u_hist3/u_collar0.value_q`` to ``u_hist3/u_bank1`` ``A_BIST_DIN[14]``
     - +0.002
     - -0.013
     - +0.002
   * - fast, hold
     - ``u_hist3/u_collar0.value_q`` to ``u_hist3/u_bank1`` ``A_BIST_DIN[28]``
     - +0.007
     - -0.009
     - +0.007
   * - fast, hold
     - ``u_hist3/u_collar0.value_q`` to ``u_hist3/u_bank1`` ``A_BIST_DIN[30]``
     - +0.007
     - -0.008
     - +0.007
   * - fast, hold
     - ``u_slow/g_port[1].buffer_q[14]`` to delay SRAM ``A_DIN[14]``
     - +0.008
     - -0.021
     - +0.008

All twenty agree to 0.1 ps after the fix. Over all 40,792 top-only endpoint checks of each corner, flat and sign-off found the same startpoint. All but 1,772 at the slow corner and 37 at the fast corner agree within 1.5 ps. Each of those paths crosses a net that also loads a partition pin, where sign-off takes the pin capacitance of the partition's Liberty and flat timing sees the partition's own wire and input buffer. The largest is 48 ps on ``u_adc_b.sample_last`` to ``u_adc_b.phase[1]``, whose net ``sample_b_last`` also drives ``sample_last`` of ``u_channel2`` and ``u_channel3`` (0.0435 pF each in the view, and 0.275 pF of wire in all against 0.185 pF in sign-off). Flat timing is the truer figure there. Paths inside the partitions agree with the partition's own sign-off run within 15 ps at the slow corner and 5 ps at the fast one.

The worst slack of every mode and corner now equals the chip's own figure from sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, before / after
     - Hold, before / after
     - Sign-off, setup / hold
   * - func and bist, slow
     - -5.128 / -4.919
     - +0.013 / +0.060
     - -4.919 / +0.060
   * - func and bist, fast
     - +0.499 / +0.524
     - -0.057 / -0.027
     - +0.524 / -0.027
   * - shift and capture, slow
     - +4.771 / +4.838
     - -0.473 / -0.418
     - +4.838 / -0.418
   * - shift and capture, fast
     - +7.173 / +7.211
     - -0.232 / -0.197
     - +7.211 / -0.197

The worst setup through the partition pins went from -0.079 to +0.315 ns at the slow corner, and the worst hold from +0.036 to +0.068 ns at the fast corner. The run still ends in FLAT TIMING FAIL, on the misses that sign-off also reports for this database before its ECO. ``make flat-timing-bad`` still fails as it should (hold -4.170 ns on the late partition clock), as does ``make clock-tree-bad``.

What was not run
----------------

``make flat-timing`` itself reads the whole sign-off runs under ``build/signoff``, which were not present, so the script ran on the runs above. The ECO database of the closure run was not timed again, so the -0.050 ns recorded for it has no new figure yet. We expect it to read near sign-off's +0.243 ns. The typical corner is not part of the flat check.

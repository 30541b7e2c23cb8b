Release 1.1 power table
=======================

Release 1.1 draws 82.242 mW on the workload, and release 2.0 must bring it to 66.0 mW with each partition at 7.5 mW. Before the rebuild we broke the signed-off figure down by kind, by first-level hierarchy and by register group, to see whether clock gating can reach those targets and where the cut has to come from.

The numbers come from revision 2's sign-off runs on run 4's build (Clean-checkout sign-off runs, section Run 4), as written by ``make signoff-rev2`` at eb35a59 on that build, whose figures equal run 4's. We ran ``make power-table`` at b4e5c8b with ``POWER_CHIP_RUN`` and ``POWER_PARTITION_RUN`` set to that build's ``build/rev2/build/signoff/cortez_dpp-rev2`` and ``build/rev2/build/signoff/dpp_channel``. The script reads sign-off's own per-instance power table of each level, written in the session of its power check (typical corner, extracted parasitics, activity of the chip bench's ``workload`` run on the final netlist), and the final netlist and activity of the same run. The power check's own lines:

::

   cortez_dpp-rev2  total  82.24 mW on the run test=workload, mode func, corner typ_1p20V_25C
                    note   each dpp_channel counts with the 9.352 mW of its own run
   dpp_channel      total  9.352 mW on the run test=workload, mode func, corner typ_1p20V_25C

The partition's typical Liberty has no power tables, so the chip's instance table gives each ``u_channel<n>`` 0 W and sign-off adds the partition's own 9.352 mW to each. The script does the same, and the rows of every table add up to ``power_mw`` of their level (``POWER TABLE PASS``).

How the table is made
---------------------

- The clock network is traced in the final netlist from each clock port through its input pad, buffers, inverters, delay cells, clock gates (``sg13g2_slgcp_1`` from ``CLK`` to ``GCLK``) and test clock muxes, whose select is taken from the workload (``test_mode`` is 0, so only the functional clock passes). Every kit cell passed on the way counts as clock network. This rule gives exactly sign-off's clock class at both levels, and the other kinds equal sign-off's classes too (macro 44.682 mW is partitions plus SRAMs).
- A register group is the flops and latches of one RTL register, with the bit index and the synthesis suffix stripped. An unnamed flop takes the name of its Q net. A group is gated when its clock pins lie below a clock gate.
- The duty column is the share of the group's own clock cycles in which the busiest bit's Q changes on the workload (toggle rate over the clock rate). A load that writes the same value is not seen, so this is a lower bound on the group's load-enable duty. The enable duties themselves are measured later, on the gated RTL.
- A leaf clock driver is a clock cell whose output reaches only flops, latches, macros and dummy loads. Its power is shared evenly over its flops, and the group's share is listed beside the flops' own power.

By kind and hierarchy
---------------------

Chip, with each partition as one macro:

====================================================  =========  ======  =====
Kind                                                  Instances      mW      %
====================================================  =========  ======  =====
partitions                                                    4  37.407   45.5
SRAM macros                                                  10   7.275    8.8
pads                                                        411   8.589   10.4
clock network                                              2400  12.798   15.6
sequential (flops, latches)                                6590  14.852   18.1
combinational                                            104656   1.321    1.6
own logic (clock network, sequential, combinational)             28.971   35.2
total                                                    114071  82.242  100.0
====================================================  =========  ======  =====

====================  =====  =========  =====  =====  ======  ======  =====  ========
Hierarchy             Flops  Partition   SRAM   Pads   Clock    Seq.  Comb.  Total mW
====================  =====  =========  =====  =====  ======  ======  =====  ========
clock tree                0                           12.673                   12.673
u_channel0                0      9.352                                          9.352
u_channel1                0      9.352                                          9.352
u_channel2                0      9.352                                          9.352
u_channel3                0      9.352                                          9.352
u_pads                    0                    8.589                            8.589
u_slow                 1033             2.930          0.020   2.336  0.740     6.026
u_dwell                1861                            0.012   3.021  0.030     3.063
u_hist0                 244             1.060                  0.998  0.038     2.096
u_hist2                 240             1.071                  0.968  0.032     2.070
u_hist1                 240             1.061                  0.971  0.029     2.061
u_hist3                 240             1.067                  0.965  0.024     2.057
u_config                572                            0.024   1.406  0.062     1.492
u_pipeline              281                                    1.082  0.003     1.085
u_readout               668             0.086          0.007   0.620  0.018     0.732
u_arbiter               175                                    0.718  0.012     0.730
u_adc_b                 354                            0.027   0.523  0.139     0.689
u_adc_a                 373                            0.022   0.487  0.178     0.687
u_link                   68                                    0.298  0.012     0.310
u_cmd                   190                            0.013   0.235  0.002     0.250
u_bist                   37                                    0.160  0.000     0.160
u_reset                   8                                    0.037  0.000     0.037
u_pixel_advance_sync      2                                    0.009  0.001     0.010
u_bist_start_sync         2                                    0.009  0.000     0.009
u_beam_blank_sync         2                                    0.009  0.000     0.009
top level                 0                                           0.000     0.000
total                  6590     37.407  7.275  8.589  12.798  14.852  1.321    82.242
====================  =====  =========  =====  =====  ======  ======  =====  ========

The SRAMs take 7.275 mW: 0.53 mW for each spectra macro, 2.930 mW for the delay SRAM (the top's busiest macro, in ``u_slow``) and 0.086 mW for the readout FIFO. Partition, once:

===========================  =========  =====  =====
Kind                         Instances     mW      %
===========================  =========  =====  =====
clock network                      348  4.691   50.2
sequential (flops, latches)       1011  3.969   42.4
combinational                    13393  0.691    7.4
total                            14752  9.352  100.0
===========================  =========  =====  =====

==========  =====  =====  =====  =====  ========
Hierarchy   Flops  Clock   Seq.  Comb.  Total mW
==========  =====  =====  =====  =====  ========
clock tree      0  4.678                   4.678
u_fast        264  0.007  1.012  0.225     1.244
u_slow        234  0.006  0.685  0.187     0.878
u_regs        169         0.712  0.007     0.720
u_peak        124         0.544  0.104     0.648
u_baseline    109         0.520  0.116     0.637
top level      94         0.422  0.028     0.451
u_ramp         17         0.074  0.022     0.096
total        1011  4.691  3.969  0.691     9.352
==========  =====  =====  =====  =====  ========

``top level`` in the partition is its port registers and the few registers of ``dpp_channel`` itself.

Clock network
-------------

Chip:

======================  ====================  =========  ===========  ============  ========  ===============
Origin                                  Cell  Instances  Internal mW  Switching mW  Total mW  Leaf drivers mW
======================  ====================  =========  ===========  ============  ========  ===============
tree builder                    sg13g2_buf_8       1704        5.852         4.696    10.549            6.800
trunk, branches, feeds         sg13g2_buf_16         70        1.016         0.564     1.580            0.118
trunk, branches, feeds          sg13g2_buf_8         21        0.131         0.059     0.190            0.157
clock gates                   sg13g2_slgcp_1         65        0.101         0.003     0.104            0.000
trunk, branches, feeds          sg13g2_buf_2         81        0.064         0.032     0.096            0.000
trunk, branches, feeds  sg13g2_dlygate4sd1_1         23        0.035         0.022     0.057            0.003
tree builder                   sg13g2_buf_16         11        0.023         0.034     0.057            0.057
tree builder                    sg13g2_inv_4         57        0.051         0.000     0.051            0.000
trunk, branches, feeds  sg13g2_dlygate4sd2_1          8        0.021         0.017     0.038            0.000
test clock muxes               sg13g2_mux2_2          3        0.004         0.017     0.021            0.000
tree builder                    sg13g2_inv_1        304        0.019         0.000     0.019            0.000
tree builder                    sg13g2_inv_2         46        0.017         0.000     0.017            0.000
trunk, branches, feeds  sg13g2_dlygate4sd3_1          3        0.010         0.003     0.014            0.000
other                           sg13g2_inv_4          3        0.002         0.003     0.005            0.000
tree builder                    sg13g2_buf_4          1        0.000         0.000     0.000            0.000
total                                              2400        7.348         5.449    12.798            7.134
======================  ====================  =========  ===========  ============  ========  ===============

Partition:

============  ==============  =========  ===========  ============  ========  ===============
Origin                  Cell  Instances  Internal mW  Switching mW  Total mW  Leaf drivers mW
============  ==============  =========  ===========  ============  ========  ===============
tree builder   sg13g2_buf_16        266        3.168         1.351     4.519            2.736
tree builder    sg13g2_buf_8         17        0.123         0.000     0.123            0.000
tree builder    sg13g2_inv_4         23        0.022         0.000     0.022            0.000
clock gates   sg13g2_slgcp_1          4        0.011         0.002     0.013            0.000
tree builder    sg13g2_inv_2         15        0.007         0.000     0.007            0.000
tree builder    sg13g2_inv_1         23        0.006         0.000     0.006            0.000
total                               348        3.338         1.353     4.691            2.736
============  ==============  =========  ===========  ============  ========  ===============

At the top the tree builder's 1,704 ``sg13g2_buf_8`` take 10.549 mW, two thirds of it in the leaf drivers, and the trunk, branches and feeds that ``flow/cortez_dpp/clock_trunk.tcl`` places take about 2.0 mW (70 ``sg13g2_buf_16``, 21 ``sg13g2_buf_8``, 81 ``sg13g2_buf_2`` and 34 delay cells). The 65 clock gates and three test clock muxes take 0.125 mW. The tree builder was given ``-buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8`` there, and used ``sg13g2_buf_8`` for all its buffers and ``sg13g2_buf_4`` only for one dummy load.

In the partition the clock network is half of the 9.352 mW. ``flow/dpp_channel/config.mk`` sets no ``CTS_BUF_LIST``, so the flow's clock step runs the tree builder without a buffer list, and it took ``sg13g2_buf_16`` for every one of its 254 buffers (4.347 mW) and for 12 of its dummy loads (0.172 mW). Together that is 266 cells and 4.519 mW, of which 3.168 mW is internal power. A tree buffer of the partition draws 17.0 uW on average (11.9 uW internal) against 6.2 uW (3.4 uW internal) for the chip's ``sg13g2_buf_8``.

Register groups
---------------

The table counts 65 ``sg13g2_slgcp_1`` at the top and 4 in the partition. The top's 3,072 flops in fully gated groups (the crossing FIFO entries, the header queue's entries, the slow taps' buffers and stores, the readout slots and the coefficient registers) draw 0.902 mW, about 0.29 uW each. The 3,518 in the other groups draw 13.949 mW, about 4.0 uW each or 40 fJ per cycle, nearly all of it the clock pin. That difference is what gating buys per idle flop.

Chip, grouped by the Q changes of the busiest bit, gated groups apart:

=======================  ======  =====  ========  =============
Busiest bit's Q changes  Groups  Flops  Flops mW  Leaf clock mW
=======================  ======  =====  ========  =============
below 0.1%                  320   1820     7.493          3.457
0.1 to 1%                   110    576     2.181          1.158
1 to 10%                     17     86     0.331          0.164
10 to 50%                    93    751     2.643          1.220
50% and over                 15    285     1.301          0.591
behind a clock gate          77   3072     0.902          0.338
total                       632   6590    14.852          6.927
=======================  ======  =====  ========  =============

The 30 largest groups at the top:

===============================  =====  ========  =====  ========  =============  ==============================================================  ==========
Register group                   Flops     Clock  Gated  Flops mW  Leaf clock mW  Q changes, % of cycles, busiest bit (lower bound on load duty)  Mean bit %
===============================  =====  ========  =====  ========  =============  ==============================================================  ==========
u_dwell/head_words                 288  core_clk     no     1.200          0.627                                                           0.021       0.003
u_dwell/live_time                  192  core_clk     no     0.826          0.390                                                          79.528       3.199
u_slow/u_collar.rdata_q             64  core_clk     no     0.307          0.109                                                          36.891      18.105
u_arbiter/held_energy               64  core_clk     no     0.273          0.144                                                           0.002       0.000
u_slow/slow_tap_data                64  core_clk     no     0.272          0.119                                                          22.905       5.780
u_slow/write_data_q                 64  core_clk     no     0.227          0.123                                                          12.357       1.241
u_dwell/dwell_time                  48  core_clk     no     0.209          0.094                                                          84.034       3.501
u_readout/u_fifo_collar.rdata_q     48  core_clk     no     0.199          0.114                                                           0.181       0.036
u_hist0/u_collar0.rdata_q           32  core_clk     no     0.138          0.065                                                           0.056       0.002
u_hist3/u_collar0.rdata_q           32  core_clk     no     0.138          0.053                                                           0.065       0.003
u_hist1/u_collar1.rdata_q           32  core_clk     no     0.138          0.058                                                           0.037       0.001
u_hist0/u_collar1.rdata_q           32  core_clk     no     0.138          0.058                                                           0.051       0.002
u_hist2/u_collar0.rdata_q           32  core_clk     no     0.138          0.051                                                           0.097       0.004
u_hist1/u_collar0.rdata_q           32  core_clk     no     0.138          0.056                                                           0.065       0.003
u_hist2/u_collar1.rdata_q           32  core_clk     no     0.138          0.057                                                           0.116       0.005
u_hist3/u_collar1.rdata_q           32  core_clk     no     0.137          0.055                                                           0.056       0.004
u_hist0/write_data                  32  core_clk     no     0.137          0.065                                                           0.016       0.001
u_hist1/write_data                  32  core_clk     no     0.136          0.061                                                           0.023       0.001
u_arbiter/held_rise                 32  core_clk     no     0.136          0.071                                                           0.002       0.000
u_hist2/write_data                  32  core_clk     no     0.136          0.057                                                           0.067       0.004
u_hist3/write_data                  32  core_clk     no     0.136          0.056                                                           0.058       0.005
u_dwell/pixel_number                32  core_clk     no     0.135          0.083                                                           0.014       0.001
u_config/samples_a                  32  core_clk     no     0.130          0.056                                                          49.843       3.115
u_config/samples_b                  32  core_clk     no     0.130          0.066                                                          49.843       3.115
u_pipeline/correction_carry4        26  core_clk     no     0.112          0.057                                                           0.037       0.002
u_pipeline/gain_carry6              27  core_clk     no     0.111          0.051                                                           0.146       0.039
u_dwell/entry_live                 768  core_clk    yes     0.099          0.000                                                           0.005       0.000
u_pipeline/gain_sum6                27  core_clk     no     0.098          0.051                                                           0.241       0.148
u_pipeline/correction_sum4          26  core_clk     no     0.096          0.057                                                           0.216       0.122
u_slow/delay3                       16  core_clk     no     0.071          0.028                                                           0.002       0.001
===============================  =====  ========  =====  ========  =============  ==============================================================  ==========

Partition:

=======================  ======  =====  ========  =============
Busiest bit's Q changes  Groups  Flops  Flops mW  Leaf clock mW
=======================  ======  =====  ========  =============
below 0.1%                   57    321     1.383          0.971
0.1 to 1%                    23    130     0.558          0.449
1 to 10%                      4     22     0.092          0.074
10 to 50%                    30    309     1.428          0.997
50% and over                  7     24     0.225          0.073
behind a clock gate           4    205     0.283          0.172
total                       125   1011     3.969          2.736
=======================  ======  =====  ========  =============

The 15 largest groups in the partition:

=========================  =====  =====  =====  ========  =============  ==============================================================  ==========
Register group             Flops  Clock  Gated  Flops mW  Leaf clock mW  Q changes, % of cycles, busiest bit (lower bound on load duty)  Mean bit %
=========================  =====  =====  =====  ========  =============  ==============================================================  ==========
u_fast.line                  112    clk    yes     0.257          0.153                                                          49.722       7.155
u_baseline.difference1        33    clk     no     0.168          0.107                                                          24.831      14.900
u_baseline.correction2        32    clk     no     0.162          0.119                                                          24.831      17.654
u_fast.step2                  16    clk     no     0.155          0.050                                                          99.210      98.180
u_baseline.baseline_value     32    clk     no     0.143          0.107                                                           0.002       0.000
u_peak.energy_raw             27    clk     no     0.140          0.073                                                          24.831      18.211
u_slow.step_acc               26    clk     no     0.140          0.068                                                          24.831      17.959
u_slow.addend                 17    clk     no     0.102          0.061                                                          49.460      33.257
u_fast.previous3              20    clk     no     0.091          0.075                                                           0.603       0.186
u_fast.shaped_value           20    clk     no     0.089          0.063                                                           0.603       0.186
u_slow.group_sum              16    clk     no     0.080          0.051                                                          31.733      24.518
u_regs.threshold              16    clk     no     0.069          0.048                                                           0.002       0.001
u_regs.pileup_length          16    clk     no     0.069          0.039                                                           0.002       0.000
u_ramp.veto_count             16    clk     no     0.069          0.061                                                           0.102       0.014
u_regs.ramp_threshold         16    clk     no     0.069          0.048                                                           0.000       0.000
=========================  =====  =====  =====  ========  =============  ==============================================================  ==========

``u_fast.step2`` changes in 99% of cycles with every bit busy, although a sample arrives only every second cycle. It is a candidate for a sample-rate enable or operand isolation rather than a gate of its own.

Release 2.0 budget
------------------

The release 2.0 budget (Cortez-DPP plan, section Release 2.0) keeps the SRAMs and pads, since their accesses and pin activity are revision 2's. The table supports its starting figures:

================================  ===================  ======================
Part                              Release 1.1 (mW)     Release 2.0 budget (mW)
================================  ===================  ======================
SRAMs and pads                    15.864               15.864
four partitions                   37.407 (4 x 9.352)   30.0 (4 x 7.5)
top's own logic                   28.971               20.136
chip                              82.242               66.0
================================  ===================  ======================

So each partition must lose 1.852 mW (19.8%) and the top's own logic 8.835 mW (30.5%).

At the top, ungated groups whose busiest bit changes in under 1% of cycles hold 9.675 mW of flop power and 4.615 mW of leaf clock buffers. We take out of that band what release 2.0 gates with its full enable or not at all, and leave it out of the saving: synchronizers (0.185 mW), FIFO pointers (0.129 mW), the link's registers (0.250 mW), and the counters, result pins and self-clearing bits that change without a command (0.549 mW). The BIST collars' read data registers (304 flops, 1.301 mW) take the SRAM output in every cycle. Their Q changes in under 0.2% of cycles because most words read are zero, but the readout reads all 1,024 words of each retired bank in every 6,000-cycle pixel, so we count only two thirds of their power as saved. The rest of the band is 1,814 flops with 7.261 mW and 3.501 mW of leaf buffers.

- Gated and idle at 0.29 uW per flop, those 1,814 flops give up about 6.7 mW, the collars about 0.9 mW, and the groups between 1% and 50% (mostly ``u_slow``'s taps and write data) about 2.0 mW at their measured duty. Less about 0.5 mW for some 300 new gates at the present gates' 1.6 uW each, the flops give about 9.1 mW.
- Their leaf buffers give up to about 4.8 mW more, where each gate drives the buffer of its cluster.

That is about 13.9 mW against the 8.835 mW needed, so the table supports the top's budget. The flops alone only just reach it, so the cut also needs the leaf buffers below the new gates. Every figure here is an upper bound, and the gated RTL's measured enable duties will decide how much margin is left.

In the partition, ungated groups under 1% hold 1.941 mW of flop power and 1.420 mW of leaf buffers, of which about 0.23 mW is port registers that stay ungated. Gating the rest gives about 1.6 mW from the flops and up to about 1.2 mW from their leaf buffers, and the groups between 10% and 50% (the slow shaper, baseline and peak datapath at about 25%) up to about 1.8 mW more at their bound, against the 1.852 mW needed. The tree builder's buffer list is a second lever. With ``sg13g2_buf_4`` and ``sg13g2_buf_8``, as at the top, and the same number of tree cells, the internal power of the tree would fall from 3.168 mW to about 0.9 mW, about 2.3 mW less. The two overlap in the leaf buffers, but either one alone reaches 7.5 mW, so the table supports the partition's target with margin. Each milliwatt saved in the partition counts four times at the chip.

Not measured
------------

- Load-enable duties. The duty column is a lower bound, so every saving above is an upper bound on what gating that group gives.
- The savings themselves are derived from this table, not from a run: the cost of new gates, the rebuilt tree, and the partition's tree with ``sg13g2_buf_8`` (its insertion delay, skew and slew included) are unmeasured.
- Each partition counts with ``u_channel0``'s run. The channels at 300 and 250 kcps were not measured on their own.
- Glitch power, since the activity comes from a simulation without delays.
- The leaf share splits a driver's power evenly over its sinks, not by pin capacitance. About 0.5 mW of unnamed combinational cells is placed in a hierarchy through its nets and neighbours.

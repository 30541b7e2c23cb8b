Cortez-DPP plan
===============

Cortez-DPP is a four-channel digital pulse processor for energy-dispersive X-ray spectrum imaging on an SEM. It replaces an FPGA on the detector board and keeps that board's pinout. Two dual-channel ADC ports deliver 14-bit samples at 50 MSPS. Each channel shapes its pulses and measures their energy, and one shared event pipeline bins the events into double-buffered spectra held in SRAM. At every pixel advance the finished spectra are read out, zero-suppressed, over a 16-bit DDR link. The pins, packets and registers are specified in the interface document; this plan gives the processing, the architecture, and the physical plan that carries it.

The chip is built in IHP SG13G2 at 100 MHz. It has two levels: the top ``cortez_dpp``, with the pad ring, the ten SRAMs and the shared logic, and the hardened partition ``dpp_channel``, placed four times as ``u_channel0`` to ``u_channel3``.

Signal processing
-----------------

This section is the bit-exact definition that the RTL and the reference model both follow. All arithmetic is on integers. ``>>>`` is an arithmetic shift right (rounding toward minus infinity), and ``clamp(v, a, b)`` limits ``v`` to the range ``a`` to ``b``.

Samples and decimation groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel receives unsigned 14-bit samples ``x(n)``. The top delivers a sample to both channels of a port in the cycle it leaves the crossing FIFO, with ``sample_last`` set on every fourth sample of the port. The decimation phase counts the port's delivered samples from its last reset (``rst_n`` or the port's domain reset), so ``sample_last`` marks samples 3, 7, 11 and so on. While a BIST run is busy, the top discards FIFO entries and delivers no samples.

Channel restart
~~~~~~~~~~~~~~~

A channel restarts when any of these occurs:

- ``rst_n`` is released;
- a sample arrives with ``sample_dropped`` set (the restart takes place before that sample is processed);
- four consecutive core cycles pass without a sample (the restart takes place before the next sample);
- ``FAST_RISE`` or ``FAST_FLAT`` changes, or the port's slow L or G changes (the restart takes place in the cycle the new value is registered in the partition).

A restart clears the fast delay line, the fast accumulator, the decimation sum, the slow accumulator, the pending candidate, the pile-up and veto state and the rise measurement. Sample index ``n`` and step index ``m`` count from 0 again. Values from before the restart read as zero, so ``x(j) = 0`` and ``s(j) = 0`` for ``j < 0``.

The channel is dead for refill from the restart until both ``n >= FAST_LENGTH`` samples have been processed and the slow step ``m = 2L + G`` has been computed. At that step the baseline is loaded (see Baseline). Step ``2L + G`` is the first whose window holds no partial group.

Fast shaper
~~~~~~~~~~~

With rise ``K`` and flat top ``M`` (``2K + M <= FAST_LENGTH``)::

    f(n) = f(n-1) + x(n) - x(n-K) - x(n-K-M) + x(n-2K-M),   f(-1) = 0

``f`` is held as a 20-bit signed value, which cannot overflow for these sizes.

A trigger crossing occurs at sample ``n`` when ``f(n-1) < T <= f(n)``, with ``T`` the unsigned ``THRESHOLD``. A crossing is a trigger when the channel is out of refill and out of veto. Crossings during refill or veto are ignored.

A reset step is detected at sample ``n`` when ``f(n) <= -R``, with ``R`` the unsigned ``RAMP_THRESHOLD``, outside refill.

Rise time
~~~~~~~~~

After a trigger at sample ``nt``, the rise time counts the samples ``n > nt`` with ``f(n) > f(n-1)`` up to the first sample with ``f(n) <= f(n-1)``, which ends the measurement. The count saturates at 255. A capture before the measurement ends uses the count so far.

Slow shaper
~~~~~~~~~~~

The decimation sum ``s(m)`` adds the channel's samples of one group, from the first sample after the previous ``sample_last`` (or after the restart) up to and including the sample with ``sample_last``. It is an unsigned 16-bit value. The first group after a restart may be partial. With rise ``L`` and flat top ``G`` of the channel's port::

    acc(m) = acc(m-1) + s(m) - s(m-L) - s(m-L-G) + s(m-2L-G),   acc(-1) = 0

``acc`` is a 26-bit signed value. The three delayed terms are the taps at ``L``, ``L + G`` and ``2L + G``, read from the shared delay SRAM. A tap whose index is negative reads as zero, whatever the SRAM holds.

The group that contains sample ``n`` is the trigger's step ``mt``: the number of groups completed since the restart when sample ``n`` is processed. A sample is processed (fast shaper, reset step, trigger, pile-up and rise time) before the step that it completes, so a trigger on the last sample of step ``mc`` finds its candidate still pending.

Veto
~~~~

A reset step starts a veto, or restarts a running one. The veto covers the first ``max(VETO, 2L + G)`` steps completed after the last detection. While the veto runs, the channel is dead, crossings are ignored and the baseline holds. A reset step also rejects a pending candidate.

Candidates and pile-up
~~~~~~~~~~~~~~~~~~~~~~

A trigger at sample ``nt`` in step ``mt`` makes a candidate with capture step ``mc = mt + L + (G >> 1)``, unless:

- a candidate is already pending: the pending one and the new trigger are both rejected for pile-up;
- fewer than ``PILEUP`` samples have passed since the previous trigger (``nt - nprev < PILEUP``): the new trigger is rejected for pile-up;
- the pile-up window is open: the new trigger is rejected for pile-up.

Each rejection opens, or extends, the pile-up window from the rejecting trigger to the end of step ``mt + 2L + G``. The channel is dead while the window is open. ``PILEUPS`` counts each rejected candidate or trigger once, but not a candidate rejected by a reset step. ``TRIGGERS`` counts rejected triggers too, and ``nprev`` is the previous trigger, rejected or not. Every trigger restarts the rise measurement, and the count includes the last sample of step ``mc``.

Baseline
~~~~~~~~

The baseline ``B`` is a 32-bit signed value with six fraction bits. It is loaded with ``acc(m) << 6`` at step ``2L + G``, even where the ``FAST_LENGTH`` condition ends refill later. After that, at every step ``m`` with no veto, no pile-up window, no pending candidate and no trigger crossing in steps ``m - (2L + G)`` to ``m``::

    B = B + (((acc(m) << 6) - B) >>> BASELINE_SHIFT)

The conditions at step ``m`` are taken after its last sample, and a candidate captured at step ``m`` counts as pending. The crossings counted are every crossing of ``T`` since the restart, including those ignored during refill or a veto. A pulse whose leading edge falls in the step before its crossing can still enter that step's update, so thresholds are set just above the noise.

Peak capture and events
~~~~~~~~~~~~~~~~~~~~~~~

When ``acc(mc)`` of a pending candidate is computed, the peak register loads (pipeline cycle 0) and the candidate ends::

    e      = acc(mc) - (B >>> 6)
    energy = clamp(e >>> ENERGY_SHIFT, 0, 65535)

The baseline used is the one before step ``mc``. The capture cycle follows the last sample of step ``mc`` by a fixed pipeline delay: ``event_valid`` leaves 18 cycles after ``sample_last`` at the partition's pins, and up to 3 cycles later when samples arrive in a burst. The event is dropped if ``dwell_dead`` is set in the capture cycle, and discarded if ``dwell_blank`` is set. A veto, pile-up window or restart that starts after the last sample of step ``mc`` cannot hold a candidate pending at its capture step, so only the dwell decides. Captures of steps written before an L or G change are dropped. At the partition's pins this applies to every capture whose step has its tap 3 registered at the same clock edge as the new ``slow_rise`` or ``slow_flat`` value, or at a later edge. A step's tap 3 is registered at the partition's pins 15 or 16 core cycles after the ADC clock's rising edge that writes the step's last sample into the crossing FIFO, as the FIFO's synchronizer resolves. Otherwise it leaves the partition one cycle later with its energy, rise time and the registered ``dwell_bank`` of the capture cycle.

Dead time
~~~~~~~~~

The partition's ``dead`` output is set for every cycle in which the channel is in refill, in a veto, in an open pile-up window, or has ``dwell_dead`` set. A gap of four cycles without a sample counts as refill from its fourth cycle.

Event pipeline
~~~~~~~~~~~~~~

For an event of channel ``c`` with energy ``E`` and rise ``r``::

    product   = r * BALLISTIC[c]                        (16 bits)
    corrected = min(E + ((E * product) >> 16), 65535)
    scaled    = (corrected * GAIN[c]) >> 16
    bin       = clamp(scaled + OFFSET[c], 0, 2047)

``OFFSET`` is signed. The bin goes to detector ``c``'s bank tagged by the event: word ``bin >> 1``, bits ``[15:0]`` for an even bin and ``[31:16]`` for an odd one. The count saturates at 65,535. An event that meets a saturated count is discarded and sets the detector's ``saturated`` flag for that pixel.

Dwells
~~~~~~

The top drives ``dwell_bank`` (the active bank), ``dwell_blank`` (the synchronized beam blank, gated by ``run``) and one ``dwell_dead`` per channel (set while the dwell owns no open bank, while the spectra are cleared, and while no dwell runs). Each partition registers them, and its channel's dwell boundary is the cycle in which its registered ``dwell_bank`` changes. The top's live-time and dwell-time counters for that channel are delayed so that they change dwell in that same cycle. A cycle belongs to a dwell's time when the registered ``dwell_blank`` is clear and a dwell runs, and to the channel's live time when, in addition, ``dead`` is clear. The top's counters see each partition cycle three core cycles after ``dwell_control`` drives its outputs: one for the partition's input register, one for its ``dead`` output register and one for the input register at ``dwell_control``. ``dwell_bank`` changes only when a dwell that owned a bank ends, so the counters take every dwell boundary from ``dwell_control``'s own delayed pixel advance. A dwell opens the same bank of all four detectors in one cycle, the bank not retired last. In one cycle ``dwell_control`` takes the pixel advance first, then the queue reservation, then the opening of banks, so an entry or bank freed in the cycle of an advance goes to the new dwell.

Architecture
------------

Partition ``dpp_channel``:

- ``ramp_detect``: reset-step detection and the veto.
- ``fast_shaper``: the fast trapezoid on a delay line of ``FAST_LENGTH`` flip-flop stages, trigger crossing, rise time, refill count.
- ``slow_shaper``: decimation sum, slow recursion on the taps from the top, step count.
- ``baseline``: the averaged baseline.
- ``peak_capture``: candidates, pile-up, capture, event output registers.
- ``channel_regs``: the channel's registers on the register bus.

Top ``cortez_dpp``:

- ``pad_ring``: the 80 pads.
- ``adc_capture`` (two): DDR capture at the pads, an 8-entry ``async_fifo`` into the core domain, decimation phase and ``sample_last``.
- ``cmd_receiver``: DDR nibble capture, byte assembly with a start-of-packet and an end-of-packet mark, an 8-entry ``async_fifo`` of bytes into the core domain. ``async_fifo`` has Gray-coded pointers, two-flop pointer synchronizers and a clock gate on each entry.
- ``config_decoder``: packet decode and check, chip registers, the channel register bus, sample counters, error counters, domain reset pulses, the response register.
- ``slow_delay``: the scheduler of the shared 256x64 delay SRAM and the slow taps of all four channels.
- ``event_arbiter``: four one-entry event buffers and a round-robin grant.
- ``event_pipeline``: ballistic-deficit correction, gain, offset and clamp.
- ``histogram_bank`` (four): read-modify-write with forwarding into the active bank, read-and-clear of the retired bank, clear of both.
- ``dwell_control``: strobes, bank swap, pixel number, live and dwell times, the header queue.
- ``readout``: lockstep scan of the four retired banks, record merge, the 256x48 FIFO SRAM.
- ``link_transmitter``: sequence framing, read responses, ``out_ready`` handling, output registers and the ``out_clk`` divider.
- ``bist_controller`` and one ``bist_collar`` per SRAM.
- Wrappers: ``sram_1024x32``, ``sram_256x64``, ``sram_256x48``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``.

Event latency
~~~~~~~~~~~~~

Peak capture to histogram write takes 12 cycles, and 13 when the bank's read slot is taken. The requirement is at most 14.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Step
   * - 0
     - partition
     - peak register loads
   * - 1
     - partition
     - ``event_*`` output registers
   * - 2
     - top
     - arbiter grant, channel coefficients selected
   * - 3
     - top
     - ``product``, the 8 x 8 multiply of rise time and ``BALLISTIC``
   * - 4
     - top
     - partial products of ``E * product`` and ``E`` reduced to a sum and a carry word
   * - 5
     - top
     - correction add and limit to 65,535
   * - 6
     - top
     - partial products of the gain and ``OFFSET << 16`` reduced to a sum and a carry word
   * - 7
     - top
     - gain add, clamp, bin register
   * - 8
     - bank
     - request register
   * - 9
     - bank
     - SRAM read
   * - 10
     - bank
     - read data register, straight from ``A_DOUT``
   * - 11
     - bank
     - increment and forwarding mux into the write data register
   * - 12
     - bank
     - SRAM write

Each multiply of the event pipeline is split at a carry-save boundary, so no cycle holds a multiply and its carry-propagate add. Partial products and the added term pass six levels of 3:2 compressors into two 34-bit words, which the next cycle adds. The offset enters the gain tree at bit 16, where it leaves the floor of the scaled value unchanged, so the clamp takes bits 33 to 16 of the sum. On the flow's synthesized netlist at the slow corner, without wires, the slowest stage arrives at 3.62 ns, against 4.78 ns when each multiply was completed in its own cycle.

A bank starts reads only on cycles of one parity, so its writes, three cycles later, fall on the other parity and never meet a read. Counting the rising edges of ``clk`` from the release of ``rst_n`` as 1, a bank reads only on odd edges and writes only on even edges. An event sampled on an even edge is written four edges later, and one sampled on an odd edge is held one cycle in the request register and written five edges later. It is never held twice. An event whose read comes one cycle before the previous event's write of the same word takes the write data register instead of the read data register. The match is on bank and word address, not bin, and all 32 bits are forwarded, because the whole word is written back. Two requests to one bank one cycle apart are outside its contract, and an assertion flags them. The write data register, the forwarding mux and the 16-bit saturating increment form a one-cycle loop, which no added stage can break (ESE532 lecture "Spatial Computations", sections Cycle Observation and Initiation Interval). The shaper accumulators are the same kind of loop: one adder and one register, with the differences ahead of them pipelined.

The drain after a bank swap is 17 cycles and has no slack: a peak captured in the last cycle that carries the old tag is written in cycle 16 after the swap when it waits one cycle for parity and three for arbitration. The readout takes the saturation flags 18 cycles after ``dwell_bank`` changes and scans the retired bank from cycle 20.

The scan of a retired bank reads one word per ``scan_valid``; ``scan_data`` follows four edges later (``SCAN_LATENCY``), and a nonzero word is written to 0 three edges after its read. ``saturated[b]`` is set two edges after the read of an event that finds its count at 65,535 and clears when word 1023 of bank ``b`` is scanned. ``clear_busy`` is high from reset and for 1,024 cycles after ``clear_start``. No functional SRAM access is made while ``bist_busy`` is high.

In the chip a bank serves one channel, whose events are at least one slow step apart, so forwarding is never reached from the pins. It is exercised by the Murphi model and the unit testbench of ``histogram_bank``, and the top-level coverage excludes that branch for this reason.

Unit interfaces
~~~~~~~~~~~~~~~

The partition's ports are listed in the interface document's companion table below. Every partition port is registered inside the partition, so the top sees flop-to-flop paths across the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock, reset released synchronously at the top
   * - ``sample_data[13:0]``, ``sample_valid``, ``sample_last``, ``sample_dropped``
     - in
     - one sample, last of a decimation group, dropped sample before it
   * - ``reg_write``, ``reg_addr[3:0]``, ``reg_wdata[15:0]``
     - in
     - register write; ``reg_addr`` also selects the read
   * - ``reg_rdata[15:0]``
     - out
     - the register at ``reg_addr``, two cycles after ``reg_addr``
   * - ``slow_write_data[15:0]``, ``slow_write_valid``
     - out
     - decimation sum ``s(m)``, once per group, in the same cycle in both channels of a port
   * - ``slow_tap_data[15:0]``, ``slow_tap_valid``, ``slow_tap_index[1:0]``
     - in
     - tap 1 (``L``), 2 (``L + G``) or 3 (``2L + G``) of the step just written
   * - ``slow_rise[7:0]``, ``slow_flat[7:0]``
     - in
     - L and G of the channel's port
   * - ``event_valid``, ``event_energy[15:0]``, ``event_rise[7:0]``, ``event_bank``
     - out
     - one event, cycle 1
   * - ``dwell_bank``, ``dwell_blank``, ``dwell_dead``
     - in
     - dwell state from ``dwell_control``
   * - ``dead``
     - out
     - channel dead in this cycle
   * - ``scan_enable``, ``scan_in``, ``scan_out``, ``test_mode``
     - both
     - scan; ``scan_out`` is driven by the inserted chain

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Role
   * - 8
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 416.64 x 336.46
     - spectra, two banks per detector
   * - 1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - slow-shaper delay taps
   * - 1
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - readout FIFO, one record per word

The delay SRAM holds two successive decimation sums of both channels of one port in each 64-bit word: bits ``[15:0]`` and ``[31:16]`` hold the even step of the even and odd channel, bits ``[47:32]`` and ``[63:48]`` the odd step. Port A owns words 0 to 127 and port B words 128 to 255, so each keeps 256 steps, enough for ``2L + G <= 255``. Each tap keeps the word it last read, so per two steps a port needs one write and three reads, which is at most half the macro's cycles at the nominal rate. Port A uses the even cycles and port B the odd ones. For every step, ``slow_delay`` returns the taps with index 1, 2 and 3 on successive cycles, 4 to 6 cycles after the write and before the next one. Since four samples at the fastest ADC clock span 79.96 ns and a pointer crossing moves a delivery by at most one edge, successive steps of a port are at least 7 core cycles apart.

Every macro's ``A_DLY`` is tied to 1. BIST uses the macros' own BIST ports, so no mux is added on a functional SRAM path.

Size
----

The sizing parameter is ``FAST_LENGTH``, the longest fast-shaper delay, which the requirements accept from 8 to 24 samples. We counted cells at the first synthesis of each level with ``FAST_LENGTH`` = 16, in the flow's Yosys run (ABC with the area script, slow library):

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Measured cells
     - Cell area (um\ :sup:`2`)
   * - ``dpp_channel``, each
     - 4,500
     - 6,963 without ABC's 571 buffers (7,534 with them), 1,129 flip-flops
     - 105,584, and 121,971 after scan replacement
   * - ``cortez_dpp`` alone
     - 14,000
     - about 26,300 standard cells (26,414 instances less 80 pads, ten SRAMs and four partitions)
     - 457,121
   * - chip
     - 32,000
     - about 54,000
     -

The partition sweep at the same settings gave 6,718 cells at ``FAST_LENGTH`` = 8 and 8,300 at 24, about 100 cells per sample of delay per channel. Every value in the range leaves the chip well above 32,000 cells, so we set ``FAST_LENGTH`` to 8, the value nearest the plan. The fast shaper then allows ``2K + M <= 8``, and ``FAST_RISE`` resets to 3 with ``FAST_FLAT`` at 2.

The split between the levels differs from the plan. The top's largest units are ``dwell_control`` (5,755 cells, most of them the four header-queue entries of about 290 bits and the 288-bit copy of the head entry), ``event_pipeline`` (4,381, its two 16 x 16 multiplies as carry-save trees), ``slow_delay`` (2,983) and ``config_decoder`` (2,589). The head-entry copy and the carry-save split took the top from 26,414 to 27,066 instances and added 16,384 um\ :sup:`2` of cells in synthesis, about half a point of utilization once their flops are scan-replaced, which the floorplan figures below do not include yet. The chip's cells of both levels and SRAMs still fit the 53% starting utilization on the floorplan below, since the core was sized from the measured areas.

Budgets and margins
-------------------

Throughput
~~~~~~~~~~

Each channel takes a sample in any cycle in which its crossing FIFO holds one, so it keeps up with an ADC clock faster than half the core clock. At 50 MSPS a channel sees one sample every 2.00 core cycles on average. The sustained workload measures this as ``cycles_per_sample``, from the channels' own sample counters, against the goal of at most 2.0.

Through a two-flop Gray-pointer crossing, a sample becomes visible to the core two to three cycles after it is written. Four successive samples therefore span at least 50 ns, and one decimation group at least 70 ns (7 cycles), which bounds how soon a channel's next slow step can follow.

Delay SRAM schedule
~~~~~~~~~~~~~~~~~~~

Per port and per two slow steps (16 cycles at the nominal rate) the scheduler issues one write and three reads, since each tap reads a word once and uses both of its halves. Both ports together use 8 of 16 cycles, so the macro is at most 50% busy. The slack covers ADC clocks a little fast and samples one cycle apart.

Spectra and FIFO ports
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Accesses
     - Peak use
   * - active bank
     - one read and one write per event
     - 2 of 2 cycles at one event per bank every two cycles (unit test); 2 of 14 in the chip, where a channel's events are a slow step apart
   * - retired bank
     - one read per word, one clearing write per nonzero word
     - 2 of 2 cycles while scanning, 2,048 cycles per pixel
   * - clear after reset or BIST
     - one write per word, both banks in parallel
     - 1,024 cycles
   * - readout FIFO
     - one write and one read per record
     - 2 of 3 cycles at the link rate

Link bandwidth
~~~~~~~~~~~~~~

The link carries one 16-bit word per core cycle (out_clk at 50 MHz, both edges), 1.6 Gbit/s. A pixel packet costs 21 words plus 3 per record. In the minimum dwell of 5,000 cycles the link therefore sends up to 1,659 records, while the four banks hold at most 4,096 nonzero words. The scan of the retired banks takes 2,048 cycles, well inside the dwell. A busier pixel, or a low ``out_ready``, makes the readout outlast the dwell, and the busy-bank rule then keeps the next dwell dead until its bank is free.

BIST
~~~~

March C- is ``{w0; up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); r0}``, ten operations per word. Over 1,024 words and two backgrounds it takes 20,480 operations at one per cycle. With the idle cycles around each ``A_BIST_EN`` change and the compare pipeline this is about 20,500 cycles, and the clear adds 1,024, so a run ends within 22,000 cycles, well under the 50,000 required.

Resets
~~~~~~

``rst_n`` must be low for at least 200 ns. The slowest clocks (20 ns) then see ten edges, more than the four that the two-flop reset synchronizers and the capture registers need. A domain reset from the ``RESET`` register lasts 16 core cycles (eight ADC or command clock periods) and the core-side half of the crossing FIFO stays in reset eight cycles longer, so the core side is released only after the write side has restarted with empty pointers.

IR drop
~~~~~~~

The requirement allows 3% static drop per rail. Since the drops of the two levels add, we give the top 2.0% and the partition 1.0%.

Floorplan
---------

The floorplan follows the data flow from the ADC pads on the west and south edges to the link pads on the east edge. ``scripts/check_floorplan.py`` holds the flow's database to every rule of this section.

Die and core
~~~~~~~~~~~~

The east edge carries 23 pads (19 link pads and one core and one I/O supply pair), which sets the die height at 2,600 um. Each side keeps 320 um for the seal ring, bond pads and pad row and about 40 um for the core ring, and the core is 1,882.44 um tall (498 rows), so that the east stack of banks keeps 40 um to the core edge at both ends.

The width follows from the 53% starting utilization, counted as the standard cells of both levels plus the SRAMs over the chip core:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - ten SRAMs
     - 1,285,492
   * - four partitions at their floorplan, after scan replacement
     - 463,312
   * - top cells after synthesis, plus scan replacement of 6,016 flops
     - 544,443
   * - about 1,700 hold buffers at SRAM inputs
     - 27,760
   * - total, over 0.53
     - 4,379,000

The core is therefore 2,326.56 um wide, and the die 3,050 x 2,600 um, with the core from (360, 355.32) to (2,686.56, 2,237.76). These figures were measured at ``FAST_LENGTH`` = 16. The placed chip at ``FAST_LENGTH`` = 8 reads 53.7%.

Pads
~~~~

Every side has one core supply pair and one I/O supply pair, and I/O filler stands between every two pads.

.. list-table::
   :header-rows: 1

   * - Side
     - Order
   * - west, south to north
     - ``core_clk``, VDD, VSS, ``adc_a_data[0:6]``, IOVSS, ``adc_a_clk``, IOVDD, ``adc_a_data[7:13]``
   * - south, west to east
     - ``adc_b_data[0:6]``, IOVSS, ``adc_b_clk``, IOVDD, ``adc_b_data[7:13]``, VDD, VSS
   * - east, south to north
     - ``out_ready``, ``out_data[0:7]``, IOVSS, ``out_clk``, IOVDD, ``out_valid``, ``out_data[8:15]``, VDD, VSS
   * - north, west to east
     - VDD, VSS, ``rst_n``, ``test_mode``, ``scan_enable``, ``cmd_data[0:1]``, IOVSS, ``cmd_clk``, IOVDD, ``cmd_data[2:3]``, ``cmd_valid``, ``pixel_advance``, ``beam_blank``, ``bist_start``, ``bist_pass``, ``bist_fail``

``out_clk`` is the tenth of the 19 link pads, so its route to the link registers matches the data's.

Macros and partitions
~~~~~~~~~~~~~~~~~~~~~

Coordinates are in um from the core's lower left corner. The wider core moved the bank columns east of the plan's first figures.

- Spectra banks: two columns at x 1,413.28 and 1,869.92, lower pairs at y 40 to 822.92 and upper pairs at 1,059.52 to 1,842.44. In each pair the lower bank is MX and the upper R0, so both pin edges face the 110 um channel between them, which holds that detector's ``histogram_bank`` in a fence.
- Readout FIFO at (1,690.08, 900.74), R0, in the readout strip between the pairs, with the readout, ``dwell_control`` and the link in a fence beside it.
- Delay SRAM at (140, 1,723.66), R0, along the north edge, with ``slow_delay`` fenced below it.
- Partitions, all R0: channel 0 at (40, 646) and channel 1 at (40, 1,192) beside the ADC A pads, channel 2 at (140, 40) and channel 3 at (907, 40) beside the ADC B pads. The south-west corner stays free for the clock root.
- Keep-outs of 40 um on every macro edge without pins and 10 um on an SRAM's pin edge, so that the pair channels keep 90 um of rows. Soft blockages of 20 um sit only at the ends of each pair channel.

Power grid
~~~~~~~~~~

A core ring on TopMetal1 and TopMetal2 inside the pads, Metal1 rails, TopMetal1 vertical straps (3.2 um every 75.6 um) and TopMetal2 horizontal straps (6 um every 75.6 um) with via stacks to the rails, and Metal5 stripes (2 um every 20 um) across each SRAM's Metal4 supply pins. The partition has Metal1 rails and TopMetal1 straps (2.2 um every 75.6 um) as its block pins, which the top's TopMetal2 joins. The partition routes signals on Metal2 to Metal4, so the top crosses it on Metal5. The supply bond pads sit on their pad's supply net, and each supply net has one port with a pin on the core-side bus of every supply pad of its kind, which is where the grid is fed.

Clocking
~~~~~~~~

``core_clk`` enters at the west edge's southmost pad. A root buffer drives a trunk of placed buffers at double width and spacing to the middle of the core, with four branches to the quadrants. Below the branches, the tree builder works under 16 area taps, which are split where their registers lie more than 150 um apart. The trunk also feeds:

- each partition's clock pin, along a buffer line of its own from the nearest trunk buffer, with its delay ahead of the last buffer, so that the partition's registers (0.87 ns behind the pin at the slow corner, from its timing view) meet the top's mean arrival;
- each test clock mux, from the nearest trunk buffer, so that in shift and capture the ADC and command registers stay within the port skew limit;
- the link's output registers, on two taps of their own beside the east pads.

Behind each test clock mux the rising-edge and falling-edge capture registers have separate branches. The input pad's fall is about 1 ns slower than its rise at the slow corner, so the rising branch is delayed until no falling register is more than 0.4 ns after its domain's mean arrival. ``out_clk`` leaves through its register and pad on the same branch as the link data, with a delay cell ahead of the register.

Clock gates of the partition
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 clocks 791 of the partition's 1,013 register bits through 28 ``clock_gate`` instances, where release 1.1 had 205 bits behind four gates. A gate's enable is the full load condition of its group, taken from a register or from one or two gates after one, and its test enable is ``scan_enable``, so shift clocks every register and capture keeps the functional enable. A gated register has no load enable of its own, so a stuck enable changes what it holds. Each gate serves registers of one module instance and drives one clock buffer placed among them.

The gates of registers that are read before their first load (the settings and their copy, the event counters, the veto count and the pile-up state) are also open while ``rst_n`` is low. The reset is asynchronous, but a simulation that starts with ``rst_n`` already low sees no reset edge, and a register behind a shut gate would keep its start value. Every other gated group is loaded before it is read after a reset or restart. The partition's own testbench (``tests/channel/dpp_channel_tb.sv``, an extra bench of the partition's sign-off) starts from zeros, ones and random register values with ``rst_n`` already low and reads every register's reset value, which shows a gate that is shut in reset.

The duty is the share of core clock cycles in which the gate is open on the chip bench's ``workload`` run, measured for ``u_channel0`` by ``make gate-duty``. The other channels agree within 0.0001, except where a gate follows the channel's own pulses: the baseline gates (0.079 to 0.090 over the four channels), the energy and peak gates (0.0006 to 0.0016) and the event counters (up to 0.0032). The saving comes from the partition's per-instance sign-off power table of release 1.1 (run 4 of ``runs/top_signoff.rst``, typical corner, workload activity): the group's present power, less 0.3 uW per bit and the duty times the present power for the gated bits, less 5 uW for the gate. The delay line's gate exists already, so its row counts only the 62 bits it gains. The settings row also pays about 4 uW for the new ``slow_change_q`` register.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Enable
     - Duty
     - Saving (mW)
   * - ``u_settings_gate``
     - ``rise_length``, ``flat_length``, ``span``, ``capture_delay``
     - 34
     - ``slow_change`` or ``slow_change_q`` (L or G differs from the channel's copy in this or the previous cycle), or reset
     - 0.0007
     - 0.129
   * - ``u_regs.u_threshold_gate``
     - ``threshold``
     - 16
     - write to ``THRESHOLD``, or reset
     - 0.0008
     - 0.060
   * - ``u_regs.u_pileup_gate``
     - ``pileup_length``
     - 16
     - write to ``PILEUP``, or reset
     - 0.0008
     - 0.060
   * - ``u_regs.u_ramp_gate``
     - ``ramp_threshold``
     - 16
     - write to ``RAMP_THRESHOLD``, or reset
     - 0.0007
     - 0.059
   * - ``u_regs.u_veto_gate``
     - ``veto_length``
     - 16
     - write to ``VETO``, or reset
     - 0.0007
     - 0.059
   * - ``u_regs.u_triggers_gate``
     - ``triggers``
     - 16
     - ``trigger_q``, or reset
     - 0.0020
     - 0.053
   * - ``u_regs.u_events_gate``
     - ``events``
     - 16
     - ``event_q``, or reset
     - 0.0013
     - 0.054
   * - ``u_regs.u_pileups_gate``
     - ``pileups``
     - 16
     - ``pileup_q`` nonzero, or reset
     - 0.0012
     - 0.055
   * - ``u_fast.u_index_gate``
     - tap positions ``index_*``
     - 9
     - sample with a restart token
     - 0.0000
     - 0.033
   * - ``u_fast.u_line_gate``
     - delay line (112, release 1.1), ``fill``, stage 1 sample, taps, last and full flags
     - 174
     - ``sample_valid``
     - 0.4984
     - 0.103
   * - ``u_fast.u_step_gate``
     - ``step2``, ``last2``, ``full2``
     - 18
     - ``valid1``
     - 0.4984
     - 0.073
   * - ``u_fast.u_value_gate``
     - accumulator ``value3``, ``previous3``, ``last3``, ``full3``
     - 42
     - ``valid2``
     - 0.4984
     - 0.077
   * - ``u_ramp.u_veto_gate``
     - ``veto_count``
     - 16
     - ``control_valid``, or reset
     - 0.4992
     - 0.025
   * - ``u_slow.u_sum_gate``
     - ``group_sum``, ``group_start``
     - 17
     - ``sample_valid``
     - 0.4984
     - 0.033
   * - ``u_slow.u_total_gate``
     - ``group_total``
     - 16
     - ``sample_valid`` and ``sample_last``
     - 0.1246
     - 0.043
   * - ``u_slow.g_entry[0:2].u_entry_gate``
     - one step queue entry each (release 1.1)
     - 3 x 31
     - push into that entry
     - 0.0415
     - 0
   * - ``u_slow.u_addend_gate``
     - ``addend``, ``addend_first``
     - 19
     - tap for the head step (``tap_for_head``)
     - 0.3738
     - 0.056
   * - ``u_slow.u_acc_gate``
     - accumulator ``step_acc``
     - 26
     - ``addend_valid``
     - 0.3738
     - 0.075
   * - ``u_slow.u_last_gate``
     - ``last_capture``, ``last_rise``, ``last_load``, ``last_update``
     - 11
     - ``pop``
     - 0.1246
     - 0.031
   * - ``u_slow.u_flags_gate``
     - ``step_capture``, ``step_rise``, ``step_load``, ``step_update``
     - 11
     - ``last_valid``
     - 0.1246
     - 0.032
   * - ``u_baseline.u_difference_gate``
     - ``difference1``
     - 33
     - step that may update the baseline (``update_start``)
     - 0.0829
     - 0.139
   * - ``u_baseline.u_correction_gate``
     - ``correction2``
     - 32
     - ``update1``
     - 0.0829
     - 0.134
   * - ``u_baseline.u_value_gate``
     - ``baseline_value``
     - 32
     - baseline load at step 2L + G, or ``update2``
     - 0.0829
     - 0.117
   * - ``u_peak.u_control_gate``
     - ``candidate``, ``candidate_count``, ``window_count``, ``previous``, ``since_trigger``
     - 36
     - ``control_valid``, or reset
     - 0.4992
     - 0.060
   * - ``u_peak.u_energy_gate``
     - ``energy_raw``, ``energy_rise``
     - 35
     - captured step (``step_valid`` and ``step_capture``)
     - 0.0006
     - 0.158
   * - ``u_peak.u_peak_gate``
     - ``peak_energy``, ``peak_rise``, ``peak_bank``
     - 25
     - ``energy_valid``
     - 0.0006
     - 0.088

The 586 newly gated bits drew 2.71 mW in release 1.1, and the expected saving is 1.81 mW of the partition's 9.35 mW. The clock tree's nets behind the gates also switch at the gates' duty, which the table does not count.

These registers stay on the free clock:

- Port registers (136 bits): ``sample_*_q``, ``tap_*_q``, ``slow_rise_q``, ``slow_flat_q``, ``dwell_*_q``, the register bus's ``write_q``, ``addr_q`` and ``wdata_q``, ``reg_rdata``, ``slow_write_*``, ``event_*`` and ``dead``. A gated port register would fall outside sign-off's port window of about 0.2 to 0.3 ns.
- The valid, token, last and full flags that load in every cycle, the restart control, the tap queue's pointers and counts, and the registered count increments, each one to three bits.
- ``FAST_RISE``, ``FAST_FLAT``, ``BASELINE_SHIFT`` and ``ENERGY_SHIFT``: four bits each, each with its own write condition, too small to pay for a gate.
- The rise-time count (9 bits), the quiet count (10) and the slow step count with its refill state (11). They load with every control sample, and at a duty of 0.5 a gate would save about 10 uW on each, which its clock buffer would mostly take back.

Clock gates of the chip
^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 adds 104 gates at the top to the 65 of release 1.1, under the same rules as the partition's. A gate serves the registers of one module instance, so a group spread over the die (the BIST collars, the four banks) has one gate at each instance. The two collars of a spectra bank share their bank's collar gate, so that synthesis keeps one copy of their equal broadcast registers, as it did in release 1.1. With a gate in each collar it kept 21 more flops per bank, which filled the bank's pair channel at 77% and overflowed it once scan replacement and the tree had added their cells. Gates of registers whose reset value is read, or that start a run from reset (the slow-delay step, job and setting copies, the link sequencer, the counters and the collars), are also open while ``rst_n`` is low, for the reason given above. The gates of the four ``SAMPLES_HIGH`` copies in ``config_decoder`` (enable: the copy or the clear) are the exception, so a two-state simulation that starts with ``rst_n`` already low reads their start values until the first ``SAMPLES_LOW`` read. Silicon and four-state simulation clear them on the level. ``histogram_bank`` gains a ``scan_enable`` port for its gates.

The duty is the share of core cycles in which the gate is open on the ``workload`` run (``make gate-duty``). The saving is estimated from the chip's per-instance power table of release 1.1 in the same way as for the partition. Gates repeated per bank, channel or port are one row, with the saving of all of them.

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers
     - Bits
     - Enable
     - Duty
     - Saving (mW)
   * - ``u_dwell.u_head_gate``
     - copy of the head header entry
     - 288
     - ``head_refresh``, a register set after a header pop, an allocation or a snapshot
     - 0.0012
     - 1.109
   * - ``u_dwell.u_pixel_gate``
     - ``pixel_number``, ``lost``
     - 48
     - run start, dwell end, allocation or lost pixel
     - 0.0009
     - 0.185
   * - ``u_dwell.u_close_gate``
     - ``close_pixel``, ``close_lost`` (the oldest waiting closing header)
     - 48
     - a closing header moves up to the oldest place, from a stopping run, the second place or the run counters
     - 0.0007
     - none, registers new in release 2.0
   * - ``u_dwell.u_second_gate``
     - ``second_pixel``, ``second_lost`` (the second waiting closing header)
     - 48
     - a closing header joins behind the oldest, from a stopping run or the run counters
     - 0.0007
     - none, registers new in release 2.0
   * - ``u_dwell.g_time[0:4].u_high_gate``
     - bits 47 to 8 of the dwell and live times
     - 5 x 40
     - a dwell boundary, or a carry out of bit 7
     - 0.0037 to 0.0041
     - 0.756, not counted
   * - ``u_config`` command and read path (9 gates)
     - packet count and parity, command fields, execute address and data, the three read stages
     - 155
     - the byte, packet end or read stage that loads each
     - 0.0014 to 0.0064
     - 0.526
   * - ``u_config`` counters (6 gates)
     - ``CMD_ERRORS``, ``READ_DROPS``, ADC drop counters, bits 31 to 8 of the sample counters
     - 112
     - the counted event below saturation, or a carry out of bit 7
     - 0.0007 to 0.0027
     - 0.229, and 0.177 of drop counters not counted
   * - ``u_cmd.u_byte_gate``
     - core-side byte fields of the command FIFO
     - 11
     - ``pop``
     - 0.0064
     - 0.038
   * - ``u_bist.u_march_gate``
     - March position and broadcast
     - 30
     - end of ARM, or state MARCH
     - 0.0007
     - 0.071
   * - ``u_collar_gate`` in each spectra bank, ``u_slow`` and ``u_readout`` (6)
     - collar broadcast and compare pipeline, and the readout FIFO collar's read data
     - 21 to 69
     - ``bist_active`` or ``bist_clear``, or either in the cycle before
     - 0.0007
     - 1.0
   * - ``u_arbiter.g_held[0:3]``, ``u_grant_gate``
     - held events, grant
     - 167
     - the channel's ``event_valid``; any request
     - 0.0006 to 0.0041
     - 0.609
   * - ``u_pipeline.u_stage3_gate`` to ``u_bin_gate``
     - data registers of stages 3 to 7
     - 304
     - the valid bit of the stage before
     - 0.0041
     - 0.949
   * - ``u_hist<d>``: request, fetch, update, write (4 x 4)
     - event stages, ``write_data``
     - 4 x 81
     - the stage's valid (the write data register keeps only the forwarding mux in its loop)
     - 0.0006 to 0.0016
     - 1.059
   * - ``u_hist<d>.u_read0_gate``, ``u_read1_gate`` (8)
     - read data registers, still fed straight from DOUT, which the bank's collars also compare
     - 8 x 32
     - a read of that macro in the cycle before, or a BIST run
     - 0.072
     - 0.93
   * - ``u_hist<d>`` scan and clear (5 x 4)
     - scan address stages, clear address
     - 4 x 54
     - the scan stage's valid; a running clear
     - 0.0245 to 0.1426
     - 0.561
   * - ``u_slow`` (13 gates)
     - settings and their copies, write data, step count, jobs, tap data, read data
     - 350
     - a changed setting, ``slow_write_valid``, a step's arrival, a job start, a delivery, a fetch
     - 0 to 0.374
     - 1.036
   * - ``u_readout``: issue, address, return
     - scan addresses
     - 31
     - a readout start, an issue or a returned word
     - 0.1426
     - 0.086
   * - ``u_link.u_sequence_gate``, ``u_count_gate``
     - sequence state and word stage, record count
     - 40
     - a word sent; the last word of a record or pixel
     - 0.0039 to 0.0143
     - 0.140

Expected saving of the flops at the top: about 8.5 mW. The slow-delay scheduler's read data register, like the banks', is shared with its collar and opens for a BIST run too. The counters that change without a command (dwell and live times, drop counters) are gated with their full enable, and their 0.93 mW is left out of the budget.

These stay on the free clock: synchronizers and reset synchronizers, the crossing FIFOs' pointers, the readout FIFO's pointers (their enable would pass through the pointer compare and arbitration), the ``bist_start`` edge detector, the BIST result pins and ``STATUS`` bits, the controller's state, the self-clearing ``RESET`` bits, the registers at the partitions' ports, the link's output registers and divided clock, the low bytes of the counters, the ADC capture registers at the pads and ``slow_a``/``slow_b`` rise and flat (their enable would need a 17-bit range check), and single valid and state flops.

Power budget
^^^^^^^^^^^^

Release 1.1 draws 82.2 mW on the workload (sign-off power, typical corner). Its power table (``make power-table``, ``runs/power_release_1_1.rst``) splits it as below. The SRAMs and pads keep their power in release 2.0, since the accesses and pin activity are unchanged, so the partitions must come to 7.5 mW each and the top's own logic to at most 20.1 mW.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (mW)
     - Release 2.0 budget (mW)
   * - four partitions
     - 37.41
     - 30.0
   * - ten SRAMs
     - 7.28
     - 7.28
   * - pads
     - 8.59
     - 8.59
   * - top clock network
     - 12.80
     - 20.1 for the three together
   * - top flops and latches
     - 14.85
     -
   * - top combinational logic
     - 1.32
     -
   * - chip
     - 82.24
     - 66.0

Two things bring the top's own logic under its budget. The tree builder took sg13g2_buf_8 for every buffer at the top and sg13g2_buf_16 in the partition. With sg13g2_buf_2 at the leaf clusters and buf_4 above, the partition on release 1.1's RTL signed off at 6.46 mW against 9.35 (clock network 1.86 mW, was 4.69), and the top's clock at the tree stage estimated 8.9 mW against 11.9. At the top the levels above the leaves keep buf_8, since the trees of the large dwell gates (240 and 288 registers) set the insertion delay that every other tree is padded to, and with buf_4 they came out 0.45 ns later. The gates above then stop about 8.5 mW of flops at the top and 1.8 mW in each partition, and the leaf buffers behind them.

RTL freeze
----------

Release 1.0's RTL was frozen at commit ``b78eaab``, whose ``rtl/`` tree (``0bb6fe17``) release 1.0 kept unchanged. Release 2.0 changes the RTL for its clock gates, and its freeze is declared once the chip's first full pass has ended, which it has not yet. For release 1.0, the first full pass and the closure runs after it found no fault that needed an RTL change: their misses were in the clock tree, the pad supplies, the constraints and the routing of long nets, and were fixed there. A later RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Standard cells after synthesis
   * - ``cortez_dpp``
     - 3,050 x 2,600 um
     - (360, 355.32) to (2,686.56, 2,237.76) um
     - 26,972, with 10 SRAMs, 80 pads and 4 partitions
   * - ``dpp_channel``
     - 435.36 x 434.70 um
     - (4.80, 3.78) to (430.56, 430.92) um
     - 6,676

The outlines were measured on the routed databases (``DIEAREA`` and rows). Placed and routed cell counts are in the run records.

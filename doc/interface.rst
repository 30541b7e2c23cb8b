Cortez-DPP interface
====================

Cortez-DPP takes two dual-channel ADC ports, shapes and measures the pulses of four detector channels, and sends one zero-suppressed spectrum packet per pixel over a 16-bit DDR link. The host configures it through in-band packets on a 4-bit DDR command link. This document gives what is seen at the pins and in the registers, fully enough to verify from. The processing that turns samples into events is specified bit by bit in the plan (section Signal processing), and the reference model in ``model/`` follows it.

Pins
----

All signal pads are 3.3 V I/O cells of the kit. Inputs are sampled through ``sg13g2_IOPadIn``, and every output uses ``sg13g2_IOPadOut30mA``. Each side also has one core supply pair (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``) and one I/O supply pair (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``), on the ports ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``. At the slow corner into 10 pF the 30 mA cell gives 4.11 ns rise and 3.91 ns fall delay, against 4.27 ns and 4.05 ns for the 16 mA cell, so it leaves more of the 1.5 ns output window.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side
     - Clock
     - Function
   * - ``core_clk``
     - in
     - west (southmost)
     - own
     - 100 MHz core clock; 25 MHz scan shift clock in test mode
   * - ``adc_a_clk``
     - in
     - west
     - own
     - 50 MHz forwarded clock of ADC port A
   * - ``adc_a_data[13:0]``
     - in
     - west
     - ``adc_a_clk``, both edges
     - ``[6:0]`` channel 0, ``[13:7]`` channel 1; scan in of chain 0 on ``[0]`` and chain 1 on ``[7]``
   * - ``adc_b_clk``
     - in
     - south
     - own
     - 50 MHz forwarded clock of ADC port B
   * - ``adc_b_data[13:0]``
     - in
     - south
     - ``adc_b_clk``, both edges
     - ``[6:0]`` channel 2, ``[13:7]`` channel 3; scan in of chain 2 on ``[0]`` and chain 3 on ``[7]``
   * - ``cmd_clk``
     - in
     - north
     - own
     - 50 MHz forwarded clock of the command link
   * - ``cmd_valid``
     - in
     - north
     - ``cmd_clk``, both edges
     - one valid bit per nibble
   * - ``cmd_data[3:0]``
     - in
     - north
     - ``cmd_clk``, both edges
     - command nibbles
   * - ``pixel_advance``
     - in
     - north
     - asynchronous
     - rising edge ends the current dwell and starts the next
   * - ``beam_blank``
     - in
     - north
     - asynchronous
     - high while the beam is blanked
   * - ``rst_n``
     - in
     - north
     - asynchronous
     - chip reset, active low
   * - ``scan_enable``
     - in
     - north
     - static
     - scan shift enable; 0 in functional use
   * - ``test_mode``
     - in
     - north
     - static
     - all registers on ``core_clk``; 0 in functional use
   * - ``bist_start``
     - in
     - north
     - asynchronous
     - rising edge requests a memory BIST run
   * - ``bist_pass``
     - out
     - north
     - ``core_clk``
     - high after a BIST run that found no error
   * - ``bist_fail``
     - out
     - north
     - ``core_clk``
     - high after a BIST run that found an error
   * - ``out_clk``
     - out
     - east (middle of the link)
     - ``core_clk`` / 2
     - forwarded link clock, 50 MHz
   * - ``out_valid``
     - out
     - east
     - ``out_clk``, both edges
     - one valid bit per word
   * - ``out_data[15:0]``
     - out
     - east
     - ``out_clk``, both edges
     - link words; scan out of chains 0 to 3 on ``[3:0]``
   * - ``out_ready``
     - in
     - east
     - asynchronous
     - receiver ready; the link stops when it is low

ADC ports
---------

Each ADC port carries one 14-bit sample of each of its two channels per clock period. Data are center-aligned around both edges, with 3.0 ns of setup and hold at the pad. The rising edge of ``adc_*_clk`` carries the upper half of each sample and the following falling edge the lower half:

.. list-table::
   :header-rows: 1

   * - Edge
     - ``data[6:0]``
     - ``data[13:7]``
   * - rising
     - channel 0 (or 2) bits ``[13:7]``
     - channel 1 (or 3) bits ``[13:7]``
   * - following falling
     - channel 0 (or 2) bits ``[6:0]``
     - channel 1 (or 3) bits ``[6:0]``

Samples are unsigned ADC codes. The ADC clock may run up to 0.05% faster than half the core clock. Every sample is then still processed. A sample that finds the crossing FIFO full is dropped, counted in ``ADC_A_DROPS`` or ``ADC_B_DROPS``, and both channels of that port restart their shapers (plan, section Channel restart). An ADC clock that stops for more than two sample periods also restarts both channels. An ADC clock may stop at either level.

The port writes a sample into its crossing FIFO at the rising edge that follows the sample's own, once both halves are captured. The last sample before the ADC clock stops therefore waits in the capture registers and is delivered at the first rising edge after the clock starts again, ahead of the new samples and after the restart that the stop causes. A reset of the port clears it.

After a reset of the port, with its clock running, two rising edges release the port's reset synchronizer. The sample whose upper half comes on the third rising edge after the reset ends is the first one delivered, and every later sample is delivered. No sample made from reset values of the capture registers is ever delivered. For ``rst_n`` the reset ends at the pin's rising edge, and an ADC clock edge within 10 ns after the ``rst_n`` rise may count or not. For a domain reset it ends 16 core cycles after the ``RESET`` write executes.

Command link
------------

The host sends packets of bytes as nibbles, high nibble first, one nibble on each edge of ``cmd_clk`` for which ``cmd_valid`` is high. The first valid nibble after an invalid one starts a packet, whichever edge it falls on. The packet ends at the first invalid nibble. Nibbles are center-aligned around both edges of ``cmd_clk``, with 3.0 ns of setup and hold at the pad.

.. list-table:: Write packet
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``0x01``
   * - 1
     - register address
   * - 2
     - data ``[15:8]``
   * - 3
     - data ``[7:0]``
   * - 4
     - check byte

.. list-table:: Read packet
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``0x02``
   * - 1
     - register address
   * - 2
     - check byte

The check byte is the bitwise inverse of the XOR of all earlier bytes of the packet. A packet is dropped, and ``CMD_ERRORS`` counts it, when its nibble count is odd, its byte count is not exactly 5 for a write or 3 for a read, its first byte is neither command, or its check byte is wrong. A dropped packet has no effect, and the next packet is decoded normally.

Packets are executed in the order they arrive. A packet executes 5 to 7 core cycles after the ``cmd_clk`` edge that carries its first invalid nibble (5 or 6 after a falling edge, 6 or 7 after a rising edge, as the crossing's synchronizer resolves). A write reaches a chip register one cycle after it executes. It reaches the channel registers, and L and G reach the partitions, 2 cycles after it executes. A write takes effect before any later packet is executed, so a read that follows a write to the same register returns the written value (for read-write registers). A read captures the register's value when it executes and places it in the response register, which holds one response until the link has sent it. A read that finds the response register full is dropped and counted in ``READ_DROPS``. A write to an unused address, or to a read-only register, is ignored without error. A read of an unused address returns 0.

After ``rst_n`` or a command domain reset, nibbles are ignored until the first invalid nibble, so a packet already running at the release is lost without an error count. A packet of a single nibble counts in ``CMD_ERRORS``. A read loads the response register three core cycles after it executes, and a second read that arrives while the first is still loading is dropped and counted like one that finds the register full.

The command link has no flow control. The receiver accepts one packet byte every 20 ns without loss, however long the output link is stalled.

The host may stop ``cmd_clk`` between packets, held low. After a packet's last nibble it keeps the clock running for at least two more periods with ``cmd_valid`` low, because the receiver sees the end of the packet only through those edges. A packet is executed on time even when the clock stops right after these two periods. Before the next packet the clock runs for at least three periods with ``cmd_valid`` low, which also covers a command domain reset that ended while the clock was stopped. While ``cmd_clk`` runs, one invalid nibble between packets is enough. The three idle periods apply after a stop. The clock never stops inside a packet or while ``rst_n`` is low.

Output link
-----------

The link sends one 16-bit word on every ``core_clk`` cycle in which it has a word and ``out_ready`` allows it. ``out_clk`` is ``core_clk`` divided by two and runs continuously while ``rst_n`` is high, so each edge of ``out_clk`` marks one word slot, and data change together with the clock edge within 1.5 ns. The receiver samples each word with ``out_valid`` high; slots with ``out_valid`` low carry no word. Once a sequence starts, its words leave in consecutive slots, except while ``out_ready`` stops the link. During reset and while test mode is set, ``out_valid`` is low.

``out_ready`` is synchronized on chip. After ``out_ready`` goes low at the pin, at most 8 more words are sent. Sending resumes at most 8 core cycles after ``out_ready`` goes high. Words are never lost or repeated across a stop.

Every word sequence starts with a type word whose bits ``[15:12]`` give its type:

.. list-table::
   :header-rows: 1

   * - Type
     - Sequence
     - Words
   * - ``0x1``
     - pixel header
     - 19
   * - ``0x2``
     - spectrum record
     - 3
   * - ``0x3``
     - end of pixel
     - 2
   * - ``0x4``
     - register read response
     - 2

A pixel packet is one header, zero or more records, and one end of pixel. A read response may be sent only between two sequences, never inside one. It is sent at the first such boundary after the read executed, ahead of the next sequence of the pixel packet. Packets leave in pixel order.

.. list-table:: Pixel header
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``{4'h1, 4'b0, saturated[3:0], 3'b0, header_only}``
   * - 1, 2
     - pixel number ``[31:16]``, ``[15:0]``
   * - 3
     - lost pixels since the previous header, saturating at 65,535
   * - 4 to 6
     - dwell time ``[47:32]``, ``[31:16]``, ``[15:0]``
   * - 7 to 18
     - live time of channels 0 to 3, each as three words, high first

``header_only`` is set for a pixel whose dwell never owned a bank, so it has no records. ``saturated[d]`` is set when a bin of detector ``d`` reached 65,535 during the dwell and an event was discarded there. Dwell and live times are in core cycles (plan, section Dwells). Dead time is the dwell time less the live time.

.. list-table:: Spectrum record
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``{4'h2, detector[1:0], word_address[9:0]}``
   * - 1
     - count of bin ``2 * word_address``
   * - 2
     - count of bin ``2 * word_address + 1``

Records are sent for nonzero words only, in ascending word address, and for one address in ascending detector order.

.. list-table:: End of pixel
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``{4'h3, 12'h000}``
   * - 1
     - number of records in the packet

.. list-table:: Read response
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``{4'h4, 4'h0, address[7:0]}``
   * - 1
     - register value

Pixels and dwells
-----------------

Acquisition runs while the ``run`` bit of ``CONTROL`` is set. Setting ``run`` resets the pixel number to 0 and the lost-pixel count. The first rising edge of ``pixel_advance`` after that starts the dwell of pixel 0. Each later rising edge ends the current dwell and starts the next pixel's. Clearing ``run`` ends the current dwell as a rising edge would, without starting another, and the ended pixel is read out as usual. Edges of ``pixel_advance`` while ``run`` is clear are ignored.

``pixel_advance``, ``beam_blank`` and ``bist_start`` must stay high and low for at least 20 ns each. A strobe that is already high when ``rst_n`` rises is not an edge.

The dwell time counts the core cycles of the dwell in which ``beam_blank`` was low, as seen after its synchronizer. For each channel the live time counts the dwell's cycles in which the channel was not dead. While ``beam_blank`` is high, no event is counted and neither time runs. An event whose peak is captured while the beam is blanked is discarded and is not charged.

Every event whose peak is captured in a dwell is either counted in that pixel's spectrum or dropped while its channel is dead. For every channel, live time plus dead time equals the dwell time. Dwells of at least 50 us (5,000 cycles) are supported at full rate.

Each detector has two spectra banks. A dwell owns one bank of each detector, and the pixel after it owns the other. A bank is busy from the end of the dwell that filled it until the readout has read and cleared its last word and moved its records into the readout FIFO. A free bank is opened to a dwell only after a header-queue entry is reserved for that pixel. Until its bank is open, a dwell is dead on every channel; it becomes live from the cycle the bank opens. A dwell reserves a header-queue entry in the cycle it starts, or in the first later cycle with a free entry, and its bank opens in that cycle if the bank is free, otherwise as soon as it is. A dwell that ends without ever owning a bank gets a header-only packet, provided it holds or can take an entry in its last cycle. Otherwise the pixel is lost, and the next header counts it. The lost count in a header is taken when its entry is reserved. An entry is freed when the link has sent its end of pixel. The header queue holds four pixels.

When ``run`` is cleared while pixels have been lost since the last header, a closing header-only packet follows, numbered one past the last pixel, with zero times and that count in word 3, so that every lost pixel is reported. Setting ``run`` again starts the next run at once, while this header may still wait for a free entry. It is queued before any header of the new run, and a pixel of the new run that finds no entry meanwhile is lost and counted in the new run's next header, as any other. Up to three closing headers can wait, and they are queued in the order of their runs. While three wait, a write that sets ``run`` is refused, so ``CONTROL`` and ``STATUS`` bit 4 read 0 and ``pixel_advance`` is ignored as while ``run`` is clear. A write that sets ``run`` takes effect again once the oldest of them is queued. A host that reads ``CONTROL`` after setting ``run`` therefore knows whether the next edge starts pixel 0.

After reset and after every BIST run, both banks of every detector are cleared (1,024 cycles). No dwell opens a bank before that ends.

Registers
---------

Registers are 16 bits wide. Addresses ``0x00`` to ``0x3f`` are the chip's own; ``0x40 + 16 * c + r`` is register ``r`` of channel ``c``. Reset values apply after ``rst_n``. Bits of a register outside its field are ignored on write and read as 0. A field without a bit range holds all 16 bits, and the range checks of ``SLOW_*`` and ``FAST_*`` apply to the whole written value.

.. list-table:: Chip registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x00``
     - ``ID``
     - R
     - ``0xcd02``
     - chip identifier; the low byte is the revision (``0xcd01`` in release 1.0)
   * - ``0x01``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``run``
   * - ``0x02``
     - ``RESET``
     - W, self-clearing
     - 0
     - bit 0 ADC A domain, bit 1 ADC B domain, bit 2 command domain; reads 0
   * - ``0x03``
     - ``STATUS``
     - R
     - ``0x08``
     - bit 0 BIST busy, bit 1 BIST pass, bit 2 BIST fail, bit 3 clearing, bit 4 the ``run`` bit of ``CONTROL``, bit 5 BIST request waiting, bit 6 readout idle: no spectra clear, no header queued or waiting, the readout FIFO empty and no sequence being sent
   * - ``0x04``
     - ``SLOW_A_RISE``
     - RW
     - 16
     - slow rise L of ADC port A, decimated samples
   * - ``0x05``
     - ``SLOW_A_FLAT``
     - RW
     - 8
     - slow flat top G of ADC port A
   * - ``0x06``
     - ``SLOW_B_RISE``
     - RW
     - 16
     - slow rise L of ADC port B
   * - ``0x07``
     - ``SLOW_B_FLAT``
     - RW
     - 8
     - slow flat top G of ADC port B
   * - ``0x08``
     - ``CMD_ERRORS``
     - R
     - 0
     - dropped command packets, saturating
   * - ``0x09``
     - ``READ_DROPS``
     - R
     - 0
     - reads dropped on a full response register, saturating
   * - ``0x0a``
     - ``ADC_A_DROPS``
     - R
     - 0
     - samples dropped at the port A FIFO, saturating
   * - ``0x0b``
     - ``ADC_B_DROPS``
     - R
     - 0
     - samples dropped at the port B FIFO, saturating
   * - ``0x0c``
     - ``BIST_FLAGS``
     - R
     - 0
     - revision 2: error flags of the BIST run, one bit for each macro (see Memory BIST); an unused address reading 0 in release 1.0
   * - ``0x10 + 4c``
     - ``GAIN[c]``
     - RW
     - ``0x0800``
     - gain of channel ``c``, unsigned, scaled by 2\ :sup:`-16`
   * - ``0x11 + 4c``
     - ``OFFSET[c]``
     - RW
     - 0
     - bin offset of channel ``c``, two's complement
   * - ``0x12 + 4c``
     - ``BALLISTIC[c]``
     - RW
     - 0
     - ballistic-deficit coefficient of channel ``c``, bits ``[7:0]``
   * - ``0x20 + 2c``
     - ``SAMPLES_LOW[c]``
     - R
     - 0
     - samples processed by channel ``c``, bits ``[15:0]``; a read also copies bits ``[31:16]`` into ``SAMPLES_HIGH[c]``
   * - ``0x21 + 2c``
     - ``SAMPLES_HIGH[c]``
     - R
     - 0
     - bits ``[31:16]`` as copied by the last read of ``SAMPLES_LOW[c]``

Chip ``STATUS`` also shows the current state. After ``rst_n`` it reads ``0x08`` while the spectra are cleared (1,024 cycles), then ``0x40`` with the readout idle.

A write to ``SLOW_*`` that would make L less than 2 or 2L + G more than 255 is ignored. A write that changes L or G restarts both channels of that port. The sample counters count every sample that reaches the channel, wrap at 2\ :sup:`32`, and are cleared by ``rst_n`` and by the reset of their port's domain.

.. list-table:: Channel registers (``r``)
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Content
   * - 0
     - ``FAST_RISE``
     - RW
     - 3
     - fast rise K, samples, at least 1
   * - 1
     - ``FAST_FLAT``
     - RW
     - 2
     - fast flat top M, samples
   * - 2
     - ``THRESHOLD``
     - RW
     - 200
     - trigger threshold on the fast output
   * - 3
     - ``PILEUP``
     - RW
     - 8
     - pile-up inspection window, samples
   * - 4
     - ``RAMP_THRESHOLD``
     - RW
     - 4000
     - reset-ramp step on the fast output
   * - 5
     - ``VETO``
     - RW
     - 0
     - veto length after a reset step, decimated samples
   * - 6
     - ``BASELINE_SHIFT``
     - RW
     - 4
     - baseline averaging, bits ``[3:0]``
   * - 7
     - ``ENERGY_SHIFT``
     - RW
     - 5
     - energy scaling, bits ``[3:0]``
   * - 8
     - ``STATUS``
     - R
     - ``0x5``
     - bit 0 dead, bit 1 veto, bit 2 refill, bit 3 pile-up
   * - 9
     - ``TRIGGERS``
     - R
     - 0
     - triggers, wrapping
   * - 10
     - ``EVENTS``
     - R
     - 0
     - events sent to the event pipeline, wrapping
   * - 11
     - ``PILEUPS``
     - R
     - 0
     - events rejected for pile-up, wrapping

A write to ``FAST_RISE`` or ``FAST_FLAT`` that would make K less than 1 or 2K + M more than ``FAST_LENGTH`` (8) is ignored. Every other pair is accepted, M = 0 included, and shapes exactly as the plan defines. A write that changes K or M restarts the channel, and the new K and M apply from that restart only.

Channel ``STATUS`` shows the channel's state in the current cycle. Bit 0 is the partition's ``dead`` output, so it also reads 1 while no dwell runs or the dwell owns no open bank. After ``rst_n`` no dwell runs and the channel is refilling, so ``STATUS`` reads ``0x5``, and ``0x1`` once the channel has refilled (160 samples at the default L and G).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two events to one 32-bit word in successive bank slots
     - both counted; the second reads the first's result through forwarding
   * - two events to the two bins of one word
     - both counted, each in its own half
   * - a peak captured in the cycle its channel's dwell changes
     - counted in the new dwell (the boundary is the partition's registered ``dwell_bank`` change)
   * - register write, then read of the same register
     - the read returns the written value
   * - read response and pixel packet ready together
     - the response goes first, at the next sequence boundary
   * - ``bist_start`` while ``run`` is set
     - no run; release 1.0 keeps the previous result on the pins, revision 2 clears it
   * - ``bist_start`` while ``run`` is clear and the readout is busy
     - held until the event pipeline has drained, every bank is free and the header queue, readout FIFO and transmitter are empty; dropped if ``run`` is set first
   * - setting ``run`` during BIST or the clear
     - takes effect, but no bank opens before the BIST run and clear end
   * - a domain reset bit and traffic on that domain
     - the domain's transfer in progress is lost; other domains continue
   * - ``pixel_advance`` and ``beam_blank`` changing together
     - within one core period of each other, either order can occur, so one cycle at the boundary may be blanked in the old dwell or unblanked in the new one

Resets
------

``rst_n`` is asserted asynchronously and released synchronously in each clock domain. It must stay low for at least 200 ns with ``core_clk``, ``adc_a_clk``, ``adc_b_clk`` and ``cmd_clk`` running, so that every domain sees at least four clock edges. After release, the chip clears its spectra (1,024 cycles) before a dwell can open, and ``out_clk`` starts toggling.

The ``RESET`` register's bits reset one domain alone. The bit clears itself. The domain is held in reset for 16 core cycles, and the core-side half of its crossing FIFO for 8 cycles more, so the core never reads a word written before the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - What the rest of the chip sees
   * - ``rst_n``
     - 200 ns
     - everything; registers return to their reset values
     - not applicable
   * - ADC A domain
     - 16 core cycles (from the register)
     - port A capture registers, the FIFO's write side, then its read side, and the port A decimation phase
     - channels 0 and 1 receive no samples, become dead and restart when samples resume; ``SAMPLES_*`` of channels 0 and 1 are cleared
   * - ADC B domain
     - 16 core cycles
     - as for port A, channels 2 and 3
     - as for port A
   * - command domain
     - 16 core cycles
     - nibble capture and the byte FIFO
     - a packet in progress is lost, without an error count; the packet after the reset is decoded normally

While the logic behind a port is in reset, the port accepts no transfer: ADC samples and command nibbles are ignored and ``out_valid`` stays low.

Memory BIST
-----------

A rising edge on ``bist_start`` while ``run`` is clear starts a BIST run once the readout is idle (see Where requests meet). The run tests all ten SRAMs at once with March C- over a solid and a checkerboard background through the macros' BIST ports, and takes about 20,500 core cycles, then clears the spectra (1,024 cycles). ``bist_pass`` and ``bist_fail`` are low during the run and from reset. At the end of the run, at most 22,000 cycles after it starts, exactly one of them goes high and stays high until the next run or reset. ``STATUS`` shows the same result. After a BIST run the channels restart, because the delay SRAM has been overwritten.

Revision 2 changes when the result clears and adds the flags of each macro. Release 1.0 behaves as described in the rest of this section except where the two revisions are compared.

Result and requests
~~~~~~~~~~~~~~~~~~~

The controller takes a rising edge of the synchronized ``bist_start`` only while it is idle, that is with no request waiting and no run in progress. Edges at other times change nothing in either revision.

.. list-table::
   :header-rows: 1

   * - Edge seen while idle
     - Release 1.0
     - Revision 2
   * - ``run`` clear
     - request accepted and waiting (``STATUS`` bit 5); the pins keep the previous result until the run starts
     - request accepted and waiting; ``bist_pass``, ``bist_fail`` and ``STATUS`` bits 1 and 2 clear one core cycle after the edge is seen
   * - ``run`` set
     - request ignored; the pins keep the previous result
     - request ignored; the pins and ``STATUS`` bits 1 and 2 clear as above

A waiting request is dropped when ``run`` is set before its run starts. It starts once the event pipeline has drained, every bank is free, the header queue, readout FIFO and transmitter are empty, and no clear of the spectra is running. A read response that waits for the link may or may not hold it. ``bist_busy`` (``STATUS`` bit 0) is set from the start of the run until its result.

In revision 2 the pins read 0 0 from the cycle after the edge is seen until the run that the edge started has ended. Both pins low 22,000 cycles after an edge therefore always mean that there is no result for that request yet: it waits, it was dropped by ``run``, or it was ignored because ``run`` was set. A request that meets a waiting or running request is ignored without a trace, so before repeating a request the host or tester reads ``STATUS`` and repeats only when bits 0 and 5 are both clear. ``rst_n`` clears the pins in both revisions.

Flags of each macro
~~~~~~~~~~~~~~~~~~~

Revision 2 adds the read-only register ``BIST_FLAGS`` at ``0x0c``. Each of the ten collars has a sticky error flag that a read mismatch sets and the start of the next run clears.

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro
   * - ``2d + b`` (0 to 7)
     - spectra bank ``b`` of detector ``d`` (``u_hist<d>/u_bank<b>``)
   * - 8
     - delay SRAM (``u_slow``)
   * - 9
     - readout FIFO (``u_readout``)
   * - 15 to 10
     - 0

The register never shows a flag of an earlier run. While the controller holds the macros in BIST mode, from the two idle cycles before the first March operation to the two after the last, it shows the live flags. After a run that failed it holds that run's flags, at least one of them set, until the next edge seen while idle or ``rst_n``. At all other times it reads 0: after reset, after a passing run, while a request waits, after a dropped or ignored request, in the eight cycles from the start of a run to BIST mode (the collars clear two cycles after the start), and in the eight cycles from the end of BIST mode to the result.

Test mode
---------

With ``test_mode`` high, every register is clocked from ``core_clk`` through test clock muxes and resets come straight from ``rst_n``. With ``scan_enable`` also high, four scan chains shift at up to 25 MHz:

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
   * - 0
     - ``adc_a_data[0]``
     - ``out_data[0]``
   * - 1
     - ``adc_a_data[7]``
     - ``out_data[1]``
   * - 2
     - ``adc_b_data[0]``
     - ``out_data[2]``
   * - 3
     - ``adc_b_data[7]``
     - ``out_data[3]``

With ``scan_enable`` low, each ``core_clk`` pulse captures into every register.

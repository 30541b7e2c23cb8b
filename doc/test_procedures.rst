Cortez-DPP test procedures
==========================

The chip has two test features. A memory BIST controller runs March C- on all ten SRAMs at once through the macros' own BIST ports, and reports pass or fail on two pins. Four scan chains run through the flip-flops of the top and of the four ``dpp_channel`` partitions, and shift on the core clock pad in test mode.

Memory BIST
-----------

The controller ``u_bist`` broadcasts one March operation per core cycle to ten collars, one at each macro. Each collar registers the operation at its macro, drives the macro's ``A_BIST_*`` pins and compares every bit of each read, taken from the read data register at the macro's pin edge, with the expected value two cycles later. A mismatch sets the collar's sticky error flag. At the end of the run the controller raises ``bist_pass`` when no flag is set and ``bist_fail`` otherwise.

Pin settings
~~~~~~~~~~~~

BIST runs in functional mode. The ``run`` bit of ``CONTROL`` resets to 0, so after ``rst_n`` the tester needs no command packet.

.. list-table::
   :header-rows: 1

   * - Pin
     - Level during the procedure
   * - ``core_clk``
     - 100 MHz, running
   * - ``adc_a_clk``, ``adc_b_clk``, ``cmd_clk``
     - running while ``rst_n`` is low, as the reset rule requires (Cortez-DPP interface, section Resets), although the run itself uses only ``core_clk``
   * - ``rst_n``
     - low for at least 200 ns, then high for the whole procedure
   * - ``test_mode``, ``scan_enable``
     - 0
   * - ``cmd_valid``
     - 0, unless ``STATUS`` is read over the command link
   * - ``pixel_advance``, ``beam_blank``, ``out_ready``, ADC data
     - any level, since ADC samples are discarded while BIST is busy
   * - ``bist_start``
     - 0, then one rising edge as below
   * - ``bist_pass``, ``bist_fail``
     - outputs, 10 pF at most

Procedure
~~~~~~~~~

1. Start all four clocks with ``test_mode``, ``scan_enable`` and ``bist_start`` low.
2. Hold ``rst_n`` low for at least 200 ns, then release it.
3. Raise ``bist_start`` after it has been low for at least 20 ns, and keep it high for at least 20 ns. It may rise at any time after the release, even during the clear of the spectra that follows reset.
4. Wait 22,000 core cycles (220 us) from the rising edge.
5. Read ``bist_pass`` and ``bist_fail``. Exactly one of them is high.

For a second run, ``bist_start`` goes low for at least 20 ns and rises again. A reset is not needed between runs.

Before repeating a request that gave 0 0 in step 5, the tester reads ``STATUS`` over the command link and repeats only when bits 0 (busy) and 5 (request waiting) are both clear. A request that meets a waiting or running request is ignored, so a repeat without this read can end in the result of the run that began before it. In revision 2 a result is then always that request's own, because the edge of every request seen while idle clears the pins (see Result).

Request rules
~~~~~~~~~~~~~

``bist_start`` is asynchronous. It passes through a two-flop synchronizer on ``core_clk`` and then a history flop, and the controller takes a rising edge of the synchronized level. Both synchronizer stages and the history flop reset to 1, so a pin held high through reset is not a request. It must fall and rise again.

- The minimum of 20 ns high and 20 ns low is two core periods. One period makes sure that a sampling edge sees each level, and the second covers the first stage's setup window and metastability.
- An edge is taken only while the controller is idle. Edges during a run, or while a request waits, are ignored and not queued.
- With ``run`` set the edge is ignored. A request that waits is dropped if ``run`` is set before it starts.
- A request waits until the event pipeline has drained, every bank is free, the header queue, readout FIFO and transmitter are empty, and the clear after reset or after the previous run has ended. ``STATUS`` bit 5 is set while it waits.
- ``rst_n`` ends a run at once and clears both result pins.

Length of a run
~~~~~~~~~~~~~~~

The count below follows the controller's states in the RTL. It counts ``core_clk`` rising edges from the pin's rising edge, on an idle chip. When the first synchronizer stage resolves late, the whole run moves by one cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - synchronizer, history flop and acceptance of the request (``bist_busy`` rises)
     - 4
   * - guard for accesses still in flight (``ENTER``)
     - 8
   * - idle cycles before ``A_BIST_EN`` rises (``ARM``)
     - 2
   * - March C-, 10 operations per word over 1,024 addresses and two backgrounds
     - 20,480
   * - idle cycles after ``A_BIST_EN`` falls (``DISARM``)
     - 2
   * - settling of the collars' flags (``LEAVE``)
     - 8
   * - pin edge to ``bist_pass`` or ``bist_fail``
     - 20,504 (205.04 us)
   * - clear of the spectra, from the result to ``STATUS`` bit 3 falling
     - 1,028

The run ends 20,504 cycles after the edge, 1,496 cycles inside the bound of 22,000 (Cortez-DPP interface, section Memory BIST) and well under the required 50,000. The result pins rise before the clear, which follows at once and keeps every bank closed until it ends.

When the edge comes during the clear after reset, the request waits for it. The netlist simulation below raises ``bist_start`` 100 core cycles after the release of ``rst_n``, and the clear ends 1,027 cycles after the release, so the request waits 924 cycles. Its figure of 21,428 cycles is these 924 and the 20,504 above. The worst case, an edge just after the release, gives about 21,530 cycles, which is still inside the 22,000 of step 4.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - ``bist_pass``
     - ``bist_fail``
     - ``STATUS`` bits 2, 1, 0
   * - after reset, and from the start of a run to its end
     - 0
     - 0
     - 0, 0, 0 after reset and 0, 0, 1 during a run
   * - run found no error
     - 1
     - 0
     - 0, 1, 0
   * - run found an error in at least one macro
     - 0
     - 1
     - 1, 0, 0

In release 1.0 the result holds until the next run starts or ``rst_n`` falls. A new request clears the pins only when its run starts, so the old result stays visible while the request waits, after it is dropped because ``run`` was set, and after an edge ignored because ``run`` was already set. A tester that reads the pins 22,000 cycles after its edge can then take the previous run's pass for its own.

In revision 2 every edge that the controller sees while idle clears both pins and ``STATUS`` bits 1 and 2 in the next cycle, with ``run`` set or not, and the pins stay 0 0 until the run that the edge started has ended. Both pins low 22,000 cycles after the edge then always mean that the request has no result: ``run`` was set, the request still waits for the readout (``STATUS`` bit 5), or the edge met a waiting or running request and was ignored. Both pins high never occurs in either revision. The pins are driven from the controller's registers and settle within 10 ns of the registers' clock edge into 10 pF.

``STATUS`` (address ``0x03``) can also be read over the command link during and after a run. Its BIST bits are busy (bit 0), pass (bit 1), fail (bit 2), clearing (bit 3) and request waiting (bit 5).

In revision 2, ``BIST_FLAGS`` (address ``0x0c``) says which macro failed. After a failing run it holds one bit for each macro whose collar saw a mismatch: bit ``2d + b`` for spectra bank ``b`` of detector ``d``, bit 8 for the delay SRAM and bit 9 for the readout FIFO. It reads 0 after a passing run and whenever no result is shown, so a flag is always one of the run whose result the pins show. ``ID`` reads ``0xcd02`` in revision 2 and ``0xcd01`` in release 1.0, so the tester can tell them apart.

What the run covers
~~~~~~~~~~~~~~~~~~~

March C- is run twice, first on a solid background and then on a checkerboard. On the solid background every bit of a word takes the written value. On the checkerboard the odd data bits are inverted against the even ones, and the whole word is inverted at odd addresses, so a written 0 is ``0xAAAAAAAA`` at even addresses of a 32-bit macro and ``0x55555555`` at odd ones.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - M0
     - ascending
     - w0
   * - M1
     - ascending
     - r0, w1
   * - M2
     - ascending
     - r1, w0
   * - M3
     - descending
     - r0, w1
   * - M4
     - descending
     - r1, w0
   * - M5
     - ascending
     - r0

All ten macros take part at once:

- the eight spectra banks ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, two in each ``histogram_bank``;
- the delay SRAM ``RM_IHPSG13_1P_256x64_c2_bm_bist`` in ``slow_delay``;
- the readout FIFO ``RM_IHPSG13_1P_256x48_c2_bm_bist`` in ``readout``.

A 256-word macro is enabled only while the broadcast address is below 256, so it sees every element over its own words and stays idle for the rest of each element.

Every cell is written and read with both values in both address orders, and the comparison covers every data bit and the read data path to the collar's register. The run does not reach the functional address, data and control pins of the macros or the wiring to them, which the macro deselects while ``A_BIST_EN`` is high, nor the bit-mask inputs, which are tied high. The pins report the OR of the ten flags. In release 1.0 a failure therefore does not say which macro failed; revision 2 shows each flag in ``BIST_FLAGS``.

State after a run
~~~~~~~~~~~~~~~~~

- Registers keep their values. ``run`` is still clear.
- The spectra banks are cleared (the 1,028 cycles above). No dwell opens a bank before the clear ends, even when ``run`` is set during the run.
- The delay SRAM and the readout FIFO hold test data. The FIFO was empty when the run started, and every channel restarts and refills its delay lines, because samples were discarded during the run.
- ``bist_pass`` or ``bist_fail`` stays high.

Runs
~~~~

``make sim-bist`` runs the chip's testbench for BIST on the routed netlist of the chip's ECO database with the routed partition, using the kit's SRAM and pad models without delays. It resets the chip with every clock running, gives a 100 ns pulse on ``bist_start`` and waits up to 50,000 core cycles. It ended with ``bist_pass`` after 21,428 core cycles and held the result for 200 cycles (the clean-checkout run of release 1.0, ``runs/top_signoff.rst``). ``make sim-bist-bad`` forces bit 5 of one spectra macro's read data to 1 during the same run and must end in a failure. Each planted fault of the netlist simulations was caught in the first full pass (run record Chip first full pass).

Revision 2's simulation, run by ``make signoff`` on revision 2's routed netlist inside its patched copy, reads the registers over the command link as well. After a passing run ``BIST_FLAGS`` reads 0, a request with ``run`` set clears the pins, and then a fault planted in each of the ten macros in turn (bit 5 of its read data stuck at 1) ends in ``bist_fail`` with exactly that macro's bit in ``BIST_FLAGS``, both while the March runs and after it, and reads while each request starts return 0. On the development build of revision 2 (``runs/rev2_eco.rst``) the fault-free run gave ``bist_pass`` after 21,429 cycles and each faulty run ``bist_fail`` after 20,504 to 21,469 cycles. ``make sim-bist-rtl`` runs the same bench on the RTL in CI.

The simulation has no delays. The timing of the run rests on sign-off's ``bist`` mode, which uses the functional constraints and passed in the same run at every corner, with setup +0.382 ns (slow) and hold +0.100 ns (fast), and with every electrical item.

Scan
----

In test mode the scan flops of both levels form four chains. ``test_mode`` switches the test clock muxes of the ADC and command domains to ``core_clk``, bypasses the reset synchronizers so that ``rst_n`` drives every register's reset directly, routes the chain outputs to ``out_data[3:0]`` and holds ``out_valid`` low. ``scan_enable`` selects the scan input of every scan flop. The tester clocks both shift and capture on the ``core_clk`` pad at 25 MHz.

Pin settings
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_enable``
     - 1
     - 0
   * - ``core_clk``
     - tester clock, 40 ns period
     - one pulse between shifts, 40 ns period
   * - ``rst_n``
     - 1
     - 1 in the simulation, and a pattern may drive it, since reset recovery and removal are timed against ``core_clk``
   * - ``adc_a_data[0]``, ``adc_a_data[7]``, ``adc_b_data[0]``, ``adc_b_data[7]``
     - scan in of chains 0 to 3
     - pattern inputs
   * - other data, strobe and command inputs
     - any level
     - pattern inputs
   * - ``adc_a_clk``, ``adc_b_clk``, ``cmd_clk``
     - static, since they reach only the unselected inputs of the test clock muxes
     - static
   * - ``out_data[3:0]``
     - scan out of chains 0 to 3
     - observed
   * - ``out_data[15:4]``, ``out_clk``, ``bist_pass``, ``bist_fail``
     - not observed
     - observed
   * - ``out_valid``
     - 0
     - 0

Chains
~~~~~~

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Partition
     - Flops
     - Shift cycles
   * - 0
     - ``adc_a_data[0]``
     - ``out_data[0]``
     - ``u_channel0``
     - 2,629
     - 2,629
   * - 1
     - ``adc_a_data[7]``
     - ``out_data[1]``
     - ``u_channel1``
     - 2,629
     - 2,629
   * - 2
     - ``adc_b_data[0]``
     - ``out_data[2]``
     - ``u_channel2``
     - 2,629
     - 2,629
   * - 3
     - ``adc_b_data[7]``
     - ``out_data[3]``
     - ``u_channel3``
     - 2,628
     - 2,628

The lengths were traced on the routed netlists and hold 10,515 flops in all. Each partition has one chain of its own from ``scan_in`` to ``scan_out``, stitched in bands across its core, and a chip chain passes through exactly one partition. The partition's chain holds all of its 1,011 registers (run record Partition sign-off, and the flow's stitching step reports the same count), so each chip chain holds 1,618 of the top's flops (1,617 in chain 3), 6,471 in all. These are the equal shares that the stitching script gives.

A chip chain runs in this order:

1. the falling-edge capture flops of the ADC and command ports that lie nearest its scan input pin;
2. its partition's chain;
3. its share of the top's rising-edge flops, walked one clock branch at a time;
4. the flops of the last branch, ending on the flop nearest the test mux that feeds its ``out_data`` pin.

The falling-edge flops lead because a falling-edge flop hands its bit to a rising-edge flop half a period later, while a rising-edge flop would overwrite a falling-edge one within the same period. The first stage of every synchronizer travels with its second stage, so no chain ends on a first stage and no lockup latch follows one.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch (``sg13g2_dllrq_1``, reset tied high) is open while the launching flop's clock is low, so it holds the launched bit until half a period after the launch edge. The receiving flop may then be clocked up to that much later than the launching one. The latches sit:

- after each partition's ``scan_out``, at its pin, because the partition's own tree and the top's branches are not balanced against each other in shift;
- between two flops of the same edge on different clock branches of the top (the pad net, a clock gate output or a test clock mux output), beside the launching flop.

No latch sits inside a partition, which has one clock tree, and none is needed between a falling-edge flop and a rising-edge one. A latch adds no shift cycle, so each chain shifts in exactly its number of flops.

Order for pattern generation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes a scan chain order file for each level into ``build/views/<level>/``, traced from the level's routed netlist (the chip's through its partitions). For every chain it gives the scan pins, the counts of flops and lockup latches, the shift cycles, whether the chain inverts, and every element in shift order with its clock edge, or for a latch the clock level at which it is open. Pattern generation takes the order from this file, since it is traced from the netlist that is delivered.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Shift
     - Capture
   * - ``core_clk`` period
     - 40 ns
     - 40 ns
   * - inputs driven after each rising ``core_clk`` edge at the pin
     - 8 to 12 ns
     - 8 to 12 ns
   * - outputs strobed before the next rising edge
     - 10 ns
     - 10 ns
   * - load on every output
     - 10 pF
     - 10 pF
   * - input transition
     - 1.0 ns
     - 1.0 ns
   * - clock uncertainty, setup and hold
     - 0.3 ns and 50 ps
     - 0.3 ns and 50 ps

An output therefore holds its old value until the clock edge at the pin and has its new value 30 ns after it. These figures come from the chip's ``shift`` and ``capture`` modes, which sign-off times at the slow and fast corners with extracted parasitics. In the clean-checkout run of release 1.0 both modes passed at every corner: shift with setup +4.766 ns (slow) and hold +0.080 ns (fast), capture with setup +4.766 ns and hold +0.080 ns, and the worst port skew, 0.72 ns, is within its 1.2 ns limit.

``scan_enable`` is held constant in both modes, so its own propagation to the 10,515 flops is not timed. The capture simulation changes it 1 ns after the last shift edge, which leaves 39 ns before the capture edge. A tester should leave at least as much, or stop ``core_clk`` while ``scan_enable`` changes.

Runs
~~~~

Both simulations run on the routed netlist of the chip's ECO database with the routed partition, without delays (the clean-checkout run of release 1.0, ``runs/top_signoff.rst``).

- ``make sim-scan-chip`` traces each chain from its scan input to its scan output, then shifts a random stream through all four at 40 ns. Each stream came out after exactly 2,629, 2,629, 2,629 and 2,628 cycles, equal to the traced lengths.
- ``make sim-capture-chip`` loads eight random patterns, gives each one capture cycle with ``scan_enable`` low and random functional inputs, and compares what is shifted out with the synthesized netlist chained alike. All 84,120 captured bits (8 patterns of 10,515 flops) were equal.

``make sim-scan-channel`` and ``make sim-capture`` do the same for the partition alone. Each has a bad case that must fail: a flop's scan input tied low halfway along a chain, and the data input of a partition port register tied low.

No pattern generation has been run, so the chip has no fault coverage figure yet.

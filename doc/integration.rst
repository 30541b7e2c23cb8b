Cortez-DPP integration notes
============================

Cortez-DPP is a four-channel digital pulse processor in IHP SG13G2 that replaces an FPGA on an SEM detector board and keeps its pinout. The die is 3,050 x 2,600 um, with 80 pads (64 for signals and 16 for the supplies), a 1.2 V core and 3.3 V I/O. It runs on one 100 MHz core clock, takes two ADC ports and a command link on forwarded 50 MHz clocks, and sends its spectra on a 16-bit DDR link with a forwarded 50 MHz clock. Both levels are signed off by the clean-checkout run of release 1.0 (``runs/top_signoff.rst``), whose figures are quoted below unless another run is named.

Pins, packets and registers are specified in the interface document (Cortez-DPP interface), and the position of every pad and bond pad is in the pin list (Cortez-DPP pin list). The test procedures (Cortez-DPP test procedures) cover BIST and scan.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - Net
     - Pad cell
     - Pads
     - Voltage, slow / typical / fast corner
     - Supplies
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 4, one per side
     - 1.08 / 1.20 / 1.32 V
     - core cells, SRAMs, partitions and the core side of the pads
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - 4, one per side
     - 0 V
     - as ``VDD``
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 4, one per side
     - 3.0 / 3.3 / 3.6 V
     - pad drivers and input stages
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 4, one per side
     - 0 V
     - as ``IOVDD``

Each supply net has one port, with a pin on every pad of its kind, and the core grid is fed from all four core pads. Every side carries one core pair and one I/O pair. The core pair sits at one end of the side, and the I/O pair flanks the side's clock pad, or ``out_clk`` on the east side.

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Signal pads
     - Supply pads
     - Pad pitch (um)
   * - west
     - ``core_clk`` (southmost), ``adc_a_clk``, ``adc_a_data[13:0]``
     - 16
     - 4
     - 98.00
   * - south
     - ``adc_b_clk``, ``adc_b_data[13:0]``
     - 15
     - 4
     - 126.84
   * - east
     - ``out_clk``, ``out_valid``, ``out_data[15:0]``, ``out_ready``
     - 19
     - 4
     - 85.22
   * - north
     - ``cmd_clk``, ``cmd_valid``, ``cmd_data[3:0]``, ``pixel_advance``, ``beam_blank``, ``rst_n``, ``test_mode``, ``scan_enable``, ``bist_start``, ``bist_pass``, ``bist_fail``
     - 14
     - 4
     - 133.89

The pads are spread evenly along each side, between 320 um margins at both corners, so the pitch is the side's length less 640 um over its number of pads. Each pad has a 70 x 70 um bond pad on its outer side.

Every input uses ``sg13g2_IOPadIn``, a plain input with no pull resistor, and every output uses ``sg13g2_IOPadOut30mA``. No pad is bidirectional. The board must therefore drive or tie every input. For functional use ``test_mode`` and ``scan_enable`` are tied low, and ``bist_start`` is held low when BIST is not used.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Board requirement
   * - ``core_clk``
     - west, southmost pad
     - 100 MHz
     - free running, and 25 MHz from the tester in test mode
   * - ``adc_a_clk``, ``adc_b_clk``
     - west and south, in the middle of their port's pads
     - 50 MHz
     - forwarded by the ADC with its data, asynchronous to ``core_clk`` but never more than 0.05% faster than half of it
   * - ``cmd_clk``
     - north, in the middle of the command pads
     - 50 MHz
     - forwarded by the host with its data, and may stop low between packets (below)
   * - ``out_clk``
     - east, tenth of the 19 link pads
     - 50 MHz, output
     - ``core_clk`` divided by two, low while ``rst_n`` is low and running from its release

Every clock was signed off with an ideal 50% duty cycle, 0.3 ns of setup uncertainty and 50 ps of hold uncertainty, and every input with a 1.0 ns transition at the pin. The board's clock jitter must fit within the setup uncertainty.

``core_clk`` drives a root buffer beside its pad and a placed trunk to the middle of the core, with four branches to the quadrants. Each partition's clock pin has a buffer line of its own from the nearest trunk buffer, and the link's output registers and the ``out_clk`` divider have two taps of their own beside the east pads. From the pad the clock reaches its 9,875 sinks of both levels within 2.922 ns, with 0.458 ns of skew (``make clock-tree`` on the chip closure database).

Each ADC clock and ``cmd_clk`` passes a test clock mux and then splits into a branch for the rising-edge capture registers and one for the falling-edge ones. It also clocks the write side of its port's crossing FIFO.

The ADC clocks may stop. A stop of more than two sample periods restarts both channels of that port, and the last sample before the stop is delivered when the clock resumes. ``cmd_clk`` may stop low between packets if it keeps running for at least two periods with ``cmd_valid`` low after a packet's last nibble, and for at least three periods with ``cmd_valid`` low before the next packet. It never stops inside a packet or while ``rst_n`` is low.

Resets
------

``rst_n`` is asserted asynchronously in every domain and released through a two-flop reset synchronizer on each domain's own clock. The ADC and command domains can also be reset alone through the self-clearing bits of ``RESET``, which the chip times itself.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Released
     - After the release
   * - ``rst_n``
     - 200 ns low with all four input clocks running
     - two rising edges of each domain's clock after the pin rises
     - ``out_clk`` starts, and the spectra are cleared for 1,024 core cycles (``STATUS`` reads ``0x08``, then ``0x40``)
   * - ADC A or ADC B domain (``RESET`` bit 0 or 1)
     - 16 core cycles, and 8 more for the core side of the port's FIFO
     - two rising edges of the port's clock after the reset ends
     - both channels of the port restart and refill
   * - command domain (``RESET`` bit 2)
     - 16 core cycles, and 8 more for the core side of the byte FIFO
     - two rising edges of ``cmd_clk`` after the reset ends
     - nibbles ignored until the first invalid one

The 200 ns let the slowest clocks (20 ns) make ten edges, more than the four that the reset synchronizers and the capture registers need. At power-up the board holds ``rst_n`` low until the supplies and all four clocks are stable, then for at least 200 ns more.

After ``rst_n`` rises:

- the first ADC sample delivered is the one whose upper half comes on the third rising edge of its port's clock (an edge within 10 ns after the ``rst_n`` rise may count or not);
- the host holds ``cmd_valid`` low for at least three ``cmd_clk`` periods before its first packet;
- strobes that are already high are not taken as edges;
- every channel refills its delay lines (160 samples at the default L and G) before it is live;
- no dwell opens a bank until the spectra clear has ended, even if ``run`` is set earlier.

The four-state reset simulation on the routed netlists (``make sim-reset``) found every control output known after reset (clean-checkout run of release 1.0).

Board timing
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Reference
     - Requirement at the pins
     - Sign-off result (slow / fast)
   * - ADC ports
     - ``adc_a_data[13:0]``, ``adc_b_data[13:0]``
     - both edges of ``adc_a_clk``, ``adc_b_clk``
     - center-aligned, data valid from 3.0 ns before to 3.0 ns after each edge
     - input budgets [3.0, 7.0] ns from the opposite edge, pass
   * - command link
     - ``cmd_data[3:0]``, ``cmd_valid``
     - both edges of ``cmd_clk``
     - as the ADC ports
     - as the ADC ports, pass
   * - output link
     - ``out_data[15:0]``, ``out_valid``
     - both edges of ``out_clk``
     - change within 1.5 ns of each ``out_clk`` edge, 10 pF on each pin and on ``out_clk``
     - setup +0.382 / +0.581 ns, hold +0.252 / +0.708 ns
   * - link flow control
     - ``out_ready``
     - asynchronous
     - at most 8 more words after it falls, and sending resumes at most 8 core cycles after it rises
     - synchronizer, not timed
   * - scan generator strobes
     - ``pixel_advance``, ``beam_blank``
     - asynchronous
     - at least 20 ns high and 20 ns low
     - synchronizers, not timed
   * - BIST
     - ``bist_start`` in, ``bist_pass`` and ``bist_fail`` out
     - asynchronous input, static output levels
     - ``bist_start`` at least 20 ns high and 20 ns low, outputs settled within 10 ns of a change into 10 pF
     - input synchronizer, outputs pass
   * - reset
     - ``rst_n``
     - asynchronous
     - at least 200 ns low
     - reset synchronizers
   * - mode pins
     - ``test_mode``, ``scan_enable``
     - static
     - 0 in functional use
     - held at 0 in the functional modes

The sign-off results come from the whole sign-off run of the chip in the clean-checkout run of release 1.0. The output link is edge-aligned. Each word is stable from 1.5 ns after one ``out_clk`` edge to 1.5 ns before the next, so a receiver that samples 5 ns after each edge has 3.5 ns of setup and of hold at the pins, less the board's own skew between ``out_clk`` and the data.

The 10 pF board load lies above the output pad's Liberty capacitance limit of 2.6 pF at the slow corner, but within its delay tables, which reach 30 pF. Sign-off lists the pads' outputs as an exception for this reason.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Power on the workload
     - Run
   * - ``dpp_channel``, each
     - 9.35 mW
     - sign-off power of the partition
   * - ``cortez_dpp``, with the four partitions
     - 82.2 mW
     - sign-off power of the chip

Both figures are sign-off's power check on the final netlists with their extracted parasitics, at the typical corner (1.20 V, 25 C) in functional mode. The activity is that of the sustained workload of the chip testbench (``+test=workload``), simulated on the final netlist without delays and averaged over the whole run of about 430 us. The workload resets the chip, configures it over the command link, runs all four channels at 50 MSPS through six pixels of 60 us with pulses at 150, 120, 300 and 250 kcps, and reads every pixel out over the link. Note that:

- glitch power is left out, since the activity comes from a simulation without delays;
- the partition's figure is that of ``u_channel0`` (150 kcps), and the chip counts each of the four partitions with it, so 37.4 mW of the 82.2 mW are partitions;
- the figure is not split by supply. By kind, the four partitions take 37.4 mW, the pads 8.6 mW and the ten SRAMs 7.3 mW (2.9 mW of it the delay SRAM), and the top's own cells 29.0 mW: flip-flops and latches 14.9 mW, clock network 12.8 mW and combinational cells 1.3 mW. Sign-off's macro class of 44.7 mW holds the partitions and the SRAMs together. By hierarchy, the top's clock tree takes 12.7 mW, ``u_slow`` 6.0 mW with the delay SRAM, ``u_dwell`` 3.1 mW, each ``histogram_bank`` 2.1 mW with its two SRAMs, ``u_config`` 1.5 mW and every other unit less. In a partition the clock network takes 4.7 mW of the 9.35 mW, its flip-flops 4.0 mW and its combinational cells 0.7 mW. These splits are from revision 2's sign-off on the build of release 1.1 (run record Release 1.1 power table).

For the board's ``IOVDD`` budget, the link outputs dominate. As a derivation, not a run figure: ``out_clk`` into 10 pF at 3.3 V and 50 MHz takes C V\ :sup:`2` f = 5.4 mW, and so does each data pin that changes on every word. At full link rate the 18 link outputs therefore take about 50 mW with random data and at most 98 mW.

IR drop
-------

.. list-table::
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit per rail
     - Run
   * - ``cortez_dpp``
     - 0.467%
     - 0.410%
     - 2.0%
     - sign-off ir of the chip
   * - ``dpp_channel``
     - 0.133%
     - 0.110%
     - 1.0%
     - sign-off ir of the partition, rails as read by ``make grid-current``
   * - both levels added
     - 0.600%
     - 0.520%
     - 3.0%
     - ``make grid-current``

The drop of a partition's rails adds to the top's, since the partition is fed through the top's grid. The 3% per rail of the requirements is therefore shared, 2.0% at the top and 1.0% in the partition. ``make grid-current`` also found every grid segment of the chip within the kit's DC current density limits, the worst a Metal1 segment of the partition's VDD at 16.5% of its limit.

The drops are static, at the workload's typical-corner power. The pads' own current is left out, and ``IOVDD`` and ``IOVSS`` are not analysed, because they feed no logic cell or macro.

Hand-off views
--------------

``make views`` writes the views of each level into ``build/views/<level>/`` from its routed database. ``make signoff`` rebuilds every level from a clean checkout, through the chip's post-route ECO and its GDS with seal ring and fill, and runs sign-off and the project's own checks. It takes hours.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Note
   * - GDS
     - one
     - the chip with seal ring and fill, the partition as signed off
   * - LEF
     - one
     - abstract of the level
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
     - each corner written in an OpenROAD session of its own
   * - Verilog netlist
     - with and without supply pins
     - flat names, as sign-off uses them
   * - SPEF
     - slow, typical, fast
     - from the routed layout
   * - SDC
     - one per sign-off mode: ``func``, ``shift``, ``capture`` and ``bist`` for the chip
     - as sign-off reads the mode, with the clocks propagated
   * - scan chain order
     - one
     - every chain in shift order, for pattern generation (Cortez-DPP test procedures, section Scan)

The kit's SRAMs have Liberty at the slow and typical corners of the chip, but their fast view is at -55 C while the chip's fast corner is at -40 C. Arcs through an SRAM in the fast views, and every fast-corner figure at an SRAM pin, are therefore estimates.

Revision 2
----------

Revision 2 is a functional ECO on release 1.0 with the same pins, pads, outline, floorplan, clock tree and partition. It changes the BIST result and adds a register (Cortez-DPP interface, section Memory BIST): every BIST request seen while the controller is idle clears ``bist_pass``, ``bist_fail`` and ``STATUS`` bits 1 and 2, ``BIST_FLAGS`` at ``0x0c`` shows which macro failed, and ``ID`` reads ``0xcd02``. A tester or host tells the revisions apart by ``ID``. Board timing, power and the hand-off views keep release 1.0's form, and revision 2's own sign-off figures are in the README and ``runs/rev2_eco.rst``.

Releases 1.0 and 1.1 are built from commit 9ed809b, whose ``make signoff`` builds both (3 h 01 min on 15 cores). There, revision 2's sources are release 1.0's with the patch of that commit applied to a copy of the tree. Release 2.0 rebuilds revision 2's function from its own sources, which hold the patch, with the same pins, registers and ``ID``.

Release 2.0
-----------

Release 2.0 rebuilds revision 2's function with clock gating for less power, with the same pins, registers, ``ID``, outline, pads and macro places. Its partition is signed off on its development build at 3.579 mW on the workload. Its chip is routed but not signed off (43.9 mW on the workload before its post-route repair, ``runs/release_2_0.rst``), so every view and figure in these notes is still release 1.1's. In scan shift every clock gate is held open by ``scan_enable``, so the chains and the test procedures do not change.

Known limitations
-----------------

Releases 1.0 and 1.1 (revision 2) are signed off: SIGNOFF PASS and ``signoff run --release`` for the partition, release 1.0's chip (setup +0.382 ns, hold +0.080 ns, every mode and corner) and revision 2 (setup +0.295 ns, hold +0.080 ns), with every own check passing, all from one uninterrupted ``make signoff`` of a clean checkout (``runs/top_signoff.rst``, run 4). Known limitations:

- Figures at the fast corner that rest on the kit's fast SRAM view are at -55 C, not -40 C, and are estimates in that respect.
- Hold at SRAM data pins is met by delay cells at the pins' edge, placed by the ECO's hold repair, not near the launching registers.
- Sign-off's antenna check, like the kit's deck, lets a diode anywhere on a net cover all its gates. The project's own check, which counts each diode only from the layer that joins it, lists no gate over 200 in the chip's GDS (``make antenna-strict``, ``runs/antenna_strict.rst``). The partition puts its own diode beside every gate behind an input pin, since the chip's diodes for those nets stand outside the partition's halo.
- No pattern generation has been run, so there is no fault coverage figure.
- One mutant of the partition's control logic, the slow shaper's guard against captures written before an L or G change, has no test, and others cannot be seen at the pins (Design review, section Surviving mutants).
- Power and IR drop are static, at the workload's typical-corner activity from a simulation without delays.

Hand-off views
==============

``make views`` writes both levels' views into ``build/views/dpp_channel`` and ``build/views/cortez_dpp``, and ``make views-check`` reads them back in fresh OpenROAD sessions, one per level and corner and one per mode. Both ran on 2 threads.

The figures below are from the build of release 1.0 (``make signoff`` at 4892a9a, then ``make signoff-eco`` at 9ddfb84, runs/top_signoff.rst), which builds the views from the signed-off databases: the partition's ``dpp_channel/base/6_final.odb`` and ``6_final.gds``, and the chip's ECO database ``cortez_dpp/eco/6_final.odb`` with its GDS ``cortez_dpp_chip.gds`` (seal ring and fill). ``make views`` and ``make views-check`` together took 3 min 1 s of that run (20:06:26 to 20:09:27).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - How it is written
   * - GDS
     - copied: the partition's ``6_final.gds``, the chip's ``TOP_GDS`` (here ``6_final.gds``)
   * - LEF
     - ``flow/lib/abstract.tcl``, as ``make channel-abstract`` writes it. The chip's abstract covers every metal and via layer and keeps its 64 signal and 4 supply pins.
   * - Liberty, ``slow``, ``typ``, ``fast``
     - ``flow/lib/abstract.tcl``, one corner per session, on the views' own SPEF. The partition is modelled with its test pins free and no driving cell on ``clk``, the chip in its functional mode.
   * - netlists, ``LEVEL.v`` and ``LEVEL.pg.v``
     - ``flow/lib/view_netlist.tcl``. The plain netlist leaves out the cells without a signal pin. The one with supply pins keeps them (fill, decap, pad fillers, corners and supply pads). Bond pads are left out of both.
   * - SPEF at ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - ``flow/lib/view_extract.tcl``, with sign-off's rules: ``IHP_rcx_patterns.rules``, cut resistances from the technology LEF, capacitance scaled by 1.12 (slow) and 0.88 (fast) through ``C_UNIT``
   * - SDC per mode
     - ``flow/lib/view_sdc.tcl``: the mode's files read as sign-off reads them (``SIGNOFF_MODE`` set, clock tree built, clocks propagated) and written with ``write_sdc``. Partition: func, shift. Chip: func, shift, capture, bist.
   * - scan chain order
     - ``scripts/netlist/scan_chains.py --order`` on the plain netlist, one line per flop or lockup latch in shift order

Read-back
---------

Every load, link and annotation passed at both levels. The chip's lines from that run::

    PASS files: 15 views present in build/views/cortez_dpp
    PASS gds: cortez_dpp.gds: 208.3 MB, holds the structure cortez_dpp
    PASS scan: cortez_dpp_scan_chains.txt: 4 chains of 4 expected, 2629 / 2629 / 2629 / 2628 flops and 18 / 28 / 49 / 24 lockup latches listed
    PASS pg: cortez_dpp.pg.v: the 36317 instances of cortez_dpp.v and 77433 with supply pins alone, every added pin on a supply port (IOVDD, IOVSS, VDD, VSS)
    PASS link: slow_1p08V_125C: 36317 instances, 35430 nets, every cell in the Liberty
    PASS spef: slow_1p08V_125C: every driver annotated but 516 without a wire (452 no_load, 64 pad_pin), first adc_a_clk, adc_a_data[0], adc_a_data[10]
    PASS lef: cortez_dpp.lef: the same 64 signal pins as the netlist
    PASS liberty: cortez_dpp_slow.lib: the same 64 signal pins as the netlist
    PASS sdc: cortez_dpp_func.sdc: read without a warning, clocks adc_a_clk, adc_b_clk, cmd_clk, core_clk, out_clk
    VIEWS CHECK cortez_dpp PASS

The typical and fast corners give the same link and annotation lines, and shift, capture and bist read without a warning. The partition links 7,500 instances (81 of them its input diodes) and 7,405 nets (7,252 more instances with supply pins alone), its one chain lists 1,011 flops, and 91 drivers have no wire (``test_mode``, which has no load, and 90 clock tree dummy loads).

Each corner's Liberty is written in a session of its own. With several corners loaded, ``write_timing_model`` gives the fast view the slow corner's clock-to-output. In the partition views of release 1.0, the first entry of the ``dead`` output's rise delay table reads 1.650 ns (slow), 1.034 ns (typical) and 0.690 ns (fast), so the fast view carries its own corner's delays.

Two rules let a driver go without parasitics, and the check names them. A net that reaches no input pin and no output port has no wire (unread inputs, the unused ``slow_write_valid`` of channels 1 and 3, the tree's dummy loads). A net that joins a chip port to its pad cell's pad pin has none either, because the port's pin lies on the pad pin under the bond pad. Every other unannotated or partly annotated driver fails, and so does any warning while a view is read.

``make views-check-bad`` shows the check failing on two inputs of its own under ``tests/cases/views_bad``::

    FAIL link: typ_1p20V_25C: linking bad_cell.v: [ERROR ORD-2013] instance clock_gate LEF master sg13g2_nand2_8 not found.
    FAIL spef: typ_1p20V_25C: reading bad_spef_typ_1p20V_25C.spef: [ERROR STA-1670] tests/cases/views_bad/bad_spef/bad_spef_typ_1p20V_25C.spef line 48, syntax error

Findings
--------

These came from the first runs of the targets in a working build, where the chip's views were written from its base routed database (no seal ring, no fill), before the ECO database existed.

- The first chip read-back failed with 2,002 warnings of the form ``instance u_dwell/_7148_:A2 not found``. The views then used sign-off's own name form, plain slashes with ``*DIVIDER |``, which serves sessions that read the database. A Verilog reader, however, stores a flat name's slash escaped (``u_dwell\/_7148_``). The netlist session now escapes every slash within a name in its copy of the database, so the SPEF keeps the ``/`` divider and names objects as a Verilog reader does. Standalone OpenSTA reads the chip's netlist and SPEF with no warning and reported the same number of unannotated drivers as the check (541 on that database).
- ``write_timing_model`` wrote the chip's ``out_clk`` with itself as the related pin and negative delays, because the functional SDC generates ``out_clk`` on that port. ``abstract.tcl`` now deletes a clock generated on an output port before the model is written, so ``out_clk`` gets its arc from ``core_clk`` (6.59 to 9.49 ns rise into 2 to 30 pF at the slow corner). The partition has no such clock, and ``make channel-abstract``'s files come out byte for byte as before.
- The cut resistances from the technology LEF do not change the extraction. The nominal SPEF equals the flow's ``6_final.spef``, because the platform's ``rcx_patterns.rules`` is the same file as the kit's ``IHP_rcx_patterns.rules``. The partition's typical Liberty is therefore the same as ``channel-abstract``'s. With the capacitance scaling, the slow view's table values lie between 35 ps below and 98 ps above that view's, and the fast view's between 37 ps below and 11 ps above.

SRAM models
-----------

The chip's Liberty sessions, its SDC sessions and its read-back load the kit's SRAM Liberty at 1.08 V and 125 C (slow), 1.20 V and 25 C (typical) and 1.32 V and -55 C (fast), against -40 C for the cells and pads at the fast corner. Every chip figure at the fast corner that passes through a macro therefore rests on a model 15 C colder than the corner.

Not checked
-----------

- The LEF's geometry against the GDS, and the Liberty's values against a sign-off timing run. The read-back compares only pin names.
- The scan chain order in simulation. The scan simulations trace the same database, but not this file.

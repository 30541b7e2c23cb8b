Revision 2: functional ECO on release 1.0
=========================================

Revision 2 changes the BIST result and adds ``BIST_FLAGS`` (Cortez-DPP interface, section Memory BIST). Its patch (``eco/rev2.patch``) is applied to a copy of the tree by ``make rev2-tree``, the patched top is synthesized there with the chip's own synthesis script, and the ECO (``make rev2-eco``, scripts in ``flow/cortez_dpp/rev2``) works on release 1.0's chip database after its post-route ECO. The partition, its GDS and its views are release 1.0's. This record covers the development runs on the build of release 1.0 (``runs/top_signoff.rst``, run 3), on 8 threads, the last of which gave the figures below, and the release run (run 4), which gave them again.

What the ECO does
-----------------

The synthesis of the patched top has the same 6,483 flip-flops as release 1.0's and 17 cells fewer (27,035 against 27,052), so the patch needs no new flop. Twelve registers change their next state: ``u_bist`` ``bist_pass`` and ``bist_fail``, and bits 0 to 9 of ``u_config`` ``read_value1``, which carry ``ID`` and ``BIST_FLAGS``. Their fan-in cones in the patched synthesis hold 574 cells and 925 nets, ending at 351 leaves (registers, collar flags and the unnamed state registers of ``u_bist`` and ``u_link``).

.. list-table::
   :header-rows: 1

   * - Stage (``make`` target, session log)
     - What it does
   * - ``rev2-cones`` (``rev2_cones.log``)
     - walks the twelve D inputs back to their leaves in the patched ``1_synth.odb``
   * - ``rev2-patch`` (``6_rev2_1_patch``)
     - creates the cones' cells and nets under their module's path with the prefix ``rev2``, joins them to the leaves by name, moves the twelve D inputs to the new cones, removes the start cells that then drive nothing, places the new cells at the weighted mean of their pins, keeps leaf nets within the fanout limit, legalizes with every start cell locked, repairs the patch's nets with every start cell and net dont_touch, and routes the changed nets globally (incremental)
   * - ``rev2-route`` (``6_rev2_2_route``)
     - detailed routing of the nets without wires, in a session of its own
   * - ``rev2-extract``, ``rev2-repair``, ``rev2-route-repair``
     - extraction, a repair of the patch's nets on it, and detailed routing of what changed
   * - ``rev2-antenna``, ``rev2-route-antenna``
     - a diode beside every gate of each net over the antenna ratio, and its routing
   * - ``rev2-finish``, ``rev2-final``
     - fill, the flow's reports and GDS; then ``make top-gds`` adds seal ring and fill as for release 1.0

The start cells are never resized or moved, and release 1.0's chip-wide repair, clock, tie and link edits are not rerun. A leaf is found by its instance name. Two registers that yosys left unnamed carry other numbers in the patched synthesis (``u_bist/_516_`` there is ``u_bist/_518_`` in release 1.0), so an unnamed leaf is found by the RTL name of the net that it drives:

::

   [INFO FLW-0512] Leaf u_bist/_516_/Q of the patch is u_bist/_518_ in the start database, by its net u_bist/state\[3\].
   [INFO FLW-0515] 574 cone cells for 12 registers.
   [INFO FLW-0516] 321 start cells removed as dead.

Of the 321 removed cells, 317 are logic of release 1.0's cones (300 in ``u_config``, 12 in ``u_bist`` and five wire buffers at the top); they are listed, with the reason, in ``signoff/cortez_dpp_rev2.removed.toml``, which ``scripts/rev2_removed.py`` writes from the ECO's list. The other four are antenna diodes on removed nets.

Result
------

The last development run on the build of release 1.0 (commit 9dacd06's scripts; ``make rev2-eco`` from the patch session on took 24 minutes on 8 threads, then 6 minutes for seal ring and fill) gave SIGNOFF PASS for ``cortez_dpp-rev2`` with 30 checks, among them frozen, equiv, rtl, gatesim, drc, lvs and levels. Frozen check figures: 615 cells added (574 cone cells, 3 cells for leaf fanout, 38 from the repair of the patch's nets), 317 removed, none resized or moved, 1,976 nets routed again (the patch's, the leaves', the diodes' and the 288 clock trunk and tree nets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision 2
   * - setup slack, every mode and corner
     - +0.382 ns (``out_data[0]``)
     - +0.295 ns (``u_dwell`` ``blank_pipe[3]`` to ``live_time[91]``)
   * - hold slack
     - +0.080 ns
     - +0.080 ns
   * - slack at the twelve changed registers, slow corner, by the ECO's own timing
     - 
     - -0.720 ns placed, +1.652 ns repaired, +1.318 ns at global route, +0.253 ns extracted after the first detailed routing, +0.774 ns after the repair on the extraction
   * - clock insertion and skew over both levels (``make clock-tree``)
     - 2.843 / 0.424 ns
     - 2.850 / 0.429 ns
   * - power on the workload
     - 82.2 mW
     - 82.2 mW
   * - summed drop, VDD / VSS (``make grid-current``)
     - 0.600% / 0.520%
     - 0.601% / 0.520%
   * - chip utilization (``make utilization``)
     - 57.2%
     - 57.3%

The worst setup path moved from the link outputs to a dwell counter because the clock trunk's nets were routed again; the patch's own paths keep more than 0.7 ns. ``make antenna-strict`` passed on revision 2's chip GDS with no gate over 200, the netlist simulations passed (scan 1,011 and 2,629 / 2,629 / 2,629 / 2,628 flops, capture 84,120 bits, BIST with a fault planted in each of the ten macros giving ``bist_fail`` and exactly its own ``BIST_FLAGS`` bit, the fault-free run ``bist_pass`` after 21,429 cycles with ``BIST_FLAGS`` 0, four-state reset with ``ID`` read as ``0xcd02``), the views read back (VIEWS CHECK PASS at both levels) and the pin list matched the database.

::

   SIGNOFF PASS cortez_dpp-rev2: 30 passed; not applicable: lock, rebuilt, faults, record
   BIST PASS every fault of the ten macros gave bist_fail and its own flag alone, the clean runs bist_pass with BIST_FLAGS 0, limit 50000
   ANTENNA STRICT PASS

``signoff run --release`` on the same build then passed with 31 checks in 23 minutes, its record of ``runs/signoff.csv`` (17 figures) included.

Release run
-----------

Run 4 of ``runs/top_signoff.rst``, one uninterrupted ``make signoff`` of commit b126278 from a clean clone, built release 1.0 again and ran these stages on it. Every message of the ECO above came back with the same figures (574 cone cells, 321 start cells removed, 3 leaf-fanout cells, slack at the changed registers -0.720, +1.652, +1.318, +0.253 and +0.774 ns at the same stages, 101 diodes on 38 nets in the first antenna round, 0 gates over the ratio in the second), the ECO's stages took 21 minutes and seal ring and fill 5. Revision 2's sign-off gave SIGNOFF PASS with 30 checks and the same figures as the development run (setup +0.29466 ns, hold +0.079855 ns, 82.242 mW; 615 added, 317 removed, 0 moved, 1,976 nets rerouted), and every own check, netlist simulation, view read-back, the pin list and the strict antenna check passed in the copy. ``signoff run --release`` on that build passed with 31 checks in 25 minutes, frozen, goals and the record (17 figures) included.

::

   [INFO FLW-0515] 574 cone cells for 12 registers.
   [INFO FLW-0516] 321 start cells removed as dead.
   [INFO FLW-0561] Repaired on the extraction: max slack at the changed registers, slow corner, 0.774 ns.
   [INFO FLW-0543] 101 diodes on 38 nets.
   SIGNOFF PASS cortez_dpp-rev2: 30 passed; not applicable: lock, rebuilt, faults, record

::

   SIGNOFF PASS cortez_dpp-rev2: 31 passed; not applicable: lock, rebuilt, faults

The lock check compares nothing for revision 2: its copy has no lock beside it, and the lock holds release 1.0's RTL, which the patch changes by design.

What failed on the way
----------------------

Each item below stopped a run or failed a check, and led to the fix named.

- The first leaf lookup stopped at ``u_bist/_516_`` (FLW-0511), and then at a collar flag whose net the flattened start database names ``bist_error[7]``. Leaves are now found by instance name, and only unnamed ones by their net.
- Unrepaired cones left ``bist_pass`` 0.85 ns short at the global-route estimate, through a copy of the arbiter's busy logic on single-strength cells. The patch's nets are now repaired in the patch session.
- A repair in a session of its own, with a second incremental global route on the globally routed database, stopped with GRT-0183 (heap underflow in 3D maze routing) on a cone net. The repair moved into the patch session, ahead of the only incremental global route.
- With supply nets marked dont_touch, ``global_connect`` skipped them (ODB-0379), so the repair's buffers had no supply. Supply nets are left out of dont_touch.
- After detailed routing, 33 nets (37 gates) broke the antenna ratio, most of them leaves of the read value that also reach the arbiter. ``repair_antennas`` crashed in ``setDiodeLoc`` (signal 11): it names a diode after the count of those present, and the four diodes removed with dead nets made it reuse a name. Its diodes, placed against the cells' pins, also left a clock buffer's output without an access point (DRT-1231). The ECO now puts its own diodes in, named ``rev2_antenna_<n>`` and legalized with a site of padding. A diode at the failing gates alone left two arbiter gates at ratios of 331 and 336, since routing a net again moves the excess to another gate, so every gate of such a net gets one.
- Every detailed routing after the first, in the same session as the global router or not, left the clock trunk's nets (non-default rule) open at their pins (DRT-0206), since the first routing had moved parts of their wires off their guides. Before each later routing those 288 nets lose their wires and are routed again, as in each pass of release 1.0's ECO. Their cells, places and sinks stay, which the frozen check confirms.
- The first signed-off layout missed setup by 1.014 ns on three read-value bits, where the global-route estimate had shown +1.26 ns. Extracted cone nets of 90 to 135 fF hung on single-strength cells, and ``u_config`` ``exec_addr[3]`` drove 362 fF. It also broke the capacitance limit on leaf nets (up to 456 fF against 300) and the fanout limit (``u_dwell/head[1]`` and ``u_link``'s kind register at 9). The causes were buffers put beside far leaves' drivers, which the legalizer moved up to 369 um in the full rows around the settings registers, and cone cells drawn too weakly towards their leaves. The fixes: start pins weigh 16 times in the placement, a leaf net whose start loads already fill the limit of 8 gives the cone its value through a new inverter on a start inverter's output, and a repair on the extraction follows the first detailed routing.
- The partition's sign-off run of release 1.0 did not count for revision 2 (levels: "changed since: rtl/core/bist_controller.sv, ..."), since sign-off ties a partition's run to the RTL beside it. ``make signoff`` signs the partition off again inside the copy (SIGNOFF PASS, 28 checks, setup +1.028 ns, hold +0.055 ns, as in release 1.0).
- The chip's scan capture simulation could not run on revision 2 ("instance u_bist/_519_ is not in the reference netlist"), because its reference is the patched synthesis, which numbers the unnamed registers otherwise or gives their numbers to other cells. The patched script matches such a flop by the net its output drives.

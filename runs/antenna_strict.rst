Antennas with each diode counted from its own layer
===================================================

Sign-off's antenna check and the kit's antenna deck let a diode anywhere on a net lift the whole net to the with-diode limit (20,000), even where the diode joins the gate only through a higher metal than the one being made. ``scripts/antenna_strict.py`` writes a copy of the kit's deck at run time in which each metal's ratio counts only the diodes joined up to that metal, runs it with KLayout and reads its report. A gate over 220 fails; one between the deck's 200 and 220 is listed and passes.

The script's cases (``make antenna-strict-bad``, in CI) are two layouts that ``tests/cases/antenna_strict/make_cases.py`` writes at test time: a gate under a 100 um\ :sup:`2` Metal3 plate whose diode joins through Metal4 only, and the same with the diode joined on Metal1, beside a second gate with no diode at a ratio of 209::

    good.gds: NOTE gate at (60.50, 0.25): ratio 208.9 up to Metal3, limit 200, allowed up to 220
              ANTENNA STRICT PASS
    bad.gds:  FAIL gate at (0.50, 0.25): ratio 1542.8 up to Metal3, limit 200, allowed up to 220
              ANTENNA STRICT FAIL

The kit's own deck finds no item in ``bad.gds``.

Chip GDS of the clean-checkout run of 9a83202
---------------------------------------------

``scripts/antenna_strict.py`` on ``cortez_dpp_chip.gds`` (seal ring and fill) of that run, 4 threads, 910 s. Each gate is two shapes (its n- and p-channel halves)::

    FAIL gate at (695.33, 1398.20): ratio 755.5 up to Metal4
    FAIL gate at (566.29, 1397.96): ratio 522.2 up to Metal3
    FAIL gate at (1682.85, 454.78): ratio 452.5 up to Metal4
    FAIL gate at (1687.16, 485.02): ratio 451.0 up to Metal4
    FAIL gate at (691.09, 1397.96): ratio 295.3 up to Metal3
    FAIL gate at (721.81, 1397.96): ratio 272.2 up to Metal3
    FAIL gate at (631.48, 1398.20): ratio 238.5 up to Metal3
    NOTE gate at (982.96, 1178.40): ratio 200.8 up to Metal4
    FAIL ratio: 14 gate shapes over 220, 2 between 200 and 220, 0 items of other rules
    ANTENNA STRICT FAIL

Sign-off's ``antenna`` check passed on the same GDS. The seven gates over 220 all lie inside partitions, 6 to 7 um from their edges, in ``u_channel0`` (north edge) and ``u_channel3`` (east edge). Each is the first gate behind a partition input: the input buffers ``input5`` (``reg_addr[0]``), ``input21`` (``reg_wdata[6]``), ``input49`` (``slow_flat[3]``) and ``input58`` (``slow_rise[4]``), and the hold cells ``hold2329`` (``reg_wdata[4]``), ``hold2314`` (``reg_wdata[7]``) and ``hold2320`` (``reg_wdata[14]``). The chip routes those nets over hundreds of um on Metal3 and Metal4. Its diodes for partition inputs (``flow/cortez_dpp/antennas.tcl``) legalize outside the 40 um halo, for these seven nets 204 to 352 um (Manhattan) from the pin, and join the net only through the chip's upper metal. Neither level's repair sees the ratio: the partition's pins have no wire outside it, and the chip routes with an abstract that carries no gate area. The gate at 200.8, within the allowance, is the scan data pin of the top flop ``u_arbiter/grant_energy[2]``.

The partition now puts a diode beside every gate that an input pin feeds (``flow/dpp_channel/antennas.tcl``, before detailed routing, after the last repair), 81 per partition, so that it joins the gate on Metal4 or below whatever the chip's wire. The partition's detailed routing with them ended with 0 violations in 6 minutes, and its cell area grew from 128,646 to 129,115 um\ :sup:`2`.

Chip GDS of release 1.0
-----------------------

``make antenna-strict`` in the build of release 1.0 (``runs/top_signoff.rst``), beside the chip's sign-off, 4 threads, 798 s::

    PASS ratio: 0 gate shapes over 220, 0 between 200 and 220, 0 items of other rules
    ANTENNA STRICT PASS

Sign-off's ``antenna`` check passed on the same GDS. No gate is left above the deck's 200, including the scan data pin of ``u_arbiter/grant_energy[2]`` that the earlier GDS had at 200.8.

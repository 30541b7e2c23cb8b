# Cortez-DPP

Cortez-DPP is a four-channel digital pulse processor for energy-dispersive X-ray spectrum imaging on an SEM, built in IHP SG13G2 at 100 MHz. Two dual-channel 14-bit ADC ports at 50 MSPS feed four channel partitions (`dpp_channel`, hardened once and placed four times), which shape the pulses and measure their energy. One shared event pipeline bins the events into double-buffered spectra in eight SRAMs, and at every pixel advance the finished spectra leave zero-suppressed over a 16-bit DDR link. The host configures the chip through packets on a 4-bit DDR command link. The chip has 64 signal pads, 16 supply pads and ten SRAM macros.

![cortez_dpp, release 2.0 development build after its first post-route ECO pass](runs/cortez_dpp_routed.png)

The specification is in `doc/plan.rst` (processing, architecture, budgets and floorplan) and `doc/interface.rst` (pins, packets and registers), with the design review in `doc/design_review.rst`.

## Release 2.0 (in progress)

Release 2.0 rebuilds revision 2's function from RTL with clock gating, for 20% less power on the workload at both levels (chip at most 66.0 mW, partition at most 7.5 mW) with every other target unchanged. The plan's sections Clock gates of the partition, Clock gates of the chip and Power budget give the gates, their enables and the budget, which comes from release 1.1's power table (`make power-table`, `runs/power_release_1_1.rst`). The tree holds revision 2's sources, with the run restart and the waiting closing headers of the interface's section Pixels and dwells, so `make signoff` builds and signs off this design only.

Release 2.0 is not signed off as a whole. The partition is: `signoff run signoff/dpp_channel.toml` on its development build gave SIGNOFF PASS with 29 checks at 3.579 mW, and a clean clone of commit ec4100c built it again with the same figures (SIGNOFF PASS, 27 checks, lock and record not applicable there). The chip, built from synthesis on the RTL of commit efe12b3, is routed and through its first post-route ECO pass, whose whole sign-off fails slack, clocks and electrical but passes DRC, LVS, IR drop, power, levels and the other checks (`runs/release_2_0.rst`). Its second ECO pass does not route to a clean database, so the chip has no signed-off database, and `tb/pending` lists its misses. The netlist simulations, the views, the pin list, the strict antenna check and the own checks ran on that first pass's database.

| Target | Limit | Release 2.0 so far | Release 1.1 | Check |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS | whole sign-off, development build of the partition |
| Partition power on the workload | 7.5 mW | 3.579 mW | 9.352 mW | sign-off power and goals, same run |
| Partition setup / hold slack | at least 0 | +0.381 ns / +0.048 ns | +1.028 ns / +0.055 ns | sign-off slack, same run |
| Partition clock latency / skew / slew | | 1.242 ns / 0.290 ns / 94.7 ps | 1.028 ns / 0.174 ns / 42.8 ps | sign-off clocks, same run |
| Chip sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 passed, failed slack, clocks, electrical (record not applicable to the scratch configuration) | SIGNOFF PASS | whole sign-off of the first ECO pass's database |
| Chip power on the workload | 66.0 mW | 44.438 mW | 82.2 mW | sign-off power and goals, same run |
| Top's own logic (clock network, flops, logic) | 20.1 mW budget | 14.26 mW (8.039 / 4.853 / 1.368) | 28.97 mW | same run |
| Chip setup / hold slack | at least 0 | -1.548 ns (30 endpoints) / -0.254 ns at `out_valid` (7 of 17 outputs) and -0.081 ns at registers and macros (15 endpoints) | +0.295 ns / +0.080 ns | sign-off slack, same run |
| Chip slew, capacitance, clock pin slew | Liberty limits, 150 ps | 54 pins over, worst 5.138 ns at a wire buffer; 25 pins over, worst 279.7 fF at an SRAM data output; 321 ps (14 pins over) | within | sign-off electrical and clocks, same run |
| Chip DRC / LVS / IR drop | clean / clean / 1% | clean / clean / 0.255% | clean / clean / within | sign-off drc, lvs, ir, same run |
| Netlist simulations, views, pin list, strict antennas | pass | pass: scan through the 4 chains, capture, BIST with a fault in each of the ten macros (21,429 cycles), reset | passed | `make netlist-sims`, `views views-check`, `pin-list-check`, `antenna-strict` on the first ECO pass |
| Own checks: flat timing, clock tree, utilization, grid current | as release 1.1 | flat timing fails as sign-off does, at the top only (paths through partition pins +2.033 / +0.116 ns); insertion 3.629 ns and skew 0.886 ns over both levels (3.5 / 0.7 ns); utilization 57.0%; drop 0.318% VDD and 0.277% VSS summed | passed | `make own-checks`, same database |
| Gates | | 28 in the partition, 169 at the top | 4 and 65 | `make gate-duty` |
| Coverage at the top, lines / branches | 90% | 98.7% / 97.2% | 98.7% / 96.9% | sign-off coverage |
| Mutants caught, chip all / control | 85% / 70% | 27 of 30 / 18 of 20 | 28 of 30 / 18 of 20 | sign-off mutants |
| Mutants caught, partition, without its extra bench (as at a release) | 85% / 70% | 26 of 30 / 18 of 20 | 28 of 30 / 18 of 20 | sign-off mutants |

The partition's figures come from `signoff run signoff/dpp_channel.toml` on the partition built by `make channel-abstract` at commit 8900d4a, whose partition RTL and flow equal those of commit 727db4f; the run was repeated at commit 81f6acf with the same figures. The chip's figures come from `signoff run` of the first ECO pass's database in the same build (synthesis, base and first ECO pass from commit efe12b3), with `[files]` pointed at that pass's database and GDS, and the function figures of the chip from `signoff run --only lock,design,bench,coverage,mutants` at commit efe12b3. The release-style partition figure comes from the same checks without the partition's extra bench at commit 7626681.

### What changed from release 1.1

- Both trees are built from small buffers. The tree builder had taken sg13g2_buf_16 for all of the partition's 266 clock cells and sg13g2_buf_8 for all of the chip's, which drew 4.5 of the partition's 9.35 mW. On release 1.1's RTL with sg13g2_buf_2 leaf clusters the partition signed off at 6.458 mW.
- 791 of the partition's 1,013 register bits and most of the top's registers run on clock gates through the `clock_gate` wrapper, 28 in the partition and 169 at the top. A gated register has no load enable of its own, every gate's test enable is `scan_enable`, and the collars and macro interface registers open for BIST. Synchronizers, FIFO pointers, the partitions' port registers, the link's output registers, the BIST result pins and `STATUS`, the self-clearing reset bits and the low bytes of the counters stay on the free clock.
- The BIST collars of the spectra banks and the delay SRAM compare their parent's read data register, and the collars of one parent share one gate, so synthesis keeps one copy of their equal registers as in release 1.1.
- The partition's bench list adds the chip bench's `registers` run from random register values, and the partition has a bench of its own (`tests/channel/dpp_channel_tb.sv`, an extra bench of its sign-off), which catches the slow shaper's guard mutant that had no test in release 1.1.
- `make gate-duty` measures each gate's duty on the workload, and `make power-table` splits a sign-off run's power by kind, hierarchy and register group.
- A run can be set again while the closing headers of up to two stopped runs still wait for queue entries, and it starts at once. While three wait, a write that sets `run` is refused and `CONTROL` reads 0 (interface, section Pixels and dwells). `tests/chip/run_restart_tb.sv` and `tests/chip/run_stall_tb.sv` run those sequences (extra benches of the chip's sign-off and steps of `make test`), and `make latency` measures the command execution and slow tap latencies that the interface and plan now give.

### Open

- The chip's closure. Its routed base leaves the bank channels full, and nets there are routed around a bank (three address nets of `u_hist1` at 0.34 pF each, 120 um apart, gave the base -6.87 ns). The first ECO pass routes clean but leaves the misses in `tb/pending`, and the second pass's detailed routing fell only to 197 violations in 16 iterations and was stopped. A base whose bank channels route without detours comes first, then the second and third passes (`runs/release_2_0.rst`).
- The own checks, the netlist simulations, the views, the pin list and the strict antenna check ran on the first pass's database, not on a signed-off one, and no clean-checkout `make signoff` of release 2.0 has ended.
- Partition mutant 14 (a gate's test enable stuck at 0, with `scan_enable` held at 0) is left a survivor by sign-off, which its rules set aside (Design review, section Surviving mutants).
- No RTL freeze of release 2.0 is declared yet, since the first full pass of the chip has not ended.

## Releases 1.1 and 1.0

Both earlier releases are built from commit 9ed809b by one `make signoff` in a clean clone of that commit, which took 3 h 01 min on 15 cores (run 4 of `runs/top_signoff.rst`). It builds release 1.0 from its sources, signs it off at both levels, then runs revision 2's ECO on that build and signs off release 1.1. The figures below are those of run 4.

### Release 1.1 (revision 2)

Release 1.1 is revision 2 of the chip, made by a functional ECO on release 1.0's routed database. Its design is that of commit b126278: release 1.0's sources with `eco/rev2.patch` applied. Both releases come from one uninterrupted `make signoff` of b126278 from a clean clone, with build/ a link to an empty folder under /var/cache and no other tree beside the clone, on 15 cores. It built release 1.0 and signed it off at both levels, then ran revision 2's ECO on that build and signed it off, and ended with exit 0 after 3 h 01 min (run 4 of `runs/top_signoff.rst`). Every sign-off run gave SIGNOFF PASS, and every own check, netlist simulation, view read-back, pin list check and strict antenna check passed at both releases. `signoff run --release` then passed on that build for the partition (28 checks), release 1.0's chip (30 checks) and revision 2 (31 checks), each with its record of `runs/signoff.csv`. The lock check had nothing to compare in a clone without the lock beside it, and `signoff run --only lock` of the same commit from a tree beside the lock passed at both levels. `runs/signoff.csv` as that run wrote it is the committed file. Every figure in the table comes from run 4, but for the second figure of the mutants row.

| Target | Limit | Release 1.1 | Check |
|---|---|---|---|
| Chip setup / hold slack, every mode and corner | at least 0 | +0.295 ns / +0.080 ns | sign-off slack |
| Start cells moved / cells added | 0 / 615, the trial run's | 0 / 615 (317 removed, none resized, 1,976 nets rerouted) | sign-off frozen and goals |
| Ports, pins, pin order, outline, clock tree | unchanged | unchanged | sign-off frozen |
| Equivalence with the patched synthesis | proved | 6,471 registers and 20 outputs proved | sign-off equiv |
| Partition | as release 1.0 | SIGNOFF PASS again beside the patched RTL, +1.028 ns / +0.055 ns | sign-off levels |
| Clock insertion / skew over both levels | 3.5 ns / 0.7 ns | 2.850 ns / 0.429 ns | `make clock-tree` in the copy |
| IR drop, chip with the partition's | 2.0% (3% summed) | 0.601% VDD, 0.520% VSS summed | `make grid-current` in the copy |
| DRC, LVS, antennas | clean | clean | sign-off |
| Antenna ratio, each diode from its own layer | 200 (220 allowed) | no gate over 200 | `make antenna-strict` in the copy |
| Chip utilization | 53% planned | 57.3% routed | `make utilization` in the copy |
| BIST flags | each macro's own bit | a fault in each of the ten macros gives `bist_fail` and exactly its bit, live and held | netlist BIST simulation |
| BIST length | under 50,000 cycles | 21,429 from the request edge on the routed netlist | netlist BIST simulation |
| Coverage at the top, lines / branches | 90% | 98.7% / 96.9% | sign-off coverage |
| Mutants caught, chip all / control | 85% / 70% | 90% / 90% in run 4 (93.3% / 90% with the bench of eb35a59) | sign-off mutants |
| Power on the workload | | 82.2 mW | sign-off power |

#### What changed from release 1.0

In release 1.0 the BIST result pins cleared only when a run started. A second request that waited behind the readout, was dropped because `run` was set, or was ignored because `run` was already set, therefore still showed the previous pass 22,000 cycles after its edge, and the pins gave only the OR of the ten collar flags. In revision 2 every request seen while the controller is idle clears `bist_pass`, `bist_fail` and `STATUS` bits 1 and 2. A new register `BIST_FLAGS` (0x0c) shows the ten flags of the current or failing run only, and `ID` reads 0xcd02 (`doc/interface.rst`, Memory BIST; `doc/test_procedures.rst`; design review rows R1 to R6). The ECO (`flow/cortez_dpp/rev2`, record `runs/rev2_eco.rst`) copies the fan-in cones of the twelve changed registers from the patched synthesis into release 1.0's routed database. It moves and resizes no start cell, repairs only the patch's own nets and reuses the partition, its GDS and views unchanged. Revision 2 has its own sign-off configuration, `signoff/cortez_dpp_rev2.toml`, with the same locked limits, a frozen table against release 1.0's database and goals on cells moved and added.

#### Later commits and open items

Later commits change no design file. Commits 8769000 and d6818aa extend two bench runs of the patch (`fast_adc`, `registers`) and the reference model that predicts them, which catch three more mutants (chip 29, partition 2 and 16; `doc/design_review.rst`, Surviving mutants), and CI runs the partition's mutants on revision 2's copy too (93.3% / 90% there, against release 1.0's 86.7% / 90%). `make signoff-rev2` at eb35a59, on run 4's build of release 1.0, then repeated revision 2 with the extended bench (66 min): SIGNOFF PASS for the partition in the copy and for revision 2 with the same figures as above, chip mutants 93.3% / 90%, every own check, netlist simulation, view read-back, the pin list and the strict antenna check passing, and `signoff run --release` passed with 31 checks (26 min). The rest change records and documents.

Open in release 1.1: partition mutant 90 (the slow shaper's guard against captures written before an L or G change) has no test, since the interface does not fix the delay from the command pins to the register. The worst setup path moved from the output link to a dwell counter (+0.295 ns against release 1.0's +0.382 ns), because the ECO routes the 288 clock trunk and tree nets again before each later detailed routing; their cells, places and sinks are unchanged. The open items of release 1.0 below stand.

### Release 1.0

Release 1.0 is the design of commit 9ddfb84. Commit b126278 keeps its RTL, benches, flow scripts and sign-off configurations as they are, and its Makefile adds revision 2's targets. Its first build began as one `make signoff` from a clean checkout of 4892a9a, stopped in the chip's ECO, which then changed (9ddfb84 changes only the ECO script), and `make signoff-eco` at 9ddfb84 finished it (run 3 of `runs/top_signoff.rst`). `signoff run --release` passed at both levels on that build. Run 4, the uninterrupted `make signoff` of b126278 described above, rebuilt release 1.0 from the sources and gave every figure below again to the last digit that each check prints, and `signoff run --release` passed on it at both levels. Hand-off: `doc/integration.rst`, `doc/test_procedures.rst`, `doc/pin_list.rst`, and the views of `make views`.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Throughput, `bench_cycles_per_sample` | at most 2.0 | 2.00 | sign-off bench, both levels |
| Partition setup / hold slack | at least 0 | +1.028 ns / +0.055 ns | sign-off slack |
| Chip setup / hold slack, every mode and corner | at least 0 | +0.382 ns / +0.080 ns | sign-off slack |
| Clock insertion / skew over both levels | 3.5 ns / 0.7 ns | 2.843 ns / 0.424 ns | `make clock-tree` |
| IR drop, chip with the partition's | 2.0% (3% summed) | 0.600% VDD, 0.520% VSS summed | `make grid-current` |
| DRC, LVS, antennas, both levels | clean | clean | sign-off |
| Antenna ratio, each diode from its own layer | 200 (220 allowed) | no gate over 200 | `make antenna-strict` |
| Chip utilization | 53% planned | 57.2% routed | `make utilization` |
| Coverage at the top, lines / branches | 90% | 98.7% / 96.9% | sign-off coverage |
| BIST length | under 50,000 cycles | 21,428 from reset on the routed netlist (20,504 for the run itself) | `make sim-bist` |
| Scan chains | four, balanced | 2,629 / 2,629 / 2,629 / 2,628 flops | `make sim-scan-chip` |
| Power on the workload | | chip 82.2 mW with the four partitions (9.35 mW each) | sign-off power |
| Die | from the pad count and 53% | 3,050 x 2,600 um | `doc/plan.rst` |

At release 1.0 the pending list was empty. Open: pattern generation has not been run, so the chip has no fault coverage figure; hold at the SRAM data pins is met by delay cells at the pins' edge rather than near the launching registers; figures at the fast corner through an SRAM rest on the kit's -55 C view (estimates). The RTL is frozen (see `doc/plan.rst`, RTL freeze).

## Building and testing

The project needs the machine's EDA tools on the path: `signoff` (the project's sign-off command), OpenROAD with its flow scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. Only `signoff`'s verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the `histogram_bank` unit bench, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the chip's run-restart and link-stall benches (`tests/chip/run_restart.sh`, `tests/chip/run_stall.sh`), the latency measurement with its bad case, the RTL BIST bench with a fault in each macro, the gate duty harness, the partition through global placement, `signoff run --early` at both levels and the floorplan check with its bad-input case |
| `make model` | the Murphi models of the bank handshake and the read-modify-write pipeline (needs the `rumur` package) |
| `make channel-final`, `make channel-abstract` | the partition to GDS, and its LEF and Liberty views, one corner per session |
| `make top-place`, `make top-final`, `make top-eco`, `make top-gds` | the chip through placement, to the routed database, through the post-route ECO, and to the GDS with seal ring and fill |
| `make signoff` | both levels to GDS (the chip through its three ECO passes), the whole sign-off run at both levels with `--record`, the own checks, the netlist simulations, the hand-off views, the pin list check and the antenna check |
| `make signoff-eco` | the three ECO passes again from the chip's routed base, and every later step of `make signoff` |
| `make latency`, `make latency-bad` | the RTL's command execution and slow tap latencies over 50 clock phases against the interface's and the plan's figures, and a case with a wrong figure |
| `make sim-bist-rtl` | the BIST bench on the RTL with a fault planted in each macro in turn, and its stuck-bit case |
| `make views`, `make views-check` | hand-off views of both levels in build/views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode, scan chain order) and their read-back |
| `make pin-list`, `make pin-list-check` | `doc/pin_list.rst` from the routed chip, and its check against the interface document |
| `make own-checks`, `make own-checks-bad` | flat timing across both levels, clock insertion and skew over both levels, chip utilization, grid current density and summed drop, and their bad-input cases (with the antenna check's) |
| `make antenna-strict` | the kit's antenna deck with each diode counted only from the layer that joins it, on the chip's GDS |
| `make netlist-sims`, `make netlist-sims-bad` | scan shift, scan capture, BIST and the four-state reset check on the routed netlists, and their planted faults |
| `python3 model/gen_cases.py` | regenerates `tests/cases` from the reference model |

CI runs `.ci/run`, which installs the Python test runner and calls `make test`.

# Cortez-DPP

Cortez-DPP is a four-channel digital pulse processor for energy-dispersive X-ray spectrum imaging on an SEM, built in IHP SG13G2 at 100 MHz. Two dual-channel 14-bit ADC ports at 50 MSPS feed four channel partitions (`dpp_channel`, hardened once and placed four times), which shape the pulses and measure their energy. One shared event pipeline bins the events into double-buffered spectra in eight SRAMs, and at every pixel advance the finished spectra leave zero-suppressed over a 16-bit DDR link. The host configures the chip through packets on a 4-bit DDR command link. The chip has 64 signal pads, 16 supply pads and ten SRAM macros.

![cortez_dpp, routed](runs/cortez_dpp_routed.png)

The specification is in `doc/plan.rst` (processing, architecture, budgets and floorplan) and `doc/interface.rst` (pins, packets and registers), with the design review in `doc/design_review.rst`.

## Release 1.0

Release 1.0 is the design of commit 9ddfb84. Its build began as one `make signoff` from a clean checkout of 4892a9a (partition, its sign-off and the chip's routed base); that run was stopped in the chip's ECO, whose repair then changed (9ddfb84 changes only the ECO script and adds `make signoff-eco`), and `make signoff-eco` at 9ddfb84 reran the three ECO passes and every later step in the same build (55 min to the routed base, then 95 min for `make signoff-eco`, `runs/top_signoff.rst`). It ended with SIGNOFF PASS for `dpp_channel` and `cortez_dpp`, and every own check, netlist simulation, view read-back, the pin list check and the antenna check with each diode counted from its own layer passed. `signoff run --release` then passed at both levels on that build (partition 29 checks in 7 min, chip 31 checks in 26 min). A single `make signoff` of 9ddfb84 from a clean checkout has not been run. Every figure below comes from that build; `runs/signoff.csv` holds sign-off's recorded figures. Later commits change only records and documents. Hand-off: `doc/integration.rst`, `doc/test_procedures.rst`, `doc/pin_list.rst`, and the views of `make views`.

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

The pending list `signoff/pending` is empty. Open: pattern generation has not been run, so the chip has no fault coverage figure; hold at the SRAM data pins is met by delay cells at the pins' edge rather than near the launching registers; figures at the fast corner through an SRAM rest on the kit's -55 C view (estimates). The RTL is frozen (see `doc/plan.rst`, RTL freeze).

## Revision 2

Revision 2 is a functional ECO on release 1.0. It mends a test escape of the BIST result: in release 1.0 the result pins cleared only when a run started, so a second request that waited behind the readout, was dropped because `run` was set, or was ignored because `run` was already set, still showed the previous pass 22,000 cycles after its edge. In revision 2 every request seen while the controller is idle clears `bist_pass`, `bist_fail` and `STATUS` bits 1 and 2, a new register `BIST_FLAGS` (0x0c) shows which of the ten macros failed, and `ID` reads 0xcd02 (`doc/interface.rst`, Memory BIST; `doc/test_procedures.rst`). Release 1.0's sources stay as they are and `make signoff` still builds it. `eco/rev2.patch` holds every change of revision 2 (RTL, testbench, reference model and cases, netlist benches), applied by `make rev2-tree` to a copy in `build/rev2`, and the ECO (`flow/cortez_dpp/rev2`) copies the fan-in cones of the twelve changed registers from the patched synthesis into release 1.0's routed chip database, with no start cell moved or resized. Revision 2 has its own sign-off configuration, `signoff/cortez_dpp_rev2.toml`, with the same limits, a frozen table against release 1.0's database and goals on cells moved and added.

On the build of release 1.0, revision 2 gave SIGNOFF PASS with 30 checks, and `signoff run --release` then passed with 31 checks, the record of `runs/signoff.csv` included (commit 9dacd06, development run of `runs/rev2_eco.rst`, 23 min). Every own check, netlist simulation, view read-back, the pin list check and the strict antenna check passed on it inside the copy. Not yet run: one uninterrupted `make signoff` from a clean checkout that builds release 1.0 and then revision 2, so release 1.1 is not declared.

| Target | Limit | Revision 2 | Check |
|---|---|---|---|
| Chip setup / hold slack, every mode and corner | at least 0 | +0.295 ns / +0.080 ns | sign-off slack |
| Start cells moved / cells added | 0 / 615, the trial run's | 0 / 615 (317 removed) | sign-off frozen and goals |
| Ports, pins, pin order, outline, clock tree | unchanged | unchanged | sign-off frozen |
| Equivalence with the patched synthesis | proved | proved | sign-off equiv |
| Clock insertion / skew over both levels | 3.5 ns / 0.7 ns | 2.850 ns / 0.429 ns | `make clock-tree` in the copy |
| IR drop, summed | 3% | 0.601% VDD, 0.520% VSS | `make grid-current` in the copy |
| Antenna ratio, each diode from its own layer | 200 | no gate over 200 | `make antenna-strict` in the copy |
| BIST flags | each macro's own bit | a fault in each of the ten macros shows exactly its bit | netlist BIST simulation |
| Power on the workload | | 82.2 mW | sign-off power |

## Building and testing

The project needs the machine's EDA tools on the path: `signoff` (the project's sign-off command), OpenROAD with its flow scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. Only `signoff`'s verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the `histogram_bank` unit bench, `signoff run --only lock,design,bench,mutants,coverage` at both levels, for release 1.0 from the tree and for revision 2 from its copy, revision 2's model tests and RTL BIST bench, the partition through global placement, `signoff run --early` at both levels and the floorplan check with its bad-input case |
| `make model` | the Murphi models of the bank handshake and the read-modify-write pipeline (needs the `rumur` package) |
| `make channel-final`, `make channel-abstract` | the partition to GDS, and its LEF and Liberty views, one corner per session |
| `make top-place`, `make top-final`, `make top-eco`, `make top-gds` | the chip through placement, to the routed database, through the post-route ECO, and to the GDS with seal ring and fill |
| `make signoff` | both levels to GDS (the chip through its three ECO passes), the whole sign-off run at both levels with `--record`, the own checks, the netlist simulations, the hand-off views, the pin list check and the antenna check (144 min for commit 9a83202), then revision 2 as `make signoff-rev2` does |
| `make signoff-eco` | the three ECO passes again from the chip's routed base, and every later step of `make signoff` |
| `make signoff-rev2` | revision 2 on an existing build of release 1.0: the patched copy, its synthesis, the ECO, the partition's and the chip's sign-off, own checks, netlist simulations, views and pin list inside the copy (also the last part of `make signoff`) |
| `make rev2-tree`, `make -C build/rev2 rev2-eco` | the patched copy of the tree, and the ECO's stages run inside it |
| `make views`, `make views-check` | hand-off views of both levels in build/views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode, scan chain order) and their read-back |
| `make pin-list`, `make pin-list-check` | `doc/pin_list.rst` from the routed chip, and its check against the interface document |
| `make own-checks`, `make own-checks-bad` | flat timing across both levels, clock insertion and skew over both levels, chip utilization, grid current density and summed drop, and their bad-input cases (with the antenna check's) |
| `make antenna-strict` | the kit's antenna deck with each diode counted only from the layer that joins it, on the chip's GDS |
| `make netlist-sims`, `make netlist-sims-bad` | scan shift, scan capture, BIST and the four-state reset check on the routed netlists, and their planted faults |
| `python3 model/gen_cases.py` | regenerates `tests/cases` from the reference model |

CI runs `.ci/run`, which installs the Python test runner and calls `make test`.

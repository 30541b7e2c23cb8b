# Cortez-DPP

Cortez-DPP is a four-channel digital pulse processor for energy-dispersive X-ray spectrum imaging on an SEM, built in IHP SG13G2 at 100 MHz. Two dual-channel 14-bit ADC ports at 50 MSPS feed four channel partitions (`dpp_channel`, hardened once and placed four times), which shape the pulses and measure their energy. One shared event pipeline bins the events into double-buffered spectra in eight SRAMs, and at every pixel advance the finished spectra leave zero-suppressed over a 16-bit DDR link. The host configures the chip through packets on a 4-bit DDR command link. The chip has 64 signal pads, 16 supply pads and ten SRAM macros.

![cortez_dpp, routed](runs/cortez_dpp_routed.png)

The specification is in `doc/plan.rst` (processing, architecture, budgets and floorplan) and `doc/interface.rst` (pins, packets and registers), with the design review in `doc/design_review.rst`.

## Status

Both levels are signed off: one `make signoff` from a clean checkout of commit 9a83202 ended with SIGNOFF PASS for `dpp_channel` and `cortez_dpp`, and every own check, netlist simulation, view read-back and the pin list check passed (`runs/top_signoff.rst`, figures in `runs/signoff.csv`). A release run of the partition passed; the chip's release run (`signoff run --release`) has not been made yet, so release 1.0 is not declared. The RTL is frozen (see `doc/plan.rst`, RTL freeze). Hand-off documents: `doc/integration.rst`, `doc/test_procedures.rst`, `doc/pin_list.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_cycles_per_sample` | at most 2.0 | 2.00 | sign-off bench, both levels |
| Partition setup / hold slack | at least 0 | +1.043 ns / +0.056 ns | clean-checkout run |
| Chip setup / hold slack, every mode and corner | at least 0 | +0.228 ns / +0.082 ns | clean-checkout run |
| Clock insertion / skew over both levels | 3.5 ns / 0.7 ns | 2.876 ns / 0.450 ns | `make clock-tree`, clean-checkout run |
| IR drop, chip with the partition's | 2.0% (3% summed) | 0.604% VDD, 0.529% VSS summed | `make grid-current`, clean-checkout run |
| DRC, LVS, antennas, both levels | clean | clean | clean-checkout run |
| Chip utilization | 53% planned | 57.3% routed | `make utilization` |
| Coverage at the top, lines / branches | 90% | 98.7% / 96.9% | sign-off coverage |
| BIST length | under 50,000 cycles | 21,428 from reset on the routed netlist (20,504 for the run itself) | `make sim-bist` |
| Scan chains | four, balanced | 2,629 / 2,629 / 2,629 / 2,628 flops | `make sim-scan-chip` |
| Power on the workload | | chip 82.5 mW with the four partitions (9.35 mW each) | sign-off power |
| Die | from the pad count and 53% | 3,050 x 2,600 um | `doc/plan.rst` |

The pending list `signoff/pending` is empty.

## Building and testing

The project needs the machine's EDA tools on the path: `signoff` (the project's sign-off command), OpenROAD with its flow scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. Only `signoff`'s verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the `histogram_bank` unit bench, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition through global placement, `signoff run --early` at both levels and the floorplan check with its bad-input case |
| `make model` | the Murphi models of the bank handshake and the read-modify-write pipeline (needs the `rumur` package) |
| `make channel-final`, `make channel-abstract` | the partition to GDS, and its LEF and Liberty views, one corner per session |
| `make top-place`, `make top-final`, `make top-eco`, `make top-gds` | the chip through placement, to the routed database, through the post-route ECO, and to the GDS with seal ring and fill |
| `make signoff` | both levels to GDS (the chip through its three ECO passes), the whole sign-off run at both levels with `--record`, the own checks, the netlist simulations, the hand-off views and the pin list check (144 min) |
| `make views`, `make views-check` | hand-off views of both levels in build/views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode, scan chain order) and their read-back |
| `make pin-list`, `make pin-list-check` | `doc/pin_list.rst` from the routed chip, and its check against the interface document |
| `make own-checks`, `make own-checks-bad` | flat timing across both levels, clock insertion and skew over both levels, chip utilization, grid current density and summed drop, and their bad-input cases |
| `make netlist-sims`, `make netlist-sims-bad` | scan shift, scan capture, BIST and the four-state reset check on the routed netlists, and their planted faults |
| `python3 model/gen_cases.py` | regenerates `tests/cases` from the reference model |

CI runs `.ci/run`, which installs the Python test runner and calls `make test`.

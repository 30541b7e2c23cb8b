# Cortez-DPP

Cortez-DPP is a four-channel digital pulse processor for energy-dispersive X-ray spectrum imaging on an SEM, built in IHP SG13G2 at 100 MHz. Two dual-channel 14-bit ADC ports at 50 MSPS feed four channel partitions (`dpp_channel`, hardened once and placed four times), which shape the pulses and measure their energy. One shared event pipeline bins the events into double-buffered spectra in eight SRAMs, and at every pixel advance the finished spectra leave zero-suppressed over a 16-bit DDR link. The host configures the chip through packets on a 4-bit DDR command link. The chip has 64 signal pads, 16 supply pads and ten SRAM macros.

![cortez_dpp, routed](runs/cortez_dpp_routed.png)

The specification is in `doc/plan.rst` (processing, architecture, budgets and floorplan) and `doc/interface.rst` (pins, packets and registers), with the design review in `doc/design_review.rst`.

## Status

Both levels have been through a full pass and a closure pass. The partition `dpp_channel` is signed off (SIGNOFF PASS, whole run, recorded in `runs/signoff.csv`). The chip `cortez_dpp` has been rebuilt from the floorplan with its supply pads fed, a reworked clock tree and a post-route ECO stage, and the whole sign-off has run on it (recorded in `runs/signoff.csv`); it is not signed off, and each miss is listed in `signoff/pending` with its figure. The RTL is frozen (see `doc/plan.rst`, RTL freeze). Figures come from the runs recorded in `runs/` (partition: `runs/channel_signoff.rst`; chip: `runs/top_closure.rst`, whole run on the ECO database of run B).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_cycles_per_sample` | at most 2.0 | 2.00 | sign-off bench, both levels |
| Peak capture to histogram write | at most 14 cycles | 12, or 13 when the read slot is taken | unit bench `tests/run_unit.sh` |
| Partition setup / hold slack | at least 0 | +1.043 ns (slow) / +0.056 ns (fast) | `runs/channel_signoff.rst` |
| Partition IR drop | at most 1.0% | 0.13% | `runs/channel_signoff.rst` |
| Partition DRC, LVS, antennas | clean | clean | `runs/channel_signoff.rst` |
| Chip setup slack, every mode | at least 0 | +0.243 ns (func, slow, link output `out_data[9]`) | `runs/top_closure.rst` |
| Chip hold slack, every mode | at least 0 | -0.147 ns (slow), -0.124 ns (fast), readout FIFO write data (open) | `runs/top_closure.rst` |
| Link outputs against `out_clk` | within 1.5 ns of each edge | setup +0.244 / +0.515 ns, hold +0.370 / +0.757 ns (slow / fast) | `runs/top_closure.rst` |
| Clock insertion from the pad / skew over both levels | 3.5 ns / 0.7 ns | 2.922 ns / 0.458 ns over 9,875 sinks | own check `make clock-tree` on the same run |
| Port skew, clock slew | limits of the specification | pass (0.81 ns worst in shift against 1.2; 138 ps against 150) | `runs/top_closure.rst` |
| Chip IR drop | at most 2.0% (3% with the partition's) | 0.47% VDD, 0.42% VSS; with the partition's 0.61% and 0.53% | sign-off ir, own check `make grid-current` |
| Chip DRC / LVS | clean | LVS clean; DRC only on the fill (26 TM2Fil.c, 59,072 squares off the 5 nm grid), density passes; the corrected fill passes DRC and LVS in runs of those checks alone | `runs/top_closure.rst` |
| Chip utilization (cells of both levels and SRAMs over the core) | 53% planned | 53.2% at the floorplan, 57.2% routed | `make floorplan-check`, `make utilization` |
| Coverage at the top, lines / branches | 90% | 98.7% / 96.9% | chip sign-off, coverage |
| Mutants caught, all / control | 85% / 70% | partition 86.7% / 90%, chip 86.7% / 85% | sign-off mutants |
| BIST length | under 50,000 cycles | 21,428 on the routed netlist | `make sim-bist` |
| Scan chains | four, balanced | 2,629 / 2,629 / 2,629 / 2,628 flops, shifted and captured on the routed netlist | `make sim-scan-chip` |
| Power on the workload | | partition 9.35 mW, chip 82.5 mW with the four partitions | sign-off power |
| Die | from the pad count and 53% | 3,050 x 2,600 um | `doc/plan.rst` |

Open items are listed in `signoff/pending`.

## Building and testing

The project needs the machine's EDA tools on the path: `signoff` (the project's sign-off command), OpenROAD with its flow scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. Only `signoff`'s verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the `histogram_bank` unit bench, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition through global placement, `signoff run --early` at both levels and the floorplan check with its bad-input case |
| `make model` | the Murphi models of the bank handshake and the read-modify-write pipeline (needs the `rumur` package) |
| `make channel-final`, `make channel-abstract` | the partition to GDS, and its LEF and Liberty views, one corner per session |
| `make top-place`, `make top-final`, `make top-eco`, `make top-gds` | the chip through placement, to the routed database, through the post-route ECO, and to the GDS with seal ring and fill |
| `make signoff` | both levels to GDS (the chip through its ECO), the whole sign-off run at both levels, the own checks and the netlist simulations |
| `make own-checks`, `make own-checks-bad` | flat timing across both levels, clock insertion and skew over both levels, chip utilization, grid current density and summed drop, and their bad-input cases |
| `make netlist-sims`, `make netlist-sims-bad` | scan shift, scan capture, BIST and the four-state reset check on the routed netlists, and their planted faults |
| `python3 model/gen_cases.py` | regenerates `tests/cases` from the reference model |

CI runs `.ci/run`, which installs the Python test runner and calls `make test`.

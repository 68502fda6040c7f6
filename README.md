# Navelwort-NoC slice

Navelwort-NoC is one slice of the packet mesh of a multi-tenant inference
accelerator: eight hardened five-port router tiles in one row, a boundary
gateway with a 256x64 route-tuple SRAM at each end, an AXI4-Lite register port
that loads every table, and the slice's clock-gate control. Each tenant has its
own virtual channel on every link, and the route tables and gateways keep a
tenant's packets inside its rectangle of compute tiles. The slice is built in
ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C), with `NUM_TENANTS` = 5.

![Routed router tile](runs/pictures/router_tile_routed.png)

![Routed slice](runs/pictures/navelwort_slice_routed.png)

## Status

The RTL was frozen at commit `1efe629`. A later change of the RTL needs a reason
from a report, a review or a failing test, named in its commit. Since the freeze
the bench arms the design's assertions once reset has acted and requires `scan_out`
to be known rather than low in functional mode, and two RTL changes followed from
reports: each tile output's flit register, and the gateway's forwarded flit and drop
counters, sit on clock gates of their own (the power record's partial-load share,
commit `1031849`), and the tile's configuration response is 16 bits wide (the slice's
LVS shorts among the tiles' tied response outputs, commit `42a2984`). The gate
changes were read against the plan in review rows R19 to R24 of the design review.

The router tile is **signed off**: its full `signoff` run on the third pass ends
in SIGNOFF PASS, and so does its run with the release bars (`signoff run --release`,
2,284 s, `runs/signoff_tile.rst`). The tile is sized for the locked outline,
93.42 um square (8,727 um2 against 8,800), with M6 straps from edge to edge, and is
routed clean. Its post-route repair and a threshold-swap ECO on the routed database
are stages of the make chain: the repair routes the tile again on its extracted
parasitics (-23.9 ps to -1.2 ps), and the ECO swaps one cell to a faster threshold
flavour with the wires kept (+4.1 ps).

The slice is **not signed off**. Its last full sign-off run, of the second pass, ends
in SIGNOFF FAIL, and no sign-off run has been made on the signed-off tile. On that
tile's views, with its ends at 40% utilization (887.54 x 110.70 um), the slice routes
globally without overflow. A hold mend at the load pins after each hold repair and the
SRAMs' enable tied high closed hold at global route (+2.6 ps at commit `5be1c4f`), but
the SRAMs' address pins, which take a short and a long path from one link input, are
short of hold again (-8.1 ps) once the mend puts no second cell on a path (commit
`0cd28c5`, `runs/slice_hold_mend.rst`). Every miss stands in `signoff/pending` with its figure and
cause, and the main open faults are:

- idle and partial-load power at 19.97% and 49.76% of full load on the second pass's
  final netlists, against 15% and 35%. The idle floor is the clock distribution
  (17.75 of 18.64 mW, `runs/power_breakdown.rst`), set by the 4,505 clock gates that
  the always-running tree reaches; on synthesized netlists the flit gates took the
  partial-load share from 38.03% to 30.02%;
- setup at the slice's ports: -45.9 ps at global route from the local and north ports
  into tiles 6 and 7, whose own input paths take the tile's whole budget, and -71.5 ps
  once the hold mend's delay cells reach the SRAMs' address pins, where the same link
  input has a short and a long path. A tile with 40 ps more input budget and a 60 ps
  hold margin reached global route at -27.2 ps with the mend in its flow
  (`runs/tile_input_budget_trial.rst`), not yet routed;
- the slice's detailed route on the signed-off tile, which stopped on the east SRAM's
  pins (DRT-0255) until that SRAM was moved onto the west one's track phase, and then
  stalled at 23 to 51 markers; the SRAMs' pins now lie on the M4 tracks, not yet routed
  (`runs/slice_hold_mend.rst`);
- the slice's skew, power, IR drop and flat timing, which no final netlist of this pass
  has measured.

## Targets

Figures come from the runs named; `runs/README.rst` has the table of runs and a
record of each. Bench figures are from `signoff run --only bench` on the slice
(the testbench's twelve runs). Figures marked as estimates rest on the SRAM's
typical-only timing view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Router output rate, full load | 100% | 100% (`router_output_pct`) | bench `+test=workload` |
| Row rate east and west | 100% | 100% and 100% | bench `+test=workload` |
| Output rate, two tenants per flow | 100% | 100% (`two_tenant_pct`) | bench `+test=two_tenant` |
| Hop latency | 2 cycles | 2 | bench `+test=latency` |
| West edge to east edge | at most 21 cycles | 18 | bench `+test=latency` |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | `make check` (CI), commit `12507cb` |
| Mutants | 85% of 30, 70% of 20 | pass at both levels (slice 26 of 30 and 20 of 20, tile 30 of 30 and 20 of 20 at commit `563defe`) | `make check` (CI), commit `12507cb` |
| Tile outline | at most 8,800 um2 | 8,727 um2 (93.42 um square) | `runs/tile_third_pass.rst`, commit `93b080f` |
| Slice outline | at most 100,000 um2 | 98,251 um2 (887.544 x 110.700 um) with the ends at 40% utilization, to global route | `runs/slice_routed_tile_gr.rst`, commit `2622fde` |
| Tile cells | about 24,000 | 22,185 synthesized, 27,971 routed (taps included) | `runs/tile_second_pass.rst` |
| Top-level cells | about 16,000 | 13,798 synthesized, 21,333 routed (taps, fill and macros excluded) | `runs/slice_route2.rst` |
| Setup, routed tile, every mode, SS and FF | met | met at sign-off: +4.073 ps at SS in func (third pass with its ECO, SIGNOFF PASS) | `runs/signoff_tile.rst`, commit `e9ee0e6` |
| Hold, routed tile, every mode, SS and FF | met | met at sign-off: +9.233 ps (func FF) | `runs/signoff_tile.rst`, commit `e9ee0e6` |
| Clock-pin slew, tile | at most 60 ps at TT | 47.263 ps at sign-off | `runs/signoff_tile.rst`, commit `e9ee0e6` |
| Setup and hold, slice | met | sign-off of the second pass: setup -86.9 ps at SS in func on 303 of 11,317 endpoints and -18.5 ps to `scan_out[1]`; hold -50.7 to -67.8 ps in every mode and corner (not met: link inputs into the end gateways and SRAMs). On the signed-off tile, at global route only: setup -59.8 ps, hold -8.1 ps (commit `0cd28c5`) | `runs/signoff_slice.rst`, `runs/slice_hold_mend.rst` |
| Core clock skew | at most 100 ps | 147.8 ps at SS (not met), 76.7 ps at FF, over 51,937 register clock pins of the flat slice: earliest a tile 0 register at 272.1 ps, latest the east SRAM's clock pin at 419.9 ps | `make metric-skew` on the final netlists (`runs/slice_spine.rst`) |
| Flops behind clock gates | at least 92% | tile 99.97% routed; slice's own flops 98.87% routed | `make metric-shares`, `make metric-shares-slice` |
| SLVT share | at most 25% | tile 19.33% routed; slice's own cells 3.94% routed | `make metric-shares`, `make metric-shares-slice` |
| Tile utilization | 54% | 54.9% routed (cells and taps over the core, the sign-off run's `utilisation_pct` of the third pass) | `runs/signoff_tile.rst` |
| Idle power | at most 15% of full load | 19.97% (18.64 mW) on the final netlists with their parasitics, TT (not met) | `make metric-power` (`runs/power.rst`) |
| Partial-load power | at most 35% of full load | 49.76% (46.46 mW) of a full load of 93.36 mW of standard cells (not met), at 24.44% load on the routers' inputs (`partial_router_input_load_pct`); 30.02% on the synthesized netlists of commit `1031849` (was 38.03%), which have no clock tree | `make metric-power` (`runs/power.rst`), `make metric-power-synth`, `make metric-power-groups` (`runs/power_breakdown.rst`) |
| Static IR drop | at most 3% at 1.25 x full load (tile share 0.4%) | tile 0.290% (2.03 mV) at sign-off; slice: no figure, its last sign-off workload run stopped on the bench's `scan_out` check, since changed, and the slice of this pass is not routed | `runs/signoff_tile.rst`, `runs/signoff_slice.rst` |
| Unknown control outputs after reset (Icarus) | none | none over 356 cycles | `make metric-xprop` on commit `1efe629` |
| Flat timing across the hierarchy | met | func: setup -80.3 ps at SS (1,416 endpoints, met at FF), hold -72.4 ps at SS and -59.8 ps at FF; shift and capture: setup met, hold -62.0 and -73.1 ps at SS and -46.2 and -59.7 ps at FF (not met: link inputs into the end gateways and their SRAMs) | `flow/checks/flat_timing.sh` on the final netlists, func from `make metric-flat-timing`, shift and capture in runs of their own (`runs/flat_timing.rst`) |
| Scan shift through every chain | every chain flushes | tile: 8 chains of 754 and 755 flops flush on the signed-off final netlist (Verilator, 97 s); slice: 8 chains of 6,498 to 6,506 flops flushed (9,503 s in Icarus) on the second pass's netlist of its global-route stage with the tile's clock-tree-stage netlist; no final slice netlist of this pass exists | `make metric-scan-tile`, `make metric-scan-slice` (`runs/signoff_tile.rst`) |

## Tools

The project needs the installed tools below and nothing from outside the
repository besides them.

| Tool | Use |
|---|---|
| `signoff` | The project's sign-off: lock, design, bench, coverage, mutants and every check of the full run |
| Verilator 5 | Testbench runs (through `signoff`), scan shift and power simulations of the netlists |
| Yosys 0.69 with `read_slang` | Synthesis |
| OpenROAD and OpenSTA | Floorplan, power grid, placement, clock tree, routing, views, flat timing and power |
| KLayout and its Python module | GDS streaming and layout pictures |
| Icarus Verilog 13 | Four-state simulation after reset, and the four-state scan shift on request |
| rumur (Debian package) | Murphi models, `make model`, outside CI |

The ASAP7 platform of OpenROAD-flow-scripts is read in place from
`$FLOW_HOME/platforms/asap7`, and none of its files are copied here.

## Running

The test command is

    make check

which `.ci/run` calls on every landing. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, side by side with the tile
flow through global placement and its checks, the floorplan and scan rules with
their planted fault, and `signoff run --early` on the globally placed tile and on
the synthesized slice with that tile's views. From a clean clone with an empty
HOME it passed in 630 s on the whole machine's 15 processors (commit `f4d14b4`).

Other targets:

| Target | Result |
|---|---|
| `make signoff` | Both levels from synthesis to GDS, the full `signoff` run at each, and the project's scripts below, independent parts side by side on their own processors, with each part's wall time in `build/signoff_times.log` |
| `make handoff` | The hand-off views of both levels and their manifest in `build/handoff` (`doc/integration.rst`) |
| `make tile-final`, `make tile-abstract` | Routed tile with GDS, netlist and SPEF (final stage after the post-route repair); its LEF and Liberty at SS, TT and FF |
| `make tile-route-repair` | Post-route repair of the routed tile: repair on its extracted parasitics and a new route, skipped for a tile that meets timing |
| `make tile-eco` | Threshold swaps on the routed tile's last setup misses, with its wires kept |
| `make slice-final`, `make slice-abstract` | Routed slice with GDS, netlist and SPEF; its LEF and Liberty |
| `make metric-shares`, `make metric-shares-slice` | Clock-gated flop share, SLVT share and tile utilization |
| `make metric-skew` | Core clock skew over every register of the flat slice |
| `make metric-flat-timing` | Flat timing of both levels' final netlists, every mode at SS and FF |
| `make metric-power` | Idle, partial-load and full-load standard-cell power from the final netlists, with the bench's activity |
| `make metric-power-groups` | The same runs' power split into the design's units, clock trees, gates and gated clock pins |
| `make metric-scan-tile`, `make metric-scan-slice` | Scan shift simulation through every chain, in Verilator (`SCAN_SIMULATOR=icarus` for four-state) |
| `make metric-xprop` | Four-state simulation after reset |
| `make model` | The three Murphi models and their counterexample switches |

Each script has a `-fault` target that shows it failing on a planted bad
input. Make `build/` a link to a folder outside the checkout if you want builds
to survive a fresh checkout. Stages rerun when the content of their inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`common`, `tile`, `top`) |
| `tb/`, `model/` | Slice testbench and its reference model, Murphi models in `model/murphi` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, and the project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs, run records and layout pictures |
| `tests/cases/` | Bad inputs that the project's own checks must fail on |

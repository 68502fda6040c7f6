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

**Fourth pass (latest run).** A `make signoff` from an empty build folder, started at
commit `e77e917`, rebuilt the tile with input budgets of 470/570 ps and a 60 ps hold
margin: its sign-off ends `SIGNOFF FAIL router_tile (not signed off): 25 passed; failed:
slack, electrical` (setup -18.317 ps on the local port's decode, hold -1.627 ps, 29 route
table pins at 0.371 ns slew, one delay cell 0.2 fF over its load limit, utilization
55.72% against 54%), and the slice on it stopped at global routing with an overflow of
1,018 on M6 in one gcell of the south strip (`runs/tile_fourth_pass.rst`). The
statements below about the third pass stand for that pass's databases, which this
commit's scripts no longer rebuild.

The router tile's third pass was **signed off**: its full `signoff` run on the third pass ends
in SIGNOFF PASS, and so does its run with the release bars (`signoff run --release`,
2,284 s, `runs/signoff_tile.rst`). The tile is sized for the locked outline,
93.42 um square (8,727 um2 against 8,800), with M6 straps from edge to edge, and is
routed clean. Its post-route repair and a threshold-swap ECO on the routed database
are stages of the make chain: the repair routes the tile again on its extracted
parasitics (-23.9 ps to -1.2 ps), and the ECO swaps one cell to a faster threshold
flavour with the wires kept (+4.1 ps).

The slice is **not signed off**. It is routed clean on the signed-off tile's views
(0 router markers, 0 antenna faults, 98,251 um2 against the 100,000 um2 outline) with
the SRAM pins on the M4 tracks. Its full sign-off run of commit `8232ca4`, with the
power grid stage's own bump feed points and the tile's report made again, ends
`SIGNOFF FAIL navelwort_slice (not signed off): 25 passed; failed: ir, levels; open:
slack, clocks, electrical` (`runs/slice_route3.rst`): levels failed only on its
pending row, since removed, and the IR drop has had a row of its own since; no run
has been made with the present rows. Gate-level runs on the final netlist, LVS,
equivalence, the RTL check, macro views, power, drc (on 214 of 1,068 windows), the
outline and the tile's level pass there, and the scan shift of the two final netlists
flushes every chain. Every miss stands in `signoff/pending` with its figure and
cause, and the main open faults are:

- setup and hold at the tiles' ports: setup -72.951 ps at SS from the slice's ports
  into tiles 0 to 3 and hold -16.9 ps (SS) to -28.6 ps (FF) into tiles 4 to 7 and
  out of tiles 0 to 3. The routed tile spine clocks tiles 0 to 3 about 90 ps before
  tiles 4 to 7, although it met within 3 ps at global route, and the tiles whose
  clock is late meet setup from the ports by 12 to 24 ps but miss hold by 12 to
  26 ps, so no clock shift closes both with this tile's input budget. A tile with
  40 ps more input budget and a 60 ps hold margin is routed as a trial
  (`runs/tile_input_budget_trial.rst`, -34.7 ps before its post-route repair) and is
  not adopted;
- port skew 55.3 ps against 50 ps, and 3 configuration data pins over the 0.32 ns slew
  limit;
- idle and partial-load power at 20.25% and 44.48% of full load on this pass's final
  netlists, against 15% and 35%. The idle floor is the clock distribution (17.75 of
  18.64 mW on the second pass, `runs/power_breakdown.rst`), set by the 4,505 clock
  gates that the always-running tree reaches; on synthesized netlists the flit gates
  took the partial-load share from 38.03% to 30.02%;
- static IR drop 2.302% on VDD at the east SRAM against the slice's 2%;
- the slice's core clock skew (161.9 ps at SS over the flat slice) and flat timing
  across the hierarchy (setup -114.2 ps, hold -62.5 ps at SS).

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
| Slice outline | at most 100,000 um2 | 98,251 um2 (887.544 x 110.700 um) with the ends at 40% utilization, routed (the sign-off run's `die_area_um2`) | `runs/slice_route3.rst`, commit `b9b7c3c` |
| Tile cells | about 24,000 | 22,185 synthesized, 27,971 routed (taps included) | `runs/tile_second_pass.rst` |
| Top-level cells | about 16,000 | 13,595 synthesized, 21,445 routed (taps, fill and macros excluded) | `runs/slice_route3.rst`, commit `b9b7c3c` |
| Setup, routed tile, every mode, SS and FF | met | met at sign-off: +4.073 ps at SS in func (third pass with its ECO, SIGNOFF PASS) | `runs/signoff_tile.rst`, commit `e9ee0e6` |
| Hold, routed tile, every mode, SS and FF | met | met at sign-off: +9.233 ps (func FF) | `runs/signoff_tile.rst`, commit `e9ee0e6` |
| Clock-pin slew, tile | at most 60 ps at TT | 47.263 ps at sign-off | `runs/signoff_tile.rst`, commit `e9ee0e6` |
| Setup and hold, slice | met | sign-off of the routed slice on the signed-off tile: setup -72.951 ps at SS in func on 142 of 11,309 endpoints (ports into tiles 0 to 3), hold -16.881 ps at SS, -17.137 ps at TT and -28.624 ps at FF (not met: the tile spine's two halves arrive 90 ps apart) | `runs/slice_route3.rst`, commit `b9b7c3c` |
| Core clock skew | at most 100 ps | 161.9 ps at SS (not met), 81.4 ps at FF, over 51,937 register clock pins of the flat slice: earliest `east_gateway_clock_force_reg` at 281.2 ps, latest `tile_request_address[50]_reg` at 443.1 ps | `make metric-skew` on the final netlists of the routed slice of commit `b9b7c3c` (`runs/slice_route3.rst`) |
| Flops behind clock gates | at least 92% | tile 99.97% routed; slice's own flops 98.87% routed | `make metric-shares`, `make metric-shares-slice` on the final databases (slice of commit `b9b7c3c`) |
| SLVT share | at most 25% | tile 19.33% routed; slice's own cells 3.12% routed | `make metric-shares`, `make metric-shares-slice` on the final databases (slice of commit `b9b7c3c`) |
| Tile utilization | 54% | 54.9% routed (cells and taps over the core, the sign-off run's `utilisation_pct` of the third pass) | `runs/signoff_tile.rst` |
| Idle power | at most 15% of full load | 20.25% (18.954 mW) on the final netlists with their parasitics, TT (not met) | `make metric-power` on the final netlists of the routed slice of commit `b9b7c3c` (`runs/slice_route3.rst`) |
| Partial-load power | at most 35% of full load | 44.48% (41.629 mW) of a full load of 93.599 mW of standard cells (not met), at 24.44% load on the routers' inputs (`partial_router_input_load_pct`); 30.02% on the synthesized netlists of commit `1031849`, which have no clock tree | `make metric-power` on the final netlists of commit `b9b7c3c` (`runs/slice_route3.rst`), `make metric-power-synth`, `make metric-power-groups` (`runs/power_breakdown.rst`) |
| Static IR drop | at most 3% at 1.25 x full load (tile share 0.4%) | tile 0.290% (2.03 mV) at sign-off; slice 2.302% (16.1 mV) on VDD at the east SRAM against its 2%, VSS within (not met: the east SRAM lies 52 to 65 um from the nearest VDD feed points) | `runs/signoff_tile.rst`; slice sign-off of commit `8232ca4` (`runs/slice_route3.rst`) |
| Unknown control outputs after reset (Icarus) | none | none over 356 cycles | `make metric-xprop` on commit `1efe629` |
| Flat timing across the hierarchy | met | func: setup -114.2 ps at SS (1,226 endpoints; met at FF), hold -62.5 ps at SS and -43.7 ps at FF; shift and capture: setup met, hold -34.9 and -61.4 ps at SS and -37.1 and -43.2 ps at FF (not met: the tiles' ports, clocked apart by the routed tile spine, and a strip register's INVx1 into tile 5) | `make metric-flat-timing` on the final netlists of the routed slice of commit `b9b7c3c` (`runs/slice_route3.rst`) |
| Scan shift through every chain | every chain flushes | tile: 8 chains of 754 and 755 flops flush on the signed-off final netlist (Verilator, 97 s); slice: 8 chains of 6,498 to 6,505 flops flush on the final netlists of both levels (Verilator, 228 s, of which 224 s compile) | `make metric-scan-tile` (`runs/signoff_tile.rst`), `make metric-scan-slice` (`runs/slice_route3.rst`, commit `b9b7c3c`) |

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

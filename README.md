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

The current pass (`runs/tile_third_pass.rst`) sized the tile for the locked outline,
93.42 um square (8,727 um2 against 8,800), with M6 straps from edge to edge, and
routed it clean. Its post-route repair, now a stage of the make chain, repairs on the
extracted parasitics and routes the tile again: the final tile stands at -1.2 ps of
setup on one endpoint and +10.4 ps of hold in the flow's own report (-23.9 ps before
the repair), at 54.9% utilization, with no sign-off run on it yet. The slice was judged to global route on the tile's clock-stage views
(`runs/slice_third_tile_gr.rst`): 878.04 x 110.70 um (97,199 um2), scan chains
that enter tile 0 as the RTL connects them, and hold repair on every link input. The
slice was not routed again in this pass, so its routed database, sign-off run and
the shares measured on final netlists are those of the second pass.

The design is **not signed off**: the last full runs of both levels end in SIGNOFF
FAIL. Every miss stands in `signoff/pending` with its figure and cause, and the main
open faults are:

- idle and partial-load power at 19.97% and 49.76% of full load on the second pass's
  final netlists, against 15% and 35%. The idle floor is the clock distribution
  (17.75 of 18.64 mW, `runs/power_breakdown.rst`), set by the 4,505 clock gates that
  the always-running tree reaches; on synthesized netlists the flit gates took the
  partial-load share from 38.03% to 30.02%;
- the slice's link inputs into the end gateways and the register-port path from the
  reset register (-92.1 ps at global route), and its skew, which the spine stage now
  balances for the SRAMs but which no final netlist has measured yet;
- the tile's setup, -1.2 ps on one endpoint after the post-route repair (flow
  report), with its sign-off run, IR drop on the new straps and views not yet made;
- the slice's test-mode select net, whose edge the flow does not repair.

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
| Slice outline | at most 100,000 um2 | 97,199 um2 (878.04 x 110.70 um) on the third tile pass | `runs/slice_third_tile_gr.rst`, commit `39a861d` |
| Tile cells | about 24,000 | 22,185 synthesized, 27,971 routed (taps included) | `runs/tile_second_pass.rst` |
| Top-level cells | about 16,000 | 13,798 synthesized, 21,333 routed (taps, fill and macros excluded) | `runs/slice_route2.rst` |
| Setup, routed tile, every mode, SS and FF | met | second pass at sign-off: -11.3 ps at SS in func on 24 of 12,611 endpoints (not met), met in shift and capture; third pass, flow report after the post-route repair: -1.2 ps on one endpoint at SS in func (sign-off not run) | `runs/signoff_tile.rst`, `runs/tile_third_pass.rst` |
| Hold, routed tile, every mode, SS and FF | met | sign-off: met (+7.81 ps) | `runs/signoff_tile.rst` |
| Clock-pin slew, tile | at most 60 ps at TT | 53.159 ps, 0 of 6,047 pins over | `runs/signoff_tile.rst` |
| Setup and hold, slice | met | sign-off: setup -86.9 ps at SS in func on 303 of 11,317 endpoints and -18.5 ps to `scan_out[1]`; hold -50.7 to -67.8 ps in every mode and corner (not met: link inputs into the end gateways and SRAMs) | `runs/signoff_slice.rst` |
| Core clock skew | at most 100 ps | 147.8 ps at SS (not met), 76.7 ps at FF, over 51,937 register clock pins of the flat slice: earliest a tile 0 register at 272.1 ps, latest the east SRAM's clock pin at 419.9 ps | `make metric-skew` on the final netlists (`runs/slice_spine.rst`) |
| Flops behind clock gates | at least 92% | tile 99.97% routed; slice's own flops 98.87% routed | `make metric-shares`, `make metric-shares-slice` |
| SLVT share | at most 25% | tile 19.33% routed; slice's own cells 3.94% routed | `make metric-shares`, `make metric-shares-slice` |
| Tile utilization | 54% | 54.9% routed (cells and taps over the core, final stage report of the third pass); 48.18% on the second pass by `make metric-shares` | `runs/tile_third_pass.rst` |
| Idle power | at most 15% of full load | 19.97% (18.64 mW) on the final netlists with their parasitics, TT (not met) | `make metric-power` (`runs/power.rst`) |
| Partial-load power | at most 35% of full load | 49.76% (46.46 mW) of a full load of 93.36 mW of standard cells (not met), at 24.44% load on the routers' inputs (`partial_router_input_load_pct`); 30.02% on the synthesized netlists of commit `1031849` (was 38.03%), which have no clock tree | `make metric-power` (`runs/power.rst`), `make metric-power-synth`, `make metric-power-groups` (`runs/power_breakdown.rst`) |
| Static IR drop | at most 3% at 1.25 x full load (tile share 0.4%) | tile VDD 0.341%, VSS 0.416% at full load (VSS not met); slice: no figure, its sign-off workload run stopped on the bench's `scan_out` check, since changed | `runs/signoff_tile.rst`, `runs/signoff_slice.rst` |
| Unknown control outputs after reset (Icarus) | none | none over 356 cycles | `make metric-xprop` on commit `1efe629` |
| Flat timing across the hierarchy | met | func: setup -80.3 ps at SS (1,416 endpoints, met at FF), hold -72.4 ps at SS and -59.8 ps at FF; shift and capture: setup met, hold -62.0 and -73.1 ps at SS and -46.2 and -59.7 ps at FF (not met: link inputs into the end gateways and their SRAMs) | `flow/checks/flat_timing.sh` on the final netlists, func from `make metric-flat-timing`, shift and capture in runs of their own (`runs/flat_timing.rst`) |
| Scan shift through every chain | every chain flushes | tile: 8 chains of 754 and 755 flops flush on the final netlist; slice: 8 chains of 6,498 to 6,506 flops flush (13,044 cycles, 9,503 s in Icarus) on the slice netlist of its global-route stage, whose 21,343 instances and cells equal the final netlist's, with the tile's clock-tree-stage netlist | `make metric-scan-tile`, `make metric-scan-slice` |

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
| Icarus Verilog 13 | Four-state simulation after reset |
| rumur (Debian package) | Murphi models, `make model`, outside CI |

The ASAP7 platform of OpenROAD-flow-scripts is read in place from
`$FLOW_HOME/platforms/asap7`, and none of its files are copied here.

## Running

The test command is

    make check

which `.ci/run` calls on every landing. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, side by side with the tile
flow through global placement and its checks, the floorplan and scan rules with
their planted fault, and `signoff run --early` on the placed tile and on the
synthesized slice.

Other targets:

| Target | Result |
|---|---|
| `make signoff` | Both levels from synthesis to GDS, the full `signoff` run at each, and the project's scripts below |
| `make tile-final`, `make tile-abstract` | Routed tile with GDS, netlist and SPEF (final stage after the post-route repair); its LEF and Liberty at SS, TT and FF |
| `make tile-route-repair` | Post-route repair of the routed tile: repair on its extracted parasitics and a new route, skipped for a tile that meets timing |
| `make slice-final`, `make slice-abstract` | Routed slice with GDS, netlist and SPEF; its LEF and Liberty |
| `make metric-shares`, `make metric-shares-slice` | Clock-gated flop share, SLVT share and tile utilization |
| `make metric-skew` | Core clock skew over every register of the flat slice |
| `make metric-flat-timing` | Flat timing of both levels' final netlists, every mode at SS and FF |
| `make metric-power` | Idle, partial-load and full-load standard-cell power from the final netlists, with the bench's activity |
| `make metric-power-groups` | The same runs' power split into the design's units, clock trees, gates and gated clock pins |
| `make metric-scan-tile`, `make metric-scan-slice` | Scan shift simulation through every chain |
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

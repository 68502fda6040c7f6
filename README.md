# Navelwort-NoC slice

Navelwort-NoC is one slice of the packet mesh of a multi-tenant inference
accelerator: eight hardened five-port router tiles in one row, a boundary
gateway with a 256x64 route-tuple SRAM at each end, an AXI4-Lite register port
that loads every table, and the slice's clock-gate control. Each tenant has its
own virtual channel on every link, and the route tables and gateways keep a
tenant's packets inside its rectangle of compute tiles. The slice is built in
ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C), with `NUM_TENANTS` = 5.

![Routed router tile](runs/pictures/router_tile_routed.png)

## Status

The RTL is frozen at commit `1efe629`. A later change of the RTL needs a reason
from a report, a review or a failing test, named in its commit.

The router tile is routed to GDS with its LEF and Liberty views at SS, TT and FF,
and its full `signoff` run is recorded in `runs/signoff_tile.rst`. The slice is
placed with its scan chains, has its clock trees and is globally routed; its
detailed routing had not finished when this pass ended, so the slice has no GDS or
views yet and its full `signoff` run has not been made. The design is **not signed
off**. Every miss of the last runs stands in `signoff/pending` with its figure and
cause, and the main open faults are:

- the slice's own clock tree, which spreads its registers over 406 ps along the
  922 um row (`runs/slice_route.rst`);
- setup (-23.7 ps) and hold (-28.5 ps) of the routed tile at the flow's own
  extraction, with the post-route repair not yet run to the end
  (`runs/tile_route.rst`);
- the slice's detailed routing, final stage, views and every sign-off check that
  needs them.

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
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | `signoff run --only coverage`, commit `563defe` |
| Mutants | 85% of 30, 70% of 20 | slice 26 of 30 and 20 of 20; tile 30 of 30 and 20 of 20 | `signoff run --only mutants`, commit `563defe` |
| Tile cells | about 24,000 | 22,185 synthesized, 27,935 routed (taps included) | `runs/tile_route.rst` |
| Top-level cells | about 16,000 | 13,798 synthesized, 24,864 after global routing | `runs/slice_route.rst` |
| Setup, routed tile, every mode, SS and FF | met | sign-off: -24.2 ps at SS in func on 38 endpoints, met in shift and capture | `runs/signoff_tile.rst` |
| Hold, routed tile, every mode, SS and FF | met | sign-off: -28.4 ps at SS and -13.8 ps at FF on 6 or 7 endpoints in every mode | `runs/signoff_tile.rst` |
| Setup and hold, slice | met | -171.0 ps setup, -45.0 ps hold after global routing, with the port hold misses of the link inputs into the tiles left to sign-off | `runs/slice_route.rst` |
| Core clock skew | at most 100 ps | tile 77.2 ps at SS over its registers; slice's own registers 406 ps after its clock tree (not met) | `runs/tile_route.rst`, `runs/slice_route.rst` |
| Flops behind clock gates | at least 92% | tile 99.97% routed, slice's own flops 98.87% after global routing | `make metric-shares`, `make metric-shares-slice` |
| SLVT share | at most 25% | tile 16.2% routed, slice's own cells 3.74% after global routing | `make metric-shares`, `make metric-shares-slice` |
| Tile utilization | 54% | 47.89% routed | `make metric-shares` on the final tile |
| Idle power | at most 15% of full load | 0.44% on the synthesized netlists (estimate: no clock tree, no parasitics, TT); not run on the final netlists | `make metric-power-synth` |
| Partial-load power | at most 35% of full load | 38.03% on the synthesized netlists (estimate, not met); full load 43.87 mW of standard cells | `make metric-power-synth` |
| Static IR drop | at most 3% at 1.25 x full load (tile share 0.4%) | tile 0.651% VDD and 0.716% VSS at full load (not met); slice not run | `runs/signoff_tile.rst` |
| Unknown control outputs after reset (Icarus) | none | none over 356 cycles | `make metric-xprop` on commit `1efe629` |
| Flat timing across the hierarchy | met | not run: needs the slice's final netlist | |
| Scan shift through every chain | every chain flushes | tile: 8 chains of 754 and 755 flops flush with their inversions, 40 of 40 probed flops hold their bit; slice not run | `make metric-scan-tile` on the final tile |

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
| `make tile-final`, `make tile-abstract` | Routed tile with GDS, netlist and SPEF; its LEF and Liberty at SS, TT and FF |
| `make slice-final`, `make slice-abstract` | Routed slice with GDS, netlist and SPEF; its LEF and Liberty |
| `make metric-shares`, `make metric-shares-slice` | Clock-gated flop share, SLVT share and tile utilization |
| `make metric-skew` | Core clock skew over every register of the flat slice |
| `make metric-flat-timing` | Flat timing of both levels' final netlists, every mode at SS and FF |
| `make metric-power` | Idle, partial-load and full-load standard-cell power from the final netlists, with the bench's activity |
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

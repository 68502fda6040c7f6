# Navelwort-NoC slice

Navelwort-NoC is one slice of the packet mesh of a multi-tenant inference
accelerator: eight hardened five-port router tiles in one row, a boundary
gateway with a 256x64 route-tuple SRAM at each end, an AXI4-Lite register port
that loads every table, and the slice's clock-gate control. Each tenant has its
own virtual channel on every link, and the route tables and gateways keep a
tenant's packets inside its rectangle of compute tiles. The slice is built in
ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C), with `NUM_TENANTS` = 5.

![Placed router tile](runs/pictures/router_tile_placed.png)

## Status

The RTL, the testbench and reference model, the Murphi models, the SDC of both
levels by mode, and the flow from synthesis to placement at both levels are in
place. The router tile also has scan chains and a clock tree, and its routing
scripts are being brought up. The design is **not signed off**: no level has been
routed to GDS, and the full `signoff` run has not been made. Items that are not
met stand in `signoff/pending`.

## Targets

Figures come from the runs named; `runs/README.rst` has the table of runs and a
record of each. Bench figures are from `signoff run --only bench` on the slice
(the testbench's twelve runs).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Router output rate, full load | 100% | 100% (`router_output_pct`) | bench `+test=workload` |
| Row rate east and west | 100% | 100% and 100% | bench `+test=workload` |
| Output rate, two tenants per flow | 100% | 100% (`two_tenant_pct`) | bench `+test=two_tenant` |
| Hop latency | 2 cycles | 2 | bench `+test=latency` |
| West edge to east edge | at most 21 cycles | 18 | bench `+test=latency` |
| Tile cells | about 24,000 | 22,191 synthesized, 25,810 placed | `runs/cell_counts.rst`, `runs/tile_place.rst` |
| Top-level cells | about 16,000 | 13,798 synthesized, 18,501 placed | `runs/slice_place.rst` |
| Setup at SS, placed tile | within 50 ps of 1.0 ns | +1.1 ps on functional paths; scan_out -289.5 ps (open) | `runs/tile_place.rst` |
| Setup at SS, placed slice | within 50 ps of 1.0 ns | +6.8 ps | `runs/slice_place.rst` |
| Setup and hold, every mode, SS and FF, routed | met | not run | |
| Core clock skew | at most 100 ps | 51.6 ps over the tile alone after its clock tree; slice not run | `runs/tile_cts.rst` |
| Flops behind clock gates | at least 92% | tile 100%, slice's own flops 99.2% | `make metric-shares` on the placed databases |
| SLVT share | at most 25% | tile 7.0%, slice's own cells 1.9% | `runs/tile_place.rst`, `runs/slice_place.rst` |
| Tile utilization | 54% | 51.8% placed, 60.1% after the clock tree (open) | `runs/tile_cts.rst` |
| Idle power | at most 15% of full load | not run | |
| Partial-load power | at most 35% of full load | not run | |
| Static IR drop | at most 3% at 1.25 x full load | not run | |
| Unknown control outputs after reset (Icarus) | none | none over 356 cycles | `make metric-xprop` |

## Tools

The project needs the installed tools below and nothing from outside the
repository besides them.

| Tool | Use |
|---|---|
| `signoff` | The project's sign-off: lock, design, bench, mutants and every check of the full run |
| Verilator 5 | Testbench runs (through `signoff`) |
| Yosys 0.69 with `read_slang` | Synthesis |
| OpenROAD | Floorplan, power grid, placement, clock tree, routing, views |
| KLayout and its Python module | GDS streaming and layout pictures |
| Icarus Verilog 13 | Four-state simulation after reset |
| rumur (Debian package) | Murphi models, `make model`, outside CI |

The ASAP7 platform of OpenROAD-flow-scripts is read in place from
`$FLOW_HOME/platforms/asap7`, and none of its files are copied here.

## Running

The test command is

    make check

which `.ci/run` calls on every landing. It runs `signoff run --only
lock,design,bench,mutants` at both levels, the tile flow through global
placement with its checks, the floorplan and scan rules with their planted
fault, and `signoff run --early` on the placed tile and on the synthesized
slice.

Other targets:

| Target | Result |
|---|---|
| `make tile-place` | Placed router tile in `build/router_tile/place/` |
| `make tile-abstract` | LEF and Liberty of the tile for the slice flow |
| `make slice-place` | Placed slice in `build/navelwort_slice/place/` |
| `make model` | The three Murphi models and their counterexample switches |

Make `build/` a link to a folder outside the checkout if you want builds to
survive a fresh checkout. Stages rerun when the content of their inputs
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

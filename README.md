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

STATUS_PLACEHOLDER

## Targets

TARGETS_PLACEHOLDER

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

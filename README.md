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

**Fifth pass (latest run).** `make signoff` from an empty build folder, started at
commit `0af858c`, rebuilt the tile with its clock tree free of dummy loads and a
post-route repair that also mends slew and load; the slice was routed at commit
`966c164` after two flow faults that the run exposed were fixed (an incremental global
route that counted negative usage, and a spine rule whose double width on M5 broke the
rect-only rule). Run record: `runs/fifth_pass.rst`.

- **Router tile: SIGNOFF OPEN** (`SIGNOFF OPEN router_tile (not signed off): 26 passed;
  open: slack`). Its one miss is setup -17.890 ps at SS on 23 endpoints, the local
  port's route-table lookup into the slot's code registers under the 570 ps input
  budget. Hold (+0.739 ps), output setup, slew and load, which failed on the fourth
  pass, pass. The release run (`--release`) ends `SIGNOFF FAIL router_tile (not signed
  off): 27 passed; failed: slack`. Utilization is 55.52% against 54% (`make
  metric-shares`), with the core at the largest size that the 8,800 um2 outline allows.
- **Slice: SIGNOFF FAIL** (`24 passed; failed: ir, drc, slack, clocks; open:
  electrical, levels`). Setup now meets (+1.731 ps; -72.951 ps on the third pass), the
  IR drop is 1.378% (2.302% before), and port skew passes; ir and clocks failed only on
  their pending rows, since removed. What fails: 38 width faults (M4.W.3, M6.W.3) where
  the spine rule's double width runs across a layer, hold -4.459 ps at FF on 5
  configuration-bus endpoints and -1.797 ps from `s_axi_awvalid` in the test modes,
  and 3 configuration data pins at up to 0.339 ns slew. A single-width spine rule
  (commit `4a3fa8e`) routed without markers but spread the spine's clock groups over
  90.5 ps and took hold to -34.7 ps, so the double width is kept and the width faults
  stay open.
- **Project scripts on the final netlists**: flat timing setup -39.1 ps and hold -5.7 /
  -4.5 ps in func (from -114.2 and -62.5 / -43.7 ps), core clock skew 171.4 ps at SS
  (the skew script read no parasitics before this pass, so its earlier figures are
  void), idle 18.39% and partial load 43.16% of full load, against 15% and 35%. The
  scan shift of the final netlists flushes all eight chains at both levels.

Every miss stands in `signoff/pending` with its figure and cause. The main open
faults are:

- the tile's local-port lookup, which misses by 17.9 ps under the 570 ps input budget.
  At the slice's sign-off the whole path, from the slice's port through the tile's
  lookup, meets (the slice's worst setup is +1.7 ps; it read -7.0 ps at global route,
  before the trim's swaps), so the slice delivers the local inputs about 20 ps before
  the tile's budget assumes. A 550 ps budget would match this pass with no margin; a
  shorter lookup would close it with room;
- idle and partial-load power: the clock distribution up to the gates draws
  16.35 mW in every run (12.13 mW in the tiles' trees); the clock-gating redesign of
  the closure plan is not yet made;
- core clock skew over the flat slice (171.4 ps at SS): the core spine's leaves spread
  over 58 ps on the routed wires, and the trim's swaps that would narrow them to 9 ps
  cost 3 ps of hold, so they were dropped;
- the slice has no post-route repair stage, so hold, met at global route, ends a few
  picoseconds short on the extracted wires, and three configuration data pins end
  over the slew limit.

The third pass's tile was signed off (SIGNOFF PASS, `runs/signoff_tile.rst`) at
input budgets of 430/530 ps; the slice on it missed setup at the tiles' ports by
72.951 ps (`runs/slice_route3.rst`). The budgets were raised for the slice, which moved
the miss into the tile. Commit `e9ee0e6`'s scripts no longer rebuild that tile.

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
| Tile outline | at most 8,800 um2 | 8,727 um2 (93.42 um square, the sign-off run's `die_area_um2`) | `runs/fifth_pass.rst`, commit `0af858c` |
| Slice outline | at most 100,000 um2 | 98,251 um2 (887.544 x 110.700 um) with the ends at 40% utilization, routed (the sign-off run's `die_area_um2`) | `runs/fifth_pass.rst`, slice routed at commit `966c164` |
| Tile cells | about 24,000 | 22,102 synthesized, 28,965 routed (taps included) | `runs/fifth_pass.rst`, commit `0af858c` |
| Top-level cells | about 16,000 | 13,527 synthesized, 21,584 routed (taps, fill and macros excluded) | `runs/fifth_pass.rst`, commit `966c164` |
| Setup, routed tile, every mode, SS and FF | met | not met at sign-off: -17.890 ps at SS in func on 23 of 12,632 endpoints (local port lookup, fifth pass, SIGNOFF OPEN); met at FF and in shift and capture | `runs/fifth_pass.rst`, commit `0af858c` |
| Hold, routed tile, every mode, SS and FF | met | met at sign-off: +0.739 ps (func FF) | `runs/fifth_pass.rst`, commit `0af858c` |
| Clock-pin slew, tile | at most 60 ps at TT | 52.608 ps at sign-off | `runs/fifth_pass.rst`, commit `0af858c` |
| Setup and hold, slice | met | sign-off of the routed slice on the fifth-pass tile: setup met (+1.731 ps at SS in func); hold -4.459 ps at FF in func (5 endpoints) and -1.797 ps at SS in shift and capture (not met) | `runs/fifth_pass.rst`, slice routed at commit `966c164` |
| Core clock skew | at most 100 ps | 171.4 ps at SS (not met), 91.5 ps at FF, over 51,937 register clock pins of the flat slice: earliest `u_east_gateway.entry_rst_n_reg` at 427.7 ps, latest `u_config_bus.gen_stage[0].return_rdata[4]_reg` at 599.1 ps (the script's earlier figures were taken without parasitics and are void) | `make metric-skew` at commit `4a3fa8e` on the final netlists of the slice routed at commit `966c164` (`runs/fifth_pass.rst`) |
| Flops behind clock gates | at least 92% | tile 99.97% routed; slice's own flops 98.87% routed | `make metric-shares`, `make metric-shares-slice` on the fifth pass's final databases (`runs/fifth_pass.rst`) |
| SLVT share | at most 25% | tile 21.70% routed; slice's own cells 3.14% routed | `make metric-shares`, `make metric-shares-slice` on the fifth pass's final databases (`runs/fifth_pass.rst`) |
| Tile utilization | 54% | 55.52% routed (not met; cells and taps over the core, at the largest core the outline allows) | `make metric-shares` and the sign-off run's `utilisation_pct` (`runs/fifth_pass.rst`) |
| Idle power | at most 15% of full load | 18.39% (17.242 mW) on the final netlists with their parasitics, TT (not met) | `make metric-power` on the fifth pass's final netlists (`runs/fifth_pass.rst`, `doc/power.rst`) |
| Partial-load power | at most 35% of full load | 43.16% (40.465 mW) of a full load of 93.748 mW of standard cells (not met), at 24.44% load on the routers' inputs (`partial_router_input_load_pct`) | `make metric-power`, `make metric-power-groups` on the fifth pass's final netlists (`runs/fifth_pass.rst`, `doc/power.rst`) |
| Static IR drop | at most 3% at 1.25 x full load (tile share 0.4%) | tile 0.294% (2.058 mV) at sign-off; slice 1.378% (9.649 mV) at sign-off, within its 2% | `runs/fifth_pass.rst` (tile at commit `0af858c`, slice routed at commit `966c164`) |
| Unknown control outputs after reset (Icarus) | none | none over 356 cycles | `make metric-xprop` on commit `1efe629` |
| Flat timing across the hierarchy | met | func: setup -39.1 ps at SS (78 endpoints; met at FF), hold -5.7 ps at SS and -4.5 ps at FF; shift: hold +0.2 ps at SS, -3.9 ps at FF; capture: hold -8.2 and -6.6 ps (not met: the slice's reset register into tile 0 for setup, a few picoseconds of hold on the extracted wires) | `make metric-flat-timing` on the fifth pass's final netlists (`runs/fifth_pass.rst`) |
| Scan shift through every chain | every chain flushes | tile: 8 chains of 754 and 755 flops flush on the final netlist (Verilator); slice: 8 chains of 6,498 to 6,505 flops flush on the final netlists of both levels (Verilator, 169 s, of which 167 s compile) | `make metric-scan-tile`, `make metric-scan-slice` on the fifth pass (`runs/fifth_pass.rst`) |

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
HOME it passed in 630 s on the whole machine's 15 processors (commit `f4d14b4`), and in
833 s on seven processors beside a slice's global route (commit `eb53bc0`).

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

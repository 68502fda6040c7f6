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

**Eighth pass (latest run).** The slice was rebuilt on the seventh pass's routed tile,
which is unchanged: from its power grid at commit `9a2e064` and from its route check at
commit `30222f6`, each in a clean clone with the previous build copied in. The tile
comes from the seventh pass's `make signoff` in a clean clone started at commit
`4f6cd72`. Run records: `runs/eighth_pass.rst` and `runs/seventh_pass.rst`.

**Both levels are signed off. The project's own scripts still miss flat timing, core
clock skew, the power shares and the tile's utilization.**

- **Router tile: SIGNOFF PASS** (`SIGNOFF PASS router_tile: 26 passed`), and
  `SIGNOFF PASS router_tile: 27 passed` under `--release` (seventh pass, and again on
  the same tile at commit `d6a11d0` in the eighth pass). Setup
  +2.239 ps at SS, hold +4.403 ps at FF, clock skew 43.6 ps, IR drop 0.294%, clock slew
  52.9 ps. Utilization is 55.33% against 54% (`make metric-shares`), with the core at
  the largest size that the 8,800 um2 outline allows.
- **Slice: SIGNOFF PASS** (`SIGNOFF PASS navelwort_slice: 29 passed`), and
  `SIGNOFF PASS navelwort_slice: 30 passed` under `--release` (eighth pass). Setup
  +0.930 ps at SS and hold +1.768 ps at FF, IR drop 1.3796% (VDD) and 1.0966% (VSS),
  no routing or DRC marker. The tiles are now clocked one delay step after the slice's
  registers, the tile grid's halo no longer cuts the strip's top VSS rail off its vias,
  and the late stages read their constraints after the extracted wires.
- **Project scripts on the final netlists**: flat timing func setup -24.6 ps at SS (all
  in tile 3), every other mode and corner met; core clock skew 148.2 ps at SS (83.2 ps
  at FF); idle 18.48% and partial load 43.24% of full load, against 15% and 35%. The
  scan shift of the final netlists flushes all eight chains at both levels.

Every miss stands in `signoff/pending` with its figure and cause. The main open
faults are:

- nine ungated reset registers of the slice are clocked 35 to 50 ps ahead of every other
  register, and the clock stage's estimate did not see them as early enough to delay;
- the tile's timing views hold scalar constraints taken at an ideal input edge, so
  slow edges at the tiles' pins and the tile's hold-mend cells on its config inputs are
  not seen by the slice's timing (flat timing is worse than the slice's sign-off);
- idle and partial-load power: the clock distribution up to the gates draws about
  16 mW in every run; the clock-gating redesign of the closure plan is not yet made
  (a wider clone rule was tried and not kept);
- the tile's cells grow from about 4,260 um2 at placement to 4,574 um2 routed, which
  the outline cannot absorb at 54%.

## Release 1.0

Release 1.0 is the landing commit that carries this section, whose flow files equal
those of commit `30222f6`; the commits after it change only records, documents and
`signoff/pending`. It rests on the seventh pass's `make signoff` for the tile and on
the eighth pass's slice runs (run records `runs/seventh_pass.rst` and
`runs/eighth_pass.rst`). **Release 1.0 is signed off at both levels; the project's own
scripts still miss four targets.** Verdicts:

| Level | Full run (`signoff run ... --record`) | Release run (`--release`) |
|---|---|---|
| `router_tile` | SIGNOFF PASS (26 passed), seventh pass | SIGNOFF PASS (27 passed), run again on the same tile in the eighth pass |
| `navelwort_slice` | SIGNOFF PASS (29 passed), eighth pass | SIGNOFF PASS (30 passed), eighth pass |

Open items of the release (each with its figure and cause in `signoff/pending`): tile
utilization 55.33%; idle and partial-load power 18.48% and 43.24%; core clock skew
148.2 ps; flat timing setup -24.6 ps. The release rebuilds from a clean checkout with
`make signoff` followed by `make handoff`; its views were collected with `make
handoff` in the eighth pass's clone (`handoff: PASS 16 views and MANIFEST in
build/handoff`), and `doc/integration.rst` lists them. A clean `make signoff` of this
commit as a whole has not been run; the eighth pass reran only the slice stages whose
inputs changed, on the seventh pass's build.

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
| Tile outline | at most 8,800 um2 | 8,727 um2 (93.42 um square, the sign-off run's `die_area_um2`) | `runs/seventh_pass.rst`, commit `4f6cd72` |
| Slice outline | at most 100,000 um2 | 98,251 um2 (887.544 x 110.700 um) with the ends at 40% utilization, routed (the sign-off run's `die_area_um2`) | `runs/eighth_pass.rst`, slice at commit `30222f6` |
| Tile cells | about 24,000 | 22,141 synthesized, 28,848 routed (taps included) | `runs/seventh_pass.rst`, commit `4f6cd72` |
| Top-level cells | about 16,000 | 13,595 synthesized, 22,511 routed (taps, fill and macros excluded) | `runs/eighth_pass.rst`, slice at commit `30222f6` |
| Setup, routed tile, every mode, SS and FF | met | met at sign-off: +2.239 ps at SS in func (SIGNOFF PASS) | `runs/seventh_pass.rst`, tile ECO at commit `e405aa6` |
| Hold, routed tile, every mode, SS and FF | met | met at sign-off: +4.403 ps (func FF) | `runs/seventh_pass.rst`, tile ECO at commit `e405aa6` |
| Clock-pin slew, tile | at most 60 ps at TT | 52.9 ps at sign-off | `runs/seventh_pass.rst` |
| Setup and hold, slice | met | met at sign-off in every mode and corner: setup +0.930 ps at SS, hold +1.768 ps at FF, both in func (SIGNOFF PASS) | `runs/eighth_pass.rst`, slice at commit `30222f6` |
| Core clock skew | at most 100 ps | 148.2 ps at SS (not met), 83.2 ps at FF, over the register clock pins of the flat slice: earliest `control_reset_n_reg` at 441.4 ps, latest `u_config_bus.gen_stage[7].return_rdata[15]_reg` at 589.6 ps | `make metric-skew` on the eighth pass's final netlists (`runs/eighth_pass.rst`) |
| Flops behind clock gates | at least 92% | tile 99.97% routed; slice's own flops 98.87% routed | `make metric-shares` on the seventh pass's tile, `make metric-shares-slice` on the eighth pass's slice (`runs/seventh_pass.rst`, `runs/eighth_pass.rst`) |
| SLVT share | at most 25% | tile 20.86% routed; slice's own cells 2.49% routed | `make metric-shares` on the seventh pass's tile, `make metric-shares-slice` on the eighth pass's slice (`runs/seventh_pass.rst`, `runs/eighth_pass.rst`) |
| Tile utilization | 54% | 55.33% routed (not met; cells and taps over the core, at the largest core the outline allows) | `make metric-shares` and the sign-off run's `utilisation_pct` (`runs/seventh_pass.rst`) |
| Idle power | at most 15% of full load | 18.48% (17.282 mW) on the final netlists with their parasitics, TT (not met) | `make metric-power` on the eighth pass's final netlists (`runs/eighth_pass.rst`, `doc/power.rst`) |
| Partial-load power | at most 35% of full load | 43.24% (40.425 mW) of a full load of 93.493 mW of standard cells (not met), at 24.44% load on the routers' inputs (`partial_router_input_load_pct`) | `make metric-power` on the eighth pass's final netlists (`runs/eighth_pass.rst`, `doc/power.rst`) |
| Static IR drop | at most 3% at 1.25 x full load (tile share 0.4%) | tile 0.294% (2.061 mV) at sign-off; slice 1.3796% (9.66 mV, VDD; VSS 1.0966%) at sign-off, within its 2% share | `runs/seventh_pass.rst`, `runs/eighth_pass.rst` |
| Unknown control outputs after reset (Icarus) | none | none over 356 cycles | `make metric-xprop` on commit `1efe629` |
| Flat timing across the hierarchy | met | func: setup -24.6 ps at SS (142 endpoints in tile 3, not met; met at FF), hold +17.3 ps at SS and +1.9 ps at FF; shift and capture met at SS and FF (capture hold +2.6 ps at FF) | `make metric-flat-timing` on the eighth pass's final netlists (`runs/eighth_pass.rst`) |
| Scan shift through every chain | every chain flushes | tile: 8 chains of 754 and 755 flops flush on the final netlist (Verilator); slice: 8 chains of 6,498 to 6,505 flops flush on the final netlists of both levels (Verilator, 216 s) | `make metric-scan-tile` on the seventh pass, `make metric-scan-slice` on the eighth (`runs/seventh_pass.rst`, `runs/eighth_pass.rst`) |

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
| `make slice-final`, `make slice-abstract` | Routed slice with GDS, netlist and SPEF (after a timing check on the extracted wires and the clock trim); its LEF and Liberty |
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

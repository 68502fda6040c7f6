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
to be known rather than low in functional mode, and four RTL changes followed from
reports or failing tests: each tile output's flit register, and the gateway's forwarded
flit and drop counters, sit on clock gates of their own (the power record's
partial-load share, commit `1031849`); the tile's configuration response is 16 bits
wide (the slice's LVS shorts among the tiles' tied response outputs, commit `42a2984`);
the SRAM macro's `ce_in` is tied high, since its clock gate passes edges only in access
cycles (a hold miss at `ce_in` that repair could not mend, commit `dd5c98b`); and the
AXI4-Lite slave is reset from the `cfg_rst_n` pin as well as from its registered copy,
with a lockup latch between each `scan_in` and tile 0 (the bench's `reset_cfg` run and
the tile's scan-input hold budget, commit `52ab323`). The gate changes were read
against the plan in review rows R19 to R24 of the design review.

**Delivered layout.** Both levels were built by one `make signoff` from an empty build
folder at commit `ef185f0` on this machine (run B of run record
`runs/twelfth_pass.rst`); later commits change reports and documents only. Every
figure below and in the targets table that names run B comes from that build.

- **Router tile: SIGNOFF PASS** (`SIGNOFF PASS router_tile: 26 passed`). Setup
  +4.004 ps at SS, hold +4.234 ps at FF in func and +5.810 ps in shift and capture,
  port-register skew 36.048 ps, clock-pin slew 53.188 ps, IR drop 0.295% (VSS), power
  10.803 mW.
- **Slice: SIGNOFF PASS** (`SIGNOFF PASS navelwort_slice: 29 passed`, on that tile).
  Setup is met (0.0 ps at the lockup latches' data pins, where the latches borrow), hold
  is +11.828 ps at FF in func and +10.318 ps in shift and capture, port skew 28.057 ps,
  clock-pin slew 49.368 ps, worst data slew 307.6 ps at SS (limit 320 ps), IR drop
  1.3797% (9.66 mV, VDD), power 109.616 mW.
- Each functional clock enters the slice through a root buffer of the same size, and in
  shift and capture the scan clock's input buffer drives every clock select, so the
  register-port tree keeps its balance against the core tree in every mode (`doc/plan.rst`,
  "Clock plan"). On run B no path inside the slice holds more than 2 ps less in shift
  or capture than in func (`make report-hold-modes`).
- The project's scripts on run B miss four targets, each in `signoff/pending` with its
  figure: core clock skew 170.7 ps at SS, flat timing func setup -28.7 ps at SS, idle
  and partial-load power 18.53% and 43.27% of full load, and tile utilization 55.34%.

The main open faults are:

- the flow does not repeat across runs and machines: the tile flow gives another tile
  from the same files (run B's setup +4.004 ps against +2.126 ps on the eleventh pass's
  clean build), and its threshold ECO is bound by wall-clock time (786 s of its 900 s
  budget on run B), so a clean build can land on either side of a limit;
- the slice's core clock skew is its own registers against the tiles' registers, which
  the clock stage and the trim keep 25 ps or more later by design, and the trim drops
  its spine swaps on every run because they cost hold;
- the tile's timing views hold scalar constraints taken at an ideal input edge, so
  flat timing of the configuration paths into the tiles is worse than the slice's
  sign-off;
- idle and partial-load power: the clock distribution up to the gates drew about 16 mW
  in the eighth pass's group split (`doc/power.rst`); the clock-gating redesign of the
  closure plan is not yet made;
- the tile's cells grow from 4,256.6 um2 at placement to 4,574.2 um2 routed on run B,
  which the outline cannot absorb at 54%.

Earlier passes and their runs are in `runs/README.rst` and the run records.

## Release 1.0

Release 1.0 is commit `f3c10f7`, whose flow files equal those of commit `30222f6`. It
rests on the seventh pass's `make signoff` for the tile and on the eighth pass's slice
runs (run records `runs/seventh_pass.rst` and `runs/eighth_pass.rst`). **Release 1.0 is
signed off at both levels; the project's own scripts miss four targets.** Verdicts:

| Level | Full run (`signoff run ... --record`) | Release run (`--release`) |
|---|---|---|
| `router_tile` | SIGNOFF PASS (26 passed), seventh pass | SIGNOFF PASS (27 passed), run again on the same tile in the eighth pass |
| `navelwort_slice` | SIGNOFF PASS (29 passed), eighth pass | SIGNOFF PASS (30 passed), eighth pass |

Release 1.0 has two faults that the tenth pass mends in the RTL: its AXI4-Lite slave
acts on `cfg_rst_n` one `cfg_clk` edge late, and tile 0's scan chain heads take
`scan_in` without the lockup latch that the tile's hold budget assumes. Open items of release 1.0 (each with its figure and cause in `signoff/pending` at that
commit): tile utilization 55.33%; idle and partial-load power 18.48% and 43.24%; core
clock skew 148.2 ps; flat timing setup -24.6 ps. Its views were collected with `make
handoff` in the eighth pass's clone (`handoff: PASS 16 views and MANIFEST in
build/handoff`). A clean `make signoff` of `f3c10f7` as a whole was not run, and the
ninth pass showed that it would not repeat the release's databases exactly: synthesis
then depended on address-space randomization.

The delivered layout above is not a release. Its views (`make handoff-collect` in run
B's clone, `handoff: PASS 16 views and MANIFEST in build/handoff`) are listed in
`doc/integration.rst`.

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
| Tile outline | at most 8,800 um2 | 8,727 um2 (93.42 um square, the sign-off run's `die_area_um2`) | `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Slice outline | at most 100,000 um2 | 98,251 um2 (887.544 x 110.700 um) with the ends at 40% utilization, routed (the sign-off run's `die_area_um2`) | `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Tile cells | about 24,000 | 22,141 synthesized, 28,858 routed (taps included) | `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Top-level cells | about 16,000 | 13,745 synthesized, 22,677 routed (taps, fill and macros excluded) | `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Setup, routed tile, every mode, SS and FF | met | met at sign-off: +4.004 ps at SS in func | `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Hold, routed tile, every mode, SS and FF | met | met at sign-off: +4.234 ps (func FF), +5.810 ps (shift and capture FF) | `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Clock-pin slew, tile | at most 60 ps at TT | 53.188 ps at sign-off | `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Setup and hold, slice | met | met at sign-off: setup 0.0 ps (func SS, at the lockup latches' data pins, which borrow), hold +11.828 ps (func FF) and +10.318 ps (shift and capture FF) | `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Core clock skew | at most 100 ps | 170.7 ps at SS (not met), 88.0 ps at FF, over the register clock pins of the flat slice: earliest `u_east_gateway.rst_n_reg` at 437.2 ps, latest `gen_tile[2].u_tile/east_out_flit[34]_reg` at 607.8 ps | `make metric-skew` on `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Flops behind clock gates | at least 92% | tile 99.97% routed; slice's own flops 98.87% routed | `make metric-shares` and `make metric-shares-slice` on `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| SLVT share | at most 25% | tile 20.82% routed; slice's own cells 2.94% routed | `make metric-shares` and `make metric-shares-slice` on `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Tile utilization | 54% | 55.34% routed (not met; cells and taps over the core, at the largest core the outline allows) | `make metric-shares` on `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Idle power | at most 15% of full load | 18.53% (17.344 mW) on the final netlists with their parasitics, TT (not met) | `make metric-power` on `runs/twelfth_pass.rst`, run B at commit `ef185f0` (group split in `doc/power.rst`, eighth pass) |
| Partial-load power | at most 35% of full load | 43.27% (40.494 mW) of a full load of 93.594 mW of standard cells (not met), at 24.44% load on the routers' inputs (`partial_router_input_load_pct`) | `make metric-power` on `runs/twelfth_pass.rst`, run B at commit `ef185f0` (group split in `doc/power.rst`, eighth pass) |
| Static IR drop | at most 3% at 1.25 x full load (tile share 0.4%) | tile 0.295% (2.06 mV, VSS) at sign-off; slice 1.3797% (9.66 mV, VDD) at sign-off with each tile's own power counted, within its 2% share | `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Unknown control outputs after reset (Icarus) | none | none over 356 cycles | `make metric-xprop` on `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Flat timing across the hierarchy | met | func: setup -28.7 ps at SS (40 endpoints, worst from `tile_request_address[43]_reg` into tile 4's `cfg_rsp_rdata[3]_reg`, not met; met at FF); shift and capture met at SS and FF; hold +17.0 ps at SS and +5.8 ps at FF in every mode | `make metric-flat-timing` on `runs/twelfth_pass.rst`, run B at commit `ef185f0` |
| Scan shift through every chain | every chain flushes | tile: 8 chains of 754 to 755 flops flush on the final netlist; slice: 8 chains of 6,498 to 6,505 flops flush on the final netlists of both levels, through the lockup latches and their delay cells (Verilator, 200 s) | `make metric-scan-tile` and `make metric-scan-slice` on `runs/twelfth_pass.rst`, run B at commit `ef185f0` |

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
| `make tile-skew-eco` | Delay cells between a clock gate and the early-clocked registers that still miss setup, hold cells at their scan inputs, routed over the finished wires |
| `make slice-final`, `make slice-abstract` | Routed slice with GDS, netlist and SPEF (after a timing check on the extracted wires, the clock trim and the scan-mode hold and slew mends); its LEF and Liberty |
| `make slice-mode-hold` | Hold in shift and capture on the trimmed slice, one session a mode, mended by threshold swaps that functional timing allows, then slew misses mended by faster drivers |
| `make metric-shares`, `make metric-shares-slice` | Clock-gated flop share, SLVT share and tile utilization |
| `make metric-skew` | Core clock skew over every register of the flat slice |
| `make metric-flat-timing` | Flat timing of both levels' final netlists, every mode at SS and FF |
| `make metric-power` | Idle, partial-load and full-load standard-cell power from the final netlists, with the bench's activity |
| `make metric-power-groups` | The same runs' power split into the design's units, clock trees, gates and gated clock pins |
| `make metric-scan-tile`, `make metric-scan-slice` | Scan shift simulation through every chain, in Verilator (`SCAN_SIMULATOR=icarus` for four-state) |
| `make metric-xprop` | Four-state simulation after reset |
| `make report-hold-modes` | Hold at FF by endpoint on the routed slice in func, shift and capture, and the paths inside the slice whose hold in a scan mode is more than 2 ps below func: a report, not a check |
| `make model` | The three Murphi models and their counterexample switches |

Each script has a `-fault` target that shows it failing on a planted bad
input; `make check` runs `report-hold-modes-fault`. Make `build/` a link to a folder outside the checkout if you want builds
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

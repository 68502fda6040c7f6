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

**Eleventh pass (latest run).** The slice's flow now times hold in shift and capture
after the clock trim and mends it by threshold swaps that functional timing allows,
then mends slew misses by faster drivers (`make slice-mode-hold`). The trim moves the
buffers that clock only the lockup latches to faster thresholds, since sign-off counts
the latches' falling edge, which the clock stage does not balance, among the port
registers (commits `968d0e7`, `8715d8c`). The bench checks the order of each gateway's
VC arbiter with every VC eligible at once (commit `91b3faf`; the arbiter without its
pointer update fails it). Both levels were built from an empty build folder at commit
`015e56d` on this machine (run A), and the slice was rerun from its trim on run A's
routed slice (runs B and C). Run record: `runs/eleventh_pass.rst`.

- **Router tile: SIGNOFF PASS** (`SIGNOFF PASS router_tile: 26 passed`, run A's tile,
  at commit `968d0e7`). Setup +2.126 ps at SS, hold +3.549 ps at FF, port-register skew
  43.325 ps, clock-pin slew 51.854 ps, IR drop 0.276% (VDD), power 10.805 mW. The tile
  flow gave another tile than the tenth pass's from the same files.
- **Slice: SIGNOFF PASS** (`SIGNOFF PASS navelwort_slice: 29 passed`, run C, at commit
  `8715d8c`, on the tile above). Setup is met (0.0 ps at the lockup latches' data pins,
  where the latches borrow), hold is +4.482 ps at FF in func and +5.037 ps in shift and
  capture, with port skew 43.691 ps, clock-pin slew 49.001 ps, the worst data slew
  296.5 ps at SS (limit 320 ps), IR drop 1.3806% (9.66 mV, VDD) and power 109.61 mW.
  Run B, without the slew mend, failed `electrical` on three pins of one scan flop's net
  (327.9 ps), which run A's routed slice already had. Run A's slack and clocks groups
  passed, so the scan-mode hold miss (-1.053 ps into `s_axi_rdata[3]_reg`) and the
  latches' port skew (50.712 ps) of other clean runs of `015e56d` did not repeat here;
  the flow gives different databases on different machines.

**Tenth pass.** The AXI4-Lite slave is now reset from the `cfg_rst_n` pin
as well as from its registered copy, so that its ready and response-valid outputs are
low from the first `cfg_clk` edge of the reset and no access without a completed
handshake reaches the core (commit `52ab323`; the bench's `reset_cfg` run fails
without it). Every scan chain enters tile 0 through a lockup latch
(`gen_scan_lockup[c].u_latch`), so that the tile's scan_in hold budget, counted from
the falling edge, holds for tile 0 as for every other tile. Both levels were built
again from an empty build folder, and the tile was then mended by a clock-skew ECO on
its routed database (run B). The slice was then routed again on that tile with its hold
and clock-trim changes (run C). Run record: `runs/tenth_pass.rst`.

- **Router tile: SIGNOFF PASS** (`SIGNOFF PASS router_tile: 26 passed`, run B, at
  commit `875f156`). Setup +1.42 ps at SS, hold +2.956 ps at FF, port-register skew
  44.956 ps (limit 50), IR drop 0.356% (VDD). The clean build had missed setup by
  25.961 ps on paths from `local_in_flit` into slot registers clocked 46.5 ps before the
  mean; the new `make tile-skew-eco` stage puts a delay cell between a clock gate and
  such registers (13 `BUFx2`, 3 `HB1xp67`), with hold cells at their scan inputs (19),
  and routes the tile again in detail. The tile is the tenth pass's clean build with
  this stage added; the tile flow still does not give the same tile twice (below).
- **Slice: SIGNOFF PASS** (`SIGNOFF PASS navelwort_slice: 29 passed`, run C, at commit `730eb14`). It was
  routed again from its global route on that tile, with three changes to its flow.
  Delay cells now go in front of each lockup latch's data pin, sized against the setup
  room that the latch's data pin and its output have together (`flow/slice/hold_extra.tcl`);
  a latch that borrows reads zero setup slack at its data pin, so the common hold mend
  had left these pins. The plain buffer that the hold mend puts in front of an SRAM pin
  may become the smallest delay cell. The clock trim counts the tiles 15 ps earlier, so
  that it keeps them after the slice's registers. At sign-off, setup is met (0.0 ps at
  the latches' data pins, where the latches borrow) and hold is +1.964 ps at FF, with
  port skew 33.1 ps, clock-pin slew 48.874 ps and IR drop 1.380% (9.662 mV, VDD). Run B,
  the slice before these changes, missed hold by 36.459 ps at the latches and setup by
  2.472 ps into tiles 4, 5 and 7. The first two full runs of run C failed `levels` alone.
  Make had streamed the tile's GDS again by file date, and the tile's run on the new GDS
  (`SIGNOFF PASS router_tile: 26 passed`, the same figures as run B) had not ended when
  the second run started. The third run, after it, passed.

**Ninth pass.** One `make signoff` from a clean clone of commit `ed7bdcc`. Its tile
passed sign-off (`SIGNOFF PASS router_tile: 26 passed`, setup +2.029 ps, hold
+3.326 ps, also under `--release`). Its slice, rerun from the clock trim at commit
`0b1639e` (run D), passed every design check (setup +0.717 ps, hold +1.946 ps, port
skew 45.6 ps, IR 1.2806%), but its full run failed `levels` on a tile GDS that make had
streamed again. Run record: `runs/ninth_pass.rst`. The ninth pass's design lacks the
register-port and scan changes of the tenth.

Every miss stands in `signoff/pending` with its figure and cause. The main open
faults are:

- the tile flow does not repeat: one flop's orientation out of the clock stage, and the
  synthesized netlist between runs (which `BUFx2` drives which `scan_out` bit), differ
  from run to run, so a clean build can land on either side of the tile's limits;
- nine ungated reset registers of the slice are clocked 35 to 50 ps ahead of every other
  register once routed, and the clock stage's placement estimate puts them at the mean,
  so neither its old rule nor the ninth pass's finds them;
- the tile's timing views hold scalar constraints taken at an ideal input edge, so
  slow edges at the tiles' pins and the tile's hold-mend cells on its inputs are not
  seen by the slice's timing (flat timing is worse than the slice's sign-off);
- idle and partial-load power: the clock distribution up to the gates draws about
  16 mW in every run; the clock-gating redesign of the closure plan is not yet made;
- the tile's cells grow from about 4,260 um2 at placement to 4,572 um2 routed, which
  the outline cannot absorb at 54%.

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

The ninth pass, after the release, is the first clean `make signoff`: its tile passes
sign-off (also under `--release`) and its slice, from run D, fails only `levels`, as
above. The current views (`make handoff` in run D's clone, `handoff: PASS 16 views and
MANIFEST in build/handoff`) are listed in `doc/integration.rst`. They are not a
release, since the slice's full run has not passed on them.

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
| Tile outline | at most 8,800 um2 | 8,727 um2 (93.42 um square, the sign-off run's `die_area_um2`) | `runs/ninth_pass.rst`, clean run at commit `ed7bdcc` |
| Slice outline | at most 100,000 um2 | 98,251 um2 (887.544 x 110.700 um) with the ends at 40% utilization, routed (the sign-off run's `die_area_um2`) | `runs/eighth_pass.rst`, slice at commit `30222f6` |
| Tile cells | about 24,000 | 22,141 synthesized, 28,836 routed (taps included) | `runs/ninth_pass.rst`, clean run at commit `ed7bdcc` |
| Top-level cells | about 16,000 | 13,595 synthesized, 22,472 routed (taps, fill and macros excluded) | `runs/ninth_pass.rst`, run D at commit `0b1639e` |
| Setup, routed tile, every mode, SS and FF | met | met at sign-off: +2.126 ps at SS in func | `runs/eleventh_pass.rst`, run A's tile at commit `968d0e7` |
| Hold, routed tile, every mode, SS and FF | met | met at sign-off: +3.549 ps (func FF) | `runs/eleventh_pass.rst`, run A's tile |
| Clock-pin slew, tile | at most 60 ps at TT | 51.854 ps at sign-off | `runs/eleventh_pass.rst`, run A's tile |
| Setup and hold, slice | met | met at sign-off: setup 0.0 ps (func SS, at the lockup latches' data pins, which borrow), hold +4.482 ps (func FF) and +5.037 ps (shift and capture FF) | `runs/eleventh_pass.rst`, run C at commit `8715d8c` |
| Core clock skew | at most 100 ps | 153.5 ps at SS (not met), 83.1 ps at FF, over the register clock pins of the flat slice: earliest `u_east_gateway.entry_rst_n_reg` at 440.6 ps, latest the east SRAM's clock pin at 594.1 ps | `make metric-skew` on run D's final netlists (`runs/ninth_pass.rst`) |
| Flops behind clock gates | at least 92% | tile 99.97% routed; slice's own flops 98.87% routed | `make metric-shares` on the clean run's tile, `make metric-shares-slice` on run D's slice (`runs/ninth_pass.rst`) |
| SLVT share | at most 25% | tile 20.62% routed; slice's own cells 2.71% routed | `make metric-shares` on the clean run's tile, `make metric-shares-slice` on run D's slice (`runs/ninth_pass.rst`) |
| Tile utilization | 54% | 55.32% routed (not met; cells and taps over the core, at the largest core the outline allows) | `make metric-shares` on the clean run's tile (`runs/ninth_pass.rst`) |
| Idle power | at most 15% of full load | 18.44% (17.22 mW) on the final netlists with their parasitics, TT (not met) | `make metric-power` on run D's final netlists (`runs/ninth_pass.rst`; group split in `doc/power.rst`, eighth pass) |
| Partial-load power | at most 35% of full load | 43.21% (40.351 mW) of a full load of 93.390 mW of standard cells (not met), at 24.44% load on the routers' inputs (`partial_router_input_load_pct`) | `make metric-power` on run D's final netlists (`runs/ninth_pass.rst`; group split in `doc/power.rst`, eighth pass) |
| Static IR drop | at most 3% at 1.25 x full load (tile share 0.4%) | tile 0.276% (VDD) at sign-off; slice 1.3806% (9.66 mV, VDD) at sign-off with each tile's own power counted, within its 2% share | `runs/eleventh_pass.rst`, run A's tile and slice run C |
| Unknown control outputs after reset (Icarus) | none | none over 356 cycles | `make metric-xprop` on commit `1efe629` |
| Flat timing across the hierarchy | met | func: setup -43.0 ps at SS (174 endpoints, worst on the scan hop from tile 3 into tile 4, not met; met at FF), hold +12.3 ps at SS and +3.9 ps at FF; shift and capture met at SS and FF (hold +3.9 ps at FF) | `make metric-flat-timing` on run D's final netlists (`runs/ninth_pass.rst`) |
| Scan shift through every chain | every chain flushes | tile: 8 chains flush on the final netlist (Verilator, clean run); slice: 8 chains of 6,498 to 6,505 flops flush on the final netlists of both levels, through the lockup latches and their delay cells (Verilator, 276 s) | `make metric-scan-tile` on the clean run (`runs/ninth_pass.rst`), `make metric-scan-slice` on the tenth pass's run C (`runs/tenth_pass.rst`) |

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

Power on the final netlists
===========================

``make metric-power`` simulated the bench's workload, partial-load and idle runs on
the final netlists of slice and tile (Verilator, zero delay, cells from Liberty,
the bench's scan_out check of commit ``31c98cb``), and read each run's activity
over its window into OpenSTA with the final parasitics at TT. The bench was
compiled twice: the first build stopped on the bench's old ``scan_out`` check
(``ERROR cycle 4: scan_out is 7c in functional mode``). The idle run's analysis
was started apart from the make run to save time; the make run then read all
three results::

    Power: run         total_mW   internal  switching    leakage  window_ns pins_pct
    Power: workload     93.3645    52.0460    40.5820     0.7365     1500.0    100.0
    Power: partial      46.4575    25.6710    19.9619     0.8246     1000.0    100.0
    Power: idle         18.6420     9.7640     7.9849     0.8932     1500.0    100.0
    METRIC power_full_mw 93.3645
    METRIC power_idle_pct 19.97
    Power: FAIL idle power is 19.97% of full load, over the 15% target
    METRIC power_partial_pct 49.76
    Power: FAIL partial power is 49.76% of full load, over the 35% target

SRAM macros are left out (2.41, 0.81 and 0.26 mW in the three runs). Glitches are
not counted.

On the synthesized netlists (no clock tree, no parasitics) the same script gave
43.87 mW, 38.03% and 0.44%. The idle floor is now the clock tree up to the
clock gates: the tiles' trees, the slice's spines with their delay chains and the
local trees under them toggle every cycle whatever the load. The split into that
share was not measured in this pass.

Synthesized netlists after the output flit gates
------------------------------------------------

After commit ``1031849`` (the tiles' output flit registers and the gateway's
forwarded flit and drop counters on gates of their own) and the bench of commit
``55754ef``, ``make metric-power-synth`` measured the synthesized netlists of both
levels again (``POWER_CPUS=11-14 POWER_THREADS=4``, bench built in 884 s)::

    Power: run         total_mW   internal  switching    leakage  window_ns pins_pct
    Power: workload     44.1030    29.5009    14.5531     0.0490     1500.0    100.0
    Power: partial      13.2411     8.8908     4.2945     0.0558     1000.0    100.0
    Power: idle          0.1917     0.0377     0.0953     0.0586     1500.0    100.0
    METRIC power_idle_pct 0.43
    METRIC power_partial_pct 30.02

Partial load fell from 38.03% to 30.02% of full load on netlists without a clock
tree, at the same 24.44% load on the routers' inputs
(``partial_router_input_load_pct``). The idle floor of the final netlists is the
clock tree up to the gates (run record "Power by group on the final netlists"),
which these netlists do not have, so the shares on final netlists were not
measured in this pass: the slice was not routed again on the changed tile.

Slice spines under a spacing rule, trimmed after routing
========================================================

The routed slice of commit ``b9b7c3c`` clocked tiles 0 to 3 about 90 ps before
tiles 4 to 7 at SS, although all eight tile clock pins met within 3 ps at the clock
stage and on the global routes (run record "Slice routed with the SRAM pins on their
tracks, and its sign-off"). The spines' halves have the same cells and the same wire
lengths on the same layers. Their extracted capacitance differs: the tile spine's
eastern M4 wires run on the tracks next to the core spine's, 48 nm apart, for their
whole length, while the western ones have no clock wire beside them. From the DEF of
that slice::

    y (nm)  from x    to x      net
    6108    445788    547065    tile_spine_clk
    6156    444501    549513    core_spine_clk
    6348    548181    649305    tile_spine1_r1_clk
    6396    555021    664569    core_spine1_r1_clk
    5580    239913    343161    tile_spine0_r1_clk      (no clock wire within 4 tracks)

Timing reads the coupling as load, so each eastern stage of the tile spine was 30 ps
slower (``tile_spine1_r1`` 80.3 ps into 18.6 fF against ``tile_spine0_r1`` 51.5 ps
into 10.3 fF).

Two changes follow, both in the slice flow:

- The spine nets, from the clock port's buffer to the leaves and their delay chains,
  get a routing rule of double width and triple spacing on M4 to M7, and double
  spacing below (``assign_spine_ndr`` in ``flow/slice/clock_spine.tcl``, 117 nets).
- A trim stage after detailed routing (``flow/slice/trim.tcl``) extracts the routed
  slice, measures 25 clock groups at SS (the eight tiles at their pin plus the tile's
  mean insertion, the sixteen core leaves at the mean of their registers, and the
  register-port tree), measures the gain of each spine buffer in each faster
  threshold, and chooses swaps greedily to narrow the groups' spread. A swapped buffer
  keeps its footprint and pins, so the routed wires stay. The final stage applies the
  list before it writes the hand-off files.

Trim on the routed slice of commit ``b9b7c3c``
----------------------------------------------

The trim script was run on the detailed-route database of the last sign-off's slice,
on one thread, with that slice's own tile views, in two early forms: with 24 groups
and the spread as its only criterion, and with the register-port tree as a 25th group
and a tie-break on the groups' mean lag behind the earliest (later replaced by their
summed lag, which the committed script uses). Both chose the same 18 swaps::

    Trim: before, groups spread 105.9 ps at ss, worst setup -64.7 ps, worst hold -28.6 ps
    Trim: model spread 22.0 ps; after 18 swaps, groups spread 19.7 ps, worst setup -31.0 ps, worst hold -9.7 ps

==================================  ==============  ==============
Group at SS                         Before (ps)     After (ps)
==================================  ==============  ==============
Tiles 0 to 3 (pin plus insertion)   606.2 to 613.7  606.3 to 613.8
Tiles 4 to 7                        692.8 to 703.6  609.5 to 619.1
Core leaves                         651.3 to 712.2  601.4 to 621.0
Register-port tree                  607.8           607.8
==================================  ==============  ==============

The swaps were four of the tile spine's eastern buffers to SLVT, and the core spine's
root, upper nodes and four delay-chain buffers to LVT or SLVT. This database was not
written back. The slice is routed again on the tile's fourth pass below.

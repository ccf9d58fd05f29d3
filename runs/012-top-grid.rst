Top power grid for the partitions' current
===========================================

Run 011 failed the top's static drop at 6.03% on VDD and 6.14% on VSS against
2%. This run finds where the drop builds up, redraws the top's grid from the
current it carries, gives sign-off the bumps as feed points, and measures the
result with sign-off's power and drop checks. The partition and its grid are
unchanged.

The runs named below:

- ``signoff-ir-base``: ``signoff run signoff/cfe_top.toml --only power,ir
  --out build/signoff-ir-base -j 3`` on the top as built before this run
  (first grid, 866 rows).
- ``signoff-ir`` and ``signoff-ir2``: the same checks on the top rebuilt from
  the floorplan with the new grid at 866 rows, before and after the M6 pair
  under the partitions (below), ``-j 3`` and ``-j 2``.
- Replays: sign-off's drop script (the open router's ``analyze_power_grid``
  with sign-off's sheet and cut resistances and its way of feeding the net)
  run by hand on a layout, with given powers. They take a minute, against 20
  for the checks.

Cause
-----

``signoff-ir-base`` did not count the partitions at all: the partition's own
run on the same GDS was not in the build folder, so the top drew only its own
57.5 mW::

    PASS  power        3 of 3 items passed, 563 s
          note: the power of cfe_link, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    drop/VDD: 1.3116 % (at most 2), 9.18 mV at rebuffer2378 (163.269, 171.99)
    drop/VSS: 1.5329 % (at most 2), 10.7 mV at rebuffer2378 (163.269, 171.72)

With the partitions at 70.6 mW each, a replay on the same layout read 42.2 mV
at ``u_link1`` (227.724, 88.02), as run 011 did. That node is a partition's
supply pin as the solver sees it. It puts the whole instance's current into
the middle of each of the 24 M5 pin shapes a rail, so all four partitions
draw on one line, y = 88.02 um. The first grid met that line badly. Its M7
straps stood beside every second pin pair, so half of the pins' current ran
5.4 um along a 0.288 um M6 strap, and the nearest M8 straps, 25 um apart,
lay 4 and 6 um from the line along M7. The router's own drop analysis read
4.9 mV on the same layout with the same partition power, so it cannot judge
this grid, and every figure here comes from sign-off's solver.

With bumps in place of the M9 pin straps the first grid was worse still. A
replay at 806 rows with each rail's bumps on a 50 um grid and the partitions
at their 1.06 GHz power read 55.5 mV on VDD and 63.7 mV on VSS.

Fix
---

The grid is derived in the specification (Top power grid). In short:

- An M6 pair and an M8 pair (2.0 um every 6 um) straddle the line, and M7
  straps stand beside every pin pair over the partitions, in a grid of the
  partition instance. The strip and the channels keep M7 every 10.8 um.
- M9 straps of 4.0 um every 10 um lie under the bumps. The bumps alternate
  VDD and VSS 25 um apart in rows 50 um apart, one row on the line, and are
  listed as ``power.sources``, three points on the strap under each pad.
- ``power.macro_mw`` gives the partition its run-011 power of 70.6 mW, so the
  top's drop counts it whether or not the partition's run is at hand.

``signoff-ir`` then passed at 1.30% and 1.49%, but its worst VSS node lay in
the eight rows under the partitions::

    drop/VSS: 1.4907 % (at most 2), 10.4 mV at output25496 (242.487, 2.7)

The M6 pitch that meets the line left no M6 strap in those rows, so their
rails ran up to 64 um to the channels. An M6 pair of their own took the worst
cell there from 11.4 mV to 1.6 mV in a replay at 1.06 GHz. ``signoff-ir2``,
on the final grid::

    PASS  power        3 of 3 items passed, 657 s
    drop/VDD: 1.3424 % (at most 2), 9.4 mV at clkbuf_5_0__f_clk_core (163.215, 171.99)
    drop/VSS: 1.5357 % (at most 2), 10.8 mV at rebuffer26001 (434.943, 140.94)
    note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
    figures: power_mw=344.33

The partitions' nodes now read 9.12 mV (VDD, ``u_link0``) and 8.87 mV (VSS,
``u_link3``). The worst are top cells at the ends of rows beside the channels,
as before the fix.

Figures
-------

=============================== ======= =========== ============= =============
run                             rows    power       VDD           VSS
=============================== ======= =========== ============= =============
run 011, first grid             866     all         6.03% 42.2 mV 6.14%
``signoff-ir-base``, first grid 866     57.5 mW     1.31%         1.53%
replay, first grid, bumps       806     1.06 GHz    7.93% 55.5 mV 9.11% 63.7 mV
replay, new grid                806     1.06 GHz    1.35% 9.45 mV 1.31% 9.19 mV
replay, new grid, placed        806     1.06 GHz    1.35% 9.48 mV 1.31% 9.20 mV
``signoff-ir``                  866     342.0 mW    1.30% 9.12 mV 1.49% 10.4 mV
``signoff-ir2``, final grid     866     344.3 mW    1.34% 9.4 mV  1.54% 10.8 mV
=============================== ======= =========== ============= =============

The replays at 1.06 GHz give the partitions 73.4 mW each. The first two draw
only the partitions and memories. The placed one also draws the top's cells
at their ``signoff-ir-base`` power scaled to 1.06 GHz (329 mW matched of
347), its VDD on the grid without the M6 pair under the partitions and its
VSS with it.

The layout around the grid is not clean. For comparison the first grid was
built again the same way (three threads, 866 rows, the partition's views as
built), and it reproduced run 011's layout:

=============================== ============== ==============
stage                           first grid     new grid
=============================== ============== ==============
global route, congested edges   521            939
share of the die over 100%      7.7%           9.1%
M7 used by signals              7.9%           9.4%
setup at SS after routing       -123.3 ps      -137.9 ps
hold at FF after routing        -67.9 ps       -19.1 ps
nets routed again by the ECO    5,695 and 90   18,863 and 10,257
router markers after the ECO    0              88,498
setup at SS, final              +12.0 ps       -116.7 ps
=============================== ============== ==============

Routing itself ended clean on both. On extracted wires the ECO read -62.2 ps
of setup at SS (TNS -590 ps) on the new grid against -41.9 ps (TNS -147 ps)
on the first, and its setup repair, which could not close, added 8,232
buffers against 1,499. The ECO then rerouted a quarter of the nets, and the
router's markers gathered around (300, 172) to (306, 175), just above ``u_link2``'s
north-west corner, where global routing was tightest on the first grid. Why
the new grid's layout needs the larger ECO is not found yet. The drop figures
do not depend on the signal wires, but this layout can't be signed off as it
is.

Failed or unchecked
-------------------

- At 806 rows global routing stops on congestion with the first grid too
  (3,853 congested edges). An earlier form of the new grid, with M7 every
  5.4 um over the whole die, had 5,692. The
  final grid was not routed at 806 rows, so sign-off ran at 866 and the 806
  figures are replays.
- The new grid's layout fails its ECO stage (table above), while the first
  grid built the same way passes. This must be mended before the grid is
  merged.
- DRC, LVS and the grid, routing and macros checks were not run on the new
  grid. The M8 and M9 straps (2.0 and 4.0 um, 1.0 um apart) and their via
  arrays are new to the deck.
- The 1.06 GHz case was judged by replay only. Sign-off ran at 0.98 ns.
- The bump rows and the M9 straps are placed for this floorplan (the
  partitions' line at y = 88.02 um, their pins on x = 25.128 + 5.4k um), and
  move with the partitions.
- ``power.macro_mw`` holds a copy of the partition's power, which must follow
  the partition when it changes (the 1.06 GHz ECO raises it).
- Both sign-off runs fail only the pending row ``cfe_top:ir``, which no longer
  has a miss.
- The partition's own drop was not measured again (0.54%, run 011).
- Current density is not judged. ASAP7 states no limits.

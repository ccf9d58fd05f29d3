Top: clock tree, routing and GDS
================================

The top was taken to a routed database and a GDS that holds the four routed
partitions of run 007. It was synthesized again from the RTL of commit
9947a67 against the partition's new slow view (47,301 cells, 12,488 flops)
and placed as in run 006. The partitions
stay on the clock tree, which reads their insertion delay from their views
(150 to 270 ps), so the top's registers are clocked at 330 to 400 ps at SS.
The profile memories are hung on the register tree as in the partition.

The configuration clock is divided by two from clk_core in a flop behind the
test mux. As a sink of the tree that flop was clocked 410 ps late, and the
divided clock reached its registers 300 ps after clk_core reached its own.
Hold repair then padded every path between the two domains, up to 14 buffers
each, and the first runs ended with 6,924 hold buffers after the tree and
8,431 more on global routes, which overflowed the strip's centre (GRT-0232)::

    [WARNING GRT-1285] 6563 nets must cross the edge of the area from (261.1, 171.0)
    to (305.5, 238.1) um, but at these settings the router counts 5998 tracks across it

The divider is now clocked from the net of the root buffer, and it and the
inverter behind it are the strongest cells of their kind (SDFHx4, INVx8 in
SLVT). The divider's output also feeds the next flop of its scan chain on a
clock net, which hold repair leaves alone, so that hop gets a buffer of its
own. With the divider on the root alone, 205 endpoints between the domains
still missed hold at SS; with the stronger cells 4 did. Hold repair after the
tree fell from 6,924 buffers to 3,599 in the final build, and 95 more mend
hold under the shift mode's constraints (see run 007).

On global routes the top reads 130 to 200 ps worse than on the placement's
estimates, most of it in the dispatch matcher's grant logic, whose wires
detour around the strip's centre. Repairing there did not pay: setup repair resized 25,000
cells and hold repair added 5,300 buffers, after which the overflow came back
and the slack was worse (-190 ps, TNS -118 ns). The first pass therefore
routes the top as the tree's stage left it.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (run 006)
     - after the tree
     - global route
     - final, first routed run
     - final
   * - setup WNS SS / TT / FF (ps)
     - +6.0 / - / -
     - +39.8 / - / +192.2
     - -135.9 / - / +140.7
     - -102.8 / +104.4 / +152.1
     - -3.0 / +106.2 / +151.4
   * - setup TNS SS (ps)
     - 0
     - 0
     - -1,920
     - -950
     - -3
   * - hold WNS SS / TT / FF (ps)
     - not run
     - +4.5 / - / +1.6
     - +5.0 / - / -29.5
     - -6.0 / -2.7 / -8.9
     - +3.1 / +6.3 / -5.9
   * - hold TNS FF (ps)
     - -
     - 0
     - -4,874
     - -155
     - -42
   * - hold buffers
     - -
     - 3,694
     - not repaired
     - 4,300
     - 3,694
   * - router markers
     - -
     - -
     - -
     - 34
     - 0

The tree's stage also put a buffer on each of the 4,611 ports that switch.
The first routed run had the M8 and M9 straps 0.8 um apart and the views of an
earlier build of the partition; the other columns are the final build. Its
slack moves by tens of picoseconds from build to build, as the placement and
the tree come out a little differently (the build before, on the previous
netlist and partition views, ended at -40.5 ps of setup at SS and -41.6 ps of
hold at FF).

Global routing passed with 7.6% of the die above what detailed routing can
fill (worst 120%, at the mouth of the channel between links 1 and 2). In the
first routed run detailed routing took 11 rounds and left 34 markers, all
spacing between the 1.6 um VDD and VSS straps on M8 and M9, which were 0.8 um
apart where the LEF asks 1.0 um for wires over 1 um wide. The straps are now
1.0 um apart, and the router closed with no marker in 137 s on eight threads.
The fill takes 1.35 million filler cells.

The worst setup path runs from a partition's output to the request crossbar
(-3 ps at SS), and the worst hold paths at FF are the crossbar's parameter
flops into the profile table (-6 ps)::

    Startpoint: u_link3 (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_req_xbar.g_group[3].u_stage.eg_req_hdr[4]$_DFFE_PP_
                                     -3.05   slack (VIOLATED)

Open for the next pass: room in the strip's centre, so that the repair on
global routes can run at the top; the hold misses at FF left by routing
without that repair (the report reads all corners in one session, where the
divided clock takes the slow corner's latency up to its divider at the fast
corner too, so sign-off's figure, one corner a session, is the one to go by);
the SPEF, whose three corners are alike because ASAP7 has one set of
extraction rules.

Partition: clock tree, routing and GDS
======================================

The partition was taken from its placement to a routed database, extracted
parasitics at SS, TT and FF, a streamed GDS and the timing views that the top
reads. The final build synthesized the RTL of commit 9947a67 (41,790 cells,
9,789 flops) on the die of run 003. Setup and hold were repaired with SS and
FF loaded together, on placement estimates after the tree and on global
routes before detailed routing.

Three changes were needed before the router would finish:

- The memories stood 0.54 um above the die edge, off the 0.048 um M4 grid.
  Their pins are 24 nm squares centred on M4 tracks of the macro's own grid,
  so the router found no access to 1,374 pins (DRT-0073). Their origins now
  lie on the M4 grid (0.576 um).
- The M5 supply straps ran to the die edge, where the M5 signal pins of the
  north and south edges share their tracks: 56 shorts and 110 end-of-line
  markers at the edges. The straps now end at the core. Leaving the straps'
  tracks out of the pin placement did not work, because the bus groups need
  unbroken runs of tracks (PPL-0093).
- Fillers must come in each threshold flavour of the rows' cells (DPL-0050).

The memories' clock pins are taken off before the tree and each memory gets a
buffer of its own after it, three levels above the nearest leaf. Hung directly
on a leaf net, a memory's two clock pins (25 fF each) made that leaf 45 ps late,
and hold repair after the tree needed 2,425 buffers. With a buffer of its own
one or two levels up it needed 1,389, three levels up 1,158 (these trials ran
before the port buffers), and the memories are clocked about 80 ps before the
registers at SS. Most of the rest is on the ports: an input's hold budget is
0 ps from the mean clock arrival, which needs about 50 ps of delay in front of
every port flop at SS with 5% OCV on a 210 ps tree.

The first sign-off checks (run 009) found three more things, which the final
build mends:

- 29 ports, then scan_en alone, met logic without a buffer. Every port now gets
  one (1,125 by ``buffer_ports``, and scan_en by hand, since ``buffer_ports``
  leaves out inputs under case analysis).
- Hold from scan_en to four SE pins failed in the shift mode by 33 ps at SS,
  because the functional constraints hold scan_en at 0. Hold is now repaired
  once more under the shift mode's constraints, after the tree and on global
  routes.
- Ten input slews of repair buffers were 342 ps against 320 ps at SS. A second
  ``repair_design`` follows timing repair on global routes.

::

    [INFO CTS-0901]  Latency 203.9 - 216.7 ps, skew 12.8 ps, largest slew at a register 51.6 ps
    hold buffers: 810      (after the tree)
    hold buffers: 661      (on global routes)
    shift hold buffers: 9
    router violations: 5

.. list-table::
   :header-rows: 1

   * - figure
     - placement (run 006)
     - after the tree
     - global route
     - final (extracted)
   * - setup WNS SS / TT / FF (ps)
     - +49.5 / - / -
     - +29.7 / - / +173.9
     - +25.2 / - / +174.6
     - +38.0 / +139.7 / +184.9
   * - hold WNS SS / TT / FF (ps)
     - not run
     - +22.3 / - / +9.9
     - +29.9 / - / +11.5
     - +26.0 / +16.3 / +10.6
   * - hold buffers
     - -
     - 811
     - 721
     - 1,532 in all
   * - utilization
     - 53%
     - -
     - 55%
     - 55%, 320,149 fillers
   * - wire length
     - 440,500 um
     - -
     - 448,845 um
     - -

Global routing ended without overflow (0.6% of the die above 100%). Detailed
routing converged in 14 s on eight threads but left 5 markers on one net, at
the ``rdata_out[59]`` pin of the first receive regfile. The fakeregfile's LEF
puts that pin, and ``rdata_out[27]`` as well, against one of its own M4 VSS
bars, so a wire into it breaks spacing; which of them fails changes from run
to run, and two further router calls did not change the count.

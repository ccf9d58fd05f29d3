Integration notes
=================

These notes are for the chip team that places ``cfe_top``. Ports and
registers are in the interface document, and the protocol in the
specification.

Views and state of the hand-off
-------------------------------

Both levels are placed, not routed. ``make all`` builds the placed databases
and the partition's LEF and per-corner Liberty views (written from the placed
partition, one corner per session, from an SDC without driving cells). The
routed revisions, GDS, SPEF and the top's own Liberty view follow with the
routing stages; until then any timing figure is a placement estimate, and the
SRAM views are typical-only, so figures that rest on them are estimates.

Clocks
------

- ``clk_core`` enters on the north edge and feeds the top and all four
  partitions. Period 980 ps, uncertainty 30 ps setup and 8 ps hold.
- ``clk_cfg`` is ``clk_core`` divided by two inside the top and is forwarded
  on ``cfg_clk``. The AXI4-Lite master must be clocked by ``cfg_clk``; its
  port budget (45% of 1,960 ps) counts from that pin.
- In ``capture`` and ``shift`` (``test_mode`` high) ``clk_cfg`` is replaced by
  ``clk_core`` and every clock gate is open; scan shift runs at 100 MHz with
  ``scan_en`` high.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous, active low, each at least
16 ``clk_core`` cycles long. They are synchronized inside and may be released
in any order. While the core domain is in reset the links send NULL flits and
the register port holds its ready signals low. The resets are timed with a
980 ps maximum delay and no hold check.

Port timing
-----------

Every top-level input goes into a flop and every output comes from a flop,
except the PHY ports, which connect straight to the partitions' port flops.
The budgets taken outside the top are the specification's: PHY 40%, engine
groups 50%, table-update bus 55%, register port 45% of ``clk_cfg``, test
pins 30%. Loads are modelled as 10 fF driven by a BUFx4.

Floorplan
---------

The top is 598.2 x 238.1 um (2.51:1). The four partitions, 128.6 x 167.4 um
each, sit in a row on the south edge, 11.77 um apart, each above its PHY pins.
Engine group ports leave the north edge above their quarter, the register port
and the test pins the centre of the north edge, ``tu_in_data`` the west edge
and ``tu_out_data`` the east. The top routes M1 to M7; M8 and M9 carry power,
with the supply pins on M9. Partitions route M1 to M5.

Known limits
------------

- The scan chains are longer than the specification allows (2,443 flops in
  the partition, 3,121 at the top, against 2,000), because both levels have
  more flops than planned.
- The inbound and outbound rates of the workload and read runs are below
  their goals (1.44 against 1.98 and 0.92 against 1.0 flits a cycle).
- The top's port flops are placed by timing, a median 66 um from their pins,
  not beside them.

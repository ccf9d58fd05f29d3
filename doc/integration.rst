Integration notes
=================

These notes are for the chip team that places ``cfe_top``. Ports and
registers are in the interface document, and the protocol in the
specification.

Views and state of the hand-off
-------------------------------

Both levels are routed to GDS (run 010). ``make final`` builds them from the
committed files into ``build/``:

============================== ==============================================
view                           file under ``build/``
============================== ==============================================
routed database and DEF        ``cfe_link/final/cfe_link.odb``, ``.def``;
                               ``cfe_top/final/cfe_top.odb``, ``.def``
netlist                        ``cfe_link/final/cfe_link.v``,
                               ``cfe_top/final/cfe_top.v``
SPEF, SS, TT and FF            ``cfe_link/final/cfe_link_CORNER.spef``,
                               ``cfe_top/final/cfe_top_CORNER.spef``
GDS                            ``cfe_link/final/final.gds``;
                               ``cfe_top/final/final.gds``, which holds the
                               partition's GDS under each of its four
                               instances
LEF and Liberty, SS, TT and FF ``cfe_link/abstract/``, ``cfe_top/abstract/``
SDC                            ``constraints/cfe_link.sdc``,
                               ``constraints/cfe_top.sdc`` with ``CFE_MODE``
                               set to ``func``, ``capture`` or ``shift``
============================== ==============================================

Each Liberty view is written in a session of its own from the extracted
layout, with the constraints read without input drivers, so that no view
takes another corner's delays and no arc counts a driver twice. The SRAM
views are typical-only (the constraints derate them by 10%), so every figure
on a path through a memory is an estimate.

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
maximum delay of one period of the mode's clock and no hold check.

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

- The scan chains are longer than the specification allows (2,448 flops in
  the partition, 3,122 at the top, against 2,000), because both levels have
  more flops than planned.
- The top is not signed off (run 011). Its static drop reaches 6% at the
  partitions against 2%, so its M7 to M9 straps must be strengthened before
  the top's grid is joined to the chip's, and 201 pins of its scan-enable
  tree are over the slew limit at SS, which matters in shift only.
- The inbound and outbound rates of the workload and read runs are below
  their goals (1.44 against 1.98 and 0.92 against 1.0 flits a cycle).
- The top's port flops are placed by timing, a median 66 um from their pins,
  not beside them.

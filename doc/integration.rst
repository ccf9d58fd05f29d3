Integration notes
=================

``cfe_top`` is a hard block of 598.2 x 238.1 um that holds four instances of
the link partition ``cfe_link`` on its south edge, with the dispatcher, the
profile table, the register port and the table-update stages above them.
These notes are for the chip team that places it. Ports and registers are in
the Interface document, and the protocol in the Specification.

The block comes in two revisions with the same netlist function and the same
outline, pins and clock tree:

========== ========== =================================================
revision   clk_core   layout
========== ========== =================================================
base       980 ps     the layout that ``make final`` builds (run 025)
1g06       943 ps     the base with threshold swaps, some sizes and a
                      few hold buffers at each level, and at the top
                      slew buffers (run 025)
========== ========== =================================================

Instantiating and supplying the block
-------------------------------------

The block is placed as a macro from its LEF abstract (class BLOCK) and its
GDS, which holds the partition's GDS under each of the four instances. Each
signal pin, with its edge, order along the edge, layer and centre, is listed
in the pin file of the hand-off (``cfe_top.pins``). The PHY pins are on the
south edge under their partitions, the engine group ports on the north edge
above their quarter, the register port and the test pins at the centre of the
north edge, ``tu_in_data`` on the west edge and ``tu_out_data`` on the east.

The supply pins ``VDD`` and ``VSS`` are M9 straps, 4 um wide, running the
height of the block: VDD at x = 11.6 + 10k um and VSS at x = 6.6 + 10k um
(centres), 5 um apart. The chip's grid must join them from above, at the
pitch of its bumps; the sign-off runs fed them from bumps 25 um apart along
rows 50 um apart (Specification, Top power grid). Inside, the top's M6 and M7 straps
reach the partitions' own M5 straps.

Each level has its own share of the static drop at the workload's power:

========== =========== ===============================================
level      IR share    measured
========== =========== ===============================================
cfe_link   1.0%        0.65% (4.6 mV, run 026); grade 0.68% (4.8 mV,
                       run 026)
cfe_top    2.0%        1.37% (9.6 mV, run 026); grade 1.41% (9.9 mV,
                       run 026)
========== =========== ===============================================

The top's figures count each partition at its own sign-off power (73.9 mW,
and 76.2 mW in the grade, run 022). The worst nodes lie on the partitions' M5 pin
line (y = 88.02 um), where sign-off puts their current. Run 017 missed the
top's share on VSS (2.11%) in the rows under the partitions, which had no
VSS M8 strap; they now have an M8 pair of their own.

Keep-outs
---------

The LEF blocks M1 to M9 over the whole outline, apart from the pins, so the
chip routes nothing across the block and joins its supply only from the pad
layer. Signal pins sit on the outline: the north and south pins on M5, the
east and west pins (the table-update bus) on M4. Wires must reach them on
those layers from outside the outline.

Clocks
------

- ``clk_core`` enters on the north edge and feeds the top and all four
  partitions. Its period is 980 ps for the base and 943 ps for the grade, with
  30 ps of setup and 8 ps of hold uncertainty and 5% OCV on cells and wires.
- ``clk_cfg`` is ``clk_core`` divided by two inside the top (1,960 ps, or
  1,886 ps in the grade). It leaves the block on ``cfg_clk``, and the
  AXI4-Lite master must be clocked by ``cfg_clk``. The register port's budget
  counts from that pin, not from ``clk_core``.
- In ``capture`` and ``shift`` (``test_mode`` high) ``clk_core`` takes the
  place of ``clk_cfg`` and every clock gate is open. Scan shift runs at
  100 MHz with ``scan_en`` high.

Resets
------

Both resets are asynchronous and active low, and are synchronized inside.
They may be asserted and released in any order.

============ =================== ==========================================
reset        minimum length      effect
============ =================== ==========================================
rst_core_n   16 clk_core cycles  clears the partitions and the top's
                                 dispatch and response logic
rst_cfg_n    16 clk_core cycles  clears the register block
both         16 clk_core cycles  the ``clk_cfg`` domain is reset, then
                                 ``clk_cfg`` stops until 8 ``clk_cfg``
                                 cycles after release
============ =================== ==========================================

The core reset reaches the partitions 4 ``clk_core`` cycles after it leaves
its synchronizer. While a domain is in reset its ports accept nothing: the
links send NULL flits, ``egG_*_ready`` and ``egG_req_valid`` are low, and the
register port holds ``awready``, ``wready`` and ``arready`` low. The port's
readies and its response valids ``bvalid`` and ``rvalid`` fall as soon as
``rst_cfg_n`` is low, without a ``clk_cfg`` edge, and stay low until the
register block has taken its reset at a ``clk_cfg`` edge. The resets are
timed with a maximum delay of one ``clk_core`` period and no hold check.

Port budgets and port flops
---------------------------

The budgets below are the shares of the period that the chip may take
outside the block, counted from the mean clock arrival at the block's
registers. Loads are modelled as 10 fF driven by a BUFx4.

================= ======== ========== ========== ==========================
ports             share    base       1g06       flop inside the block
================= ======== ========== ========== ==========================
phyL_*            40%      392 ps     377 ps     the partition's port flop,
                                                 no flop at the top
egG_*             50%      490 ps     472 ps     top flop
tu_in_data,       55%      539 ps     519 ps     first and last of the two
tu_out_data                                      table-update stages
s_axi_*           45% of   882 ps     849 ps     top flop, ``clk_cfg``
                  clk_cfg
scan and test     30%      294 ps     283 ps     first and last flop of
                                                 each chain, and the
                                                 buffer trees of
                                                 ``scan_en`` and
                                                 ``test_mode``
================= ======== ========== ========== ==========================

Every input of the top goes into a flop and every output comes from one,
except the PHY ports, which run straight to the partitions' port flops. The
top's port flops are placed by timing, not beside their pins: the final
layout's report (run 022) reads 3,075 port flops at a median of 58.8 um from
their pins, 257.4 um at the 90th percentile and 352.4 um at the most. That
wire lies in the block's own share of the period.

Engine groups
-------------

Requests leave on ``egG_req_*`` with a valid and ready handshake. A packet is
one or more beats from ``first`` to ``last``, the header on the first beat,
and for a search the profile's parameter word on ``egG_req_param`` of the
first beat (0 for other commands). A beat with ``egG_req_err`` set must not
be performed and is answered with ERR_RS. Requests from one link to one
128-byte line reach one group in arrival order.

Responses use a request and grant exchange. Group G raises
``egG_rsp_req[L]`` while it holds an ungranted response for link L. The top
pulses ``egG_rsp_gnt[L]`` for one cycle to let it send exactly one whole
response to link L, and grants the same pair at most once in any three
consecutive cycles. The group lowers ``egG_rsp_req[L]`` the cycle after the
grant unless it holds another response for L. Once granted, the response's
beats must follow back to back, pausing only while ``egG_rsp_ready`` is low.
This rule replaces the earlier one, under which a group could pause between
beats. The exact rule is in the Interface document (section cfe_top).

Table-update bus
----------------

``tu_out_data`` is ``tu_in_data`` delayed by exactly two ``clk_core`` cycles,
through two flop stages without reset. Its value is undefined until two cycles
after the first valid input. The stages stand in the channels between links
0 and 1 and between links 2 and 3, level with the bus pins.

Hand-off views
--------------

``make handoff`` builds both revisions of both levels from the committed
files into ``build/handoff/REVISION/LEVEL`` (REVISION is ``base`` or
``1g06``):

==================================== ======================================
file                                 contents
==================================== ======================================
``LEVEL.gds``                        layout, the top with the partition's
                                     GDS of the same revision
``LEVEL.lef``                        abstract, pins and obstructions
``LEVEL_SS.lib``, ``_TT``, ``_FF``   timing model of each corner
``LEVEL.v``                          final netlist, without fill and taps
``LEVEL_SS.spef``, ``_TT``, ``_FF``  parasitics of the final layout
``LEVEL_func.sdc``, ``_capture``,    constraints of each mode, written out
``_shift``                           against the layout's clock arrival
``LEVEL.pins``                       edge, order, layer and centre of every
                                     signal pin, and the supply layers
``SHA256SUMS``                       sums of the files above
==================================== ======================================

The 1g06 views of the top read the partition's 1g06 views. In the pin file,
pins on the north and south edges are counted from the west, and those on
the east and west edges from the south.

What the views rest on
----------------------

- Each Liberty view is written in a session of its own from the extracted
  layout, so that no view takes another corner's delays. The constraints are
  read without the input drivers, which would otherwise be counted into every
  arc.
- ASAP7 has one set of extraction rules, so the SPEF files of the three
  corners are alike. Only the cell libraries differ between corners.
- The SRAM views (``fakeram_256x64``, ``fakeram_256x128``,
  ``fakeregfile_128x64``) are typical only. The constraints derate them by
  10%, and every figure on a path through a memory is an estimate.
- The partition has passed whole sign-off runs at 980 and 943 ps, and
  both tops' whole runs pass every check but the die-area goal, which
  stands open in ``signoff/pending`` (run 026, SIGNOFF OPEN): setup
  +23.1 ps and hold +6.8 ps at the base, +4.8 ps and +7.3 ps at 943 ps.
  The grade top's margin is thin: flat timing reads +1.2 ps on the
  ``egG_rsp_link_ready`` outputs and +2.7 ps on the path from ``u_link3``
  into the request crossbar.

Known limits
------------

- The top's cells outnumber its planned netlist by 51% (70,035 against
  46,251, run 025), mostly timing repair, hold padding and port buffers, and its
  outline is 142,458 um2 against at most 135,000. Both stand open in
  ``signoff/pending`` with their causes.
- The top's port flops are placed by timing, not beside their pins (see
  Port budgets and port flops above).

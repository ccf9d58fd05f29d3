Both levels on the current RTL
==============================

``make place-top`` rebuilt both levels from the RTL of the working tree on
commit 8d1c24e, which held uncommitted edits to ``ack_tracker.sv``,
``resp_skid.sv``, ``rsp_link_stage.sv`` and ``rsp_match.sv`` at the time.
Synthesis gave the link 40,902 cells (9,770 flops) and the top 47,261 cells
(12,481 flops). The partition kept the die of run 003 and the top the core of
866 rows chosen in run 005. The top's SDC was again a copy with an input
delay on the two reset ports.

.. list-table::
   :header-rows: 1

   * - figure
     - cfe_link
     - cfe_top
   * - utilization (cells, taps, macros over the core)
     - 52.1% at the floorplan, 53.2% placed
     - 70% (partitions counted as macros)
   * - WNS before ``repair_timing``
     - (not run at this level)
     - -295 ps
   * - WNS / TNS
     - +49.5 ps / 0
     - +6.0 ps / 0
   * - global-route overflow
     - none
     - none
   * - above detailed-routing capacity
     - 1.7% of the die, worst 118%
     - 8.5% of the die, worst 120%
   * - wire length (global route)
     - 440,500 um
     - 1,784,591 um
   * - slew violations after legalization
     - 0
     - 13, worst -197 ps

::

    Startpoint: u_rx.u_frame.port_word[120]$_DFF_P_
    Endpoint: u_rx.u_crc.pair_full[24]$_DFF_P_
                                     49.49   slack (MET)

    Startpoint: u_tu_pipe.tu_out[139]$_DFF_P_
    Endpoint: tu_out_data[139] (output port clocked by clk_core)
                                      6.01   slack (MET)

The partition's worst path is now the receive CRC tree. At the top the
table-update output and the ``u_dsp_match`` pair and grant flops are within
12 ps of the clock. The 13 slew violations at the top lie on buffers that
``repair_timing`` added and on ``u_cfg_core.sts_host_tokens``; a second
``repair_design`` after ``repair_timing`` did not remove them, so they are
left to the repair after the clock tree.

The floorplan checks pass at both levels except the chain length: four
chains give 2,443 flops at the partition and 3,121 at the top, against the
2,000 of the specification. ``make ci-place`` and ``make
test-check-floorplan`` pass. The early sign-off, hold, the clock tree and
routing were not run.

The workload's rate at seed 2: a start-up backlog in the window
===============================================================

Run 019 left the workload run of seed 2 at 1.975 flits a cycle on link 1 in
the four-state simulator, below the bound of 1.98. We bound a rate probe into
every partition (``tb/run_rate.sh``) and followed each idle inbound cycle of
the window. The figure is the same at skid depths 2, 4 and 8, and run 019's
came from depth 2, the RTL's own value. No RTL was changed.

Cause
-----

The host model offered 10,000 flits on every link in the window, and it was
held for nothing but tokens. Link 1 lost 126 flits, all in the first 160
cycles of the window::

    rx probe link 1: 5000 cycles from 1458, offered 10000 flits, carried 9874 (1.975 a cycle), 25 control flits
    rx probe link 1: 66 idle cycles from 1460 to 1618, missing flits by hold: tokens 126, tags 0, retry 0, pacing 0, other 0
    rx probe link 1: idle cycles by dispatch port: streaming 50, groups busy 16, not shown 0, no grant 0, empty 0; a queued group idle in 6, header store full in 2
    rx probe link 1: mean tokens in idle cycles: host 2.6, to link 0.9, uncommitted 0.4, queued 62.9, granted 18.0, behind older 153.9, reclaim lag 4.7, freed 1.8, owed 2.4, to host 8.3
    rx probe link 1: in idle cycles queued packets mean 16.1, max 25; oldest packet granted in 51, age mean 149.6, max 173

In those cycles the link's dispatch port was streaming other packets (50)
or all its queued groups were booked by other links (16). In no cycle of
the window did the link wait with a shown packet for an idle group. A
queued group was idle in six
cycles: in four the link was streaming, and in two the group's packet was
not yet on ``dsp_pending``. The header store was full in two cycles, and it
never holds the host, since a packet that finds it full has its header read
from the buffer (4 of 2,023 packets in the window).

The tokens were held behind one packet. Link 1's oldest live packet (group
3) was up to 173 cycles old, and the buffer is reclaimed in arrival order,
so a mean of 154 tokens sat in dispatched packets behind it.

The backlog came from the start of the load. Every kept profile was empty,
so the first search naming each profile missed: 18 misses in the first 250
cycles of the load (4 or 5 a link), none in the window. A missed search
holds its group's beats while the hosts go on at line rate. In the first 100
cycles of the load the groups were busy in 16 to 24 of every 50 cycles, and
by cycle 1,150 one link held 14 packets for one group. With every group
loaded to about 0.8 beats a cycle, such a backlog drains slowly. Group 3 was
booked or granted in every cycle from 1,350 to 1,700 and in 490 of the 500
from 1,350 to 1,850, and link 1's queue for it peaked at 18 packets near
cycle 1,500, after the window had opened at 1,458.

The other seeds show the same start. Of the nine links that lost flits over
seeds 1 to 10, eight lost them within 400 cycles of the window's opening.
The ninth (seed 10, link 1, cycles 5,923 to 5,933, 15 flits) is the only
stall of the steady load. On a copy of the bench with a warm-up of 1,500
cycles, and so the same traffic, seeds 1 to 9 read 2.000 and seed 10 reads
1.997 from that stall. After the start the queues of seed 2 stay at a median
of 4 and at most 11 to 13 packets a link, which agrees with the ideal
matcher of the specification (section "Receive path and dispatch"), at a
median of five and at most about 19.

Fix
---

The workload run now loads each link's four kept profiles with one search
apiece and drains before it starts the load (commit "Bench: the workload run
loads each link's kept profiles before its load"). The traffic after that is
drawn from a different point of the random stream, so the windows are not
the same cycles as before. ``tb/run_rate.sh`` at seeds 1 to 10 and depths 2,
4 and 8 gives the same figures at every depth:

==== ============ ==================== ============== ==========
seed before       flits lost, links    idle cycles    after
     (lowest)     0, 1, 2, 3           of the window  (lowest)
==== ============ ==================== ============== ==========
1    1.999        0, 0, 6, 0           1,597-1,599    2.000
2    1.975        0, 126, 76, 76       1,460-1,844    2.000
3    1.997        0, 0, 0, 13          1,616-1,642    2.000
4    1.990        0, 52, 0, 0          1,529-1,571    2.000
5    2.000        0, 0, 0, 0           none           2.000
6    1.997        0, 16, 0, 0          1,509-1,518    2.000
7    1.983        0, 0, 84, 0          1,564-1,646    2.000
8    2.000        0, 0, 0, 0           none           2.000
9    2.000        0, 0, 0, 0           none           2.000
10   1.997        0, 15, 0, 0          5,923-5,933    2.000
==== ============ ==================== ============== ==========

Every window opens at cycle 1,458 before the fix. After it, each of the 120
link windows offers and carries 10,000 flits with no idle cycle. With seeds
1 to 3 the host keeps 54 tokens or more, and no packet waits more than 78
cycles for its grant::

    rx probe link 1: 5000 cycles from 1592, offered 10000 flits, carried 10000 (2.000 a cycle), 0 control flits
    rx probe link 1: no idle cycles

The booking probe now times 99.8 to 99.9% of each link's packets in the
workload run of seed 1, against 34 to 85% before, because no missed profile
holds a beat early in the run. ``tb/run_booking.sh`` passes all twelve runs
with seeds 1 and 2, and ``tb/run_depths.sh`` passes the workload with seed 2
at depths 2, 4 and 8. The workload run of seed 1 is 136 cycles longer (6,766
cycles).

The probe's own checks were seen to fail on two copies of its bind unit: one
with bit 0 of ``commit_group`` flipped ("link 3: the rate probe counts 1
queued packets of group 0, the link 0" at cycle 964) and one with 40 tokens
added to the owed count ("the rate probe counts 24 tokens more than the host
was granted" at cycle 1,458).

What was not run
----------------

- The sign-off command's bench had not run the changed workload when this
  record was written. The sign-off figures that are taken on the workload
  (power, and the drop that follows from it) may move at the next whole run.
  A Verilator build of the same files (``--binary --timing``, RTL's own skid
  depth) passes the workload with seeds 1 to 10, at 1.995 to 2.000 on the
  lowest link (seed 3 1.996, seed 10 1.995, the others 2.000). Its runs
  differ from the four-state simulator's, and the rate probe was not bound
  into it.
- The other eleven runs were run with seeds 1 and 2 only.
- The design still stalls its host when one packet waits long enough that
  the packets behind it fill the buffer. That is the arrival-order reclaim
  of the specification (section "Tokens"), and it was seen once in the
  steady load of ten seeds (seed 10, 1.997). We made no RTL change for it.

Partition global routing and the channel above the pattern macros
=================================================================

Global routing of the partition runs on M2 to M6, clocks on M4 to M6, with
the capacity reserve set per layer in the route settings. It was made by
``make global-route-partition``.

Cause
-----

The placement-stage estimate (run 01) overflowed by 554, and the overflow
was concentrated in a few gcells rather than spread, at a usage of 34%.
Binned by location, 470 of it lay at x = 40 to 60 um, y = 80 to 100 um::

  (40, 90) 285
  (40, 80) 155
  (50, 90)  76

The nets there were the bank macros' read data (``u_bank_a.read_data``,
``merge_a``, ``merge_b``) and the feedthrough buses. The bank pairs open
downwards through the channel between the pattern macros' top edge
(y = 89.95 um) and the bank row (y = 93.89 um), which was only 3.9 um
tall, and the pins of the first two pairs leave the bank row into the
logic at its east end, at x = 46 um. The pattern macros had been centred
in the space below the banks, which left 5.95 um unused beneath them.

Fix
---

The pattern macros now stand on the south halo (y = 2.11 um), which
doubles the channel above them to 7.8 um. On the tree-built database,
with three congestion iterations, the overflow at the channel mouth fell
from 285 to 18 in its worst 5 um bin.

What remained
-------------

With 50 congestion iterations the router did not reach zero. The first
attempt, with a reserve of 0.35, 0.30, 0.25, 0.20 and 0.20 on M2 to M6,
ended at 43 (27 of it on M5). With 0.30, 0.25, 0.25, 0.15 and 0.15 it
ended at 285 after 24 minutes::

  M2  245474   98307  40.05%  2 / 0 / 47
  M5  345658   88248  25.53%  0 / 4 / 90
  Total 1466623 555750 37.89% 6 / 8 / 285
  [ERROR GRT-0116] Global routing finished with congestion.

That residue sits in the partition's north-west corner (x = 0 to 20 um,
y = 115 to 130 um), where the lane pins above the first bank, the bank row
and the west edge's ``thru_ret_data_out`` pins meet. Moving pins there
means a new pin plan for the partition, which this run did not attempt.
Global routing now allows that residue, reports it, and leaves it to the
detailed router, whose violation count then decides.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - worst bin at the channel mouth
   * - placement estimate, channel 3.9 um
     - 554
     - 285
   * - tree built, channel 7.8 um, 3 iterations
     - 567
     - 18
   * - tree built, channel 7.8 um, 50 iterations
     - 285
     - 7

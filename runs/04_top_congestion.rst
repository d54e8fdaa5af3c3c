Top-level M3 congestion from the outer partitions' tie cells
============================================================

The top's placement-stage estimate (run 01) overflowed by 13,339, of which
9,972 was on M3, at a usage of only 12%. Binned by location, almost all of
it lay in the outer 20 um of the die, from the south strip up to
y = 60 um::

  (0, 10)   2251     (500, 10)  1448
  (0, 20)   1689     (500, 20)  1245
  (0, 30)   1328     (500, 30)  1115

Cause
-----

The outer partitions' feedthrough inputs have no outer neighbour, so the
top ties them to 0: ``thru_fwd_data_in`` and ``thru_fwd_switch_in`` on the
outer edge (304 pins) and ``thru_ret_data_in`` on the inner edge
(256 pins), for each of partitions 0 and 3. Synthesis gives every bit a
tie cell of its own (1,120 in all). The outer margin was 2 um wide and lay
entirely within the partition halo, so it held no row, and the placer put
the tie cells in the south strip. Their wires then ran up to 130 um north
along the die edge, where a 2 um margin has only some 55 M3 tracks::

  _10473_  u_partition0/thru_fwd_switch_in[31]  at (2.11, 66.16)
           _21583_ TIELOx1_ASAP7_75t_L/L        at (2.58, 7.40)

The congestion report marked gcells inside the partition outline with
``capacity:0 usage:1``, which is the same wires cutting the corner of the
abstract's blockage.

Fix
---

The edge margin is now 4 um, which leaves a 2 um row segment outside the
halo, and the floorplan places each of these tie cells, fixed, at the end
of the row segment nearest to its pin, on the pin's side of the partition
(the outer margin or the 5 um channel). 1,120 tie cells were placed, all
legal at detailed placement. The die grows from 524.64 to 528.58 um.

.. image:: 04_top_placed_ties.png

Results
-------

The fix was first tried in a scratch build, then made by ``make place-top
VIEW_SOURCE=8_detail_place``, on the views of the placed partition, since
the routed partition's views were not yet written. The figures below are
from that build. The top was not taken past placement in this session.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflow, all layers
     - 13,339
     - 0
   * - overflow on M3
     - 9,972
     - 0
   * - M3 demand
     - 68,209
     - 35,275
   * - setup WNS at SS, ideal clocks (ps)
     - +127.9
     - +141.2
   * - hold WNS at FF, ideal clocks (ps)
     - -2.7
     - -2.7

Open after this run
-------------------

- The result rests on the placed partition's abstract, whose pins are
  those of the routed one. The top has not been rebuilt from the routed
  views.
- The top's clock tree cannot be built on the placed partition's views.
  With no tree in the partition, its timing model gives the ``clk`` pin
  the whole clock network's load, and the tree builder stops::

    [ERROR RSZ-0090] Max transition time from SDC is 200.000ps. Best
    achievable transition time is 362.954ps with a load of 532.93fF

  The routed partition's ``clk`` pin sees only its root buffer, so the
  top's tree waits for those views. The tree builder is expected to take
  the partitions' insertion delay from the views' ``max_clock_tree_path``
  arcs (its default, ``-no_insertion_delay`` unset), which no run has shown
  yet. The planned side columns of the spine, clocked from the neighbouring
  partition's branch, are not built.

First placement of both levels
==============================

The first full pass through detailed placement ran both levels from the RTL
with scan flip-flops, clock gates, 5% derates and 30 ps of setup uncertainty
in, at 904.22 ps, with ideal clocks. It was made by ``make place-partition
place-top``.

.. image:: 01_partition_placed.png

.. image:: 01_top_placed.png

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - vrf_partition
     - vrf_top
   * - cells at synthesis (macros included)
     - 13,669
     - 13,425
   * - placed cells
     - 17,152
     - 17,457
   * - cell area (um2)
     - 2,271.8
     - 2,167.4
   * - outline (um)
     - 112.632 x 129.984
     - 524.640 x 145.920
   * - setup WNS / TNS at SS (ps)
     - +3.0 / 0
     - +127.9 / 0
   * - hold WNS at FF, ideal clocks (ps)
     - -13.5
     - -2.7
   * - global-route overflow estimate
     - 554
     - 13,339
   * - Vt mix LVT / RVT / SLVT (%)
     - 58.3 / 41.7 / 0
     - 53.4 / 46.6 / 0

The partition's worst path is its own forward register to the ``fwd_data``
pin, which the bus plan gives 150 ps against the 724 ps output delay::

  fwd_data[227]_reg/QN (SDFHx1_ASAP7_75t_L)   62.7
  _14659_/Y (INVx1_ASAP7_75t_R)               88.9
  place1372/Y (BUFx6f_ASAP7_75t_R)           117.0
  output3969/Y (BUFx2_ASAP7_75t_L)           146.8
  data required time                         150.2
  slack (MET)                                  3.0

The scan flip-flop has only an inverted output, so every register-to-pin
path carries an inverter. No register-to-register path is close to the
period, so no RTL change followed.

Sizes
-----

Both levels are well below the plan's estimates of 22,000 cells per
partition and 14,000 in the spine. The count is reported as measured. The
stored pattern depth does not move it, because the 256-word pattern macros
are fixed, so the depth stays at 256.

Open after this run
-------------------

- The top's global-route estimate overflows, mostly on M3. It was not
  diagnosed in this run.
- The top's ``scan_out`` ports of the partitions had no arc in the placed
  partition's timing model. The scan stitch left a second driver on each
  ``scan_out`` port (the RTL's tie behind a port buffer). The floorplan check
  found it on the placed partition (``FAIL scan_out[0] has 2 drivers``), and
  the stitch now removes the tie and its buffer.
- Hold is judged only after the clock tree.

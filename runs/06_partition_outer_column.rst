Partition bank row moved off the outer edge
===========================================

Run 05 stopped in the partition's north-west corner, where the bank row
began 1.78 um from the outer edge and left no room for the outer pins'
buffers or for repair buffers beside the lane pins. The bank row is placed
against the inner column, so narrowing that column from 14 to 8 um moves
the whole row 6 um east and gives the outer edge a 7.8 um strip. It was
made by ``make global-route-partition`` on a scratch copy with that one
setting changed, at 6 threads, since CI was using the rest of the machine.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05 (inner column 14 um)
     - run 06 (inner column 8 um)
   * - setup WNS at SS, placed, ideal clocks (ps)
     - +3.0
     - +2.7
   * - global-route overflow after 20 iterations
     - 1,516
     - 180 (M6 84, M5 39, M4 27, M2 20, M3 10)
   * - legalization after repair at global routing
     - DPL-0036 on two cells in the corner
     - passed (max displacement 22.3 um)
   * - setup before repair at global routing (ps)
     - -60.0
     - -76.0, 265 endpoints

The worst endpoint before repair is now ``thru_fwd_data_out[107]``, a
feedthrough bit of a northern slice pair whose pins sit at the height of
the bank row, so its wire crosses the bank macros with no row for a
repeater. The remaining M6 overflow is the same band. Setup repair at
global routing left 10 endpoints, all of them feedthrough outputs::

      final |  68 | 402 | 92 | 0 | 0 | +0.0% | -63.089 | -189.7 | -189.7 | 10 | thru_ret_data_out[250]

Hold at FF then read -138.6 ps over 577 endpoints before its repair, the
worst on the scan input of ``lane_data[4]_reg``. The hold repair's result
and the detailed route were not reached in this session.

Next: keep the side pins of the northern slice pairs off the bank row's
height, or open repeater columns in the bank row, before detailed routing.

Bus plan
========

Every bus between a partition and the spine is a register-to-register path
of one ``clk`` cycle, with no station beyond the registers of the pipeline
(Egilsay-VRF specification, section Pipeline stations). 2,048 bits of
outbound and return data converge on the spine, and the outer partitions'
buses cross an inner partition through its feedthrough band. This plan
gives every bus group its layer, stations, repeater spacing and timing
budget.

All figures are the first plan. They must be met in flat extracted timing
across both levels in all four placed contexts (the four partition
instances: two outer and two inner, the east pair mirrored), and will be
updated from the runs. The measured column of each table gives the worst
figure of that flat timing over the four contexts, from |flat_run|, with
the contexts that give it in parentheses (p0 to p3 for ``u_partition0`` to
``u_partition3``). The column is generated from the flat timing output,
as the included file states, and is regenerated on every release run.

.. include:: bus_plan_measured.rst

Bus groups
----------

.. list-table::
   :header-rows: 1

   * - group
     - signals
     - route
     - layer
     - stations
   * - forward data
     - ``fwd_data``, ``thru_fwd_data_in``, ``thru_fwd_data_out``
     - forward register to spine input register, through the inner
       partition for the outer ones
     - M4 and M6 edge pins, feedthrough band on M6 over macros and M4
       elsewhere
     - none
   * - switch settings
     - ``fwd_switch``, ``thru_fwd_switch_in``, ``thru_fwd_switch_out``
     - with the forward data of its slice pair
     - as forward data
     - none
   * - return data
     - ``ret_data``, ``thru_ret_data_in``, ``thru_ret_data_out``
     - spine output register to return register, through the inner
       partition for the outer ones
     - as forward data
     - none
   * - command
     - ``cmd_`` and ``cmd_flush``
     - issue register along the south strip to each partition's south edge
     - M4 and M6 in the strip, M5 at the pins
     - none
   * - ring
     - ring node links, ``ring_rx_``, ``ring_tx_``
     - spine to partitions 0, 1, 2 and 3 in turn and back, in the south
       strip
     - M4 and M6 in the strip, M5 at the pins
     - none beyond each node's own register
   * - lane
     - ``laneP_opa``, ``laneP_opb``, ``laneP_result``, ``laneP_byte_en``
     - top port buffer in the north strip to the partition's north edge
     - M5 at the pins
     - none
   * - resets
     - ``rst``, ``ring_rst``, ``ring_core_rst``
     - spine reset registers along the south strip
     - as command
     - none

A feedthrough crosses the 112.6 um partition between the input buffer at
one edge and the output buffer at the other, with one repeater (BUFx4)
halfway, moved sideways out of any macro and its halo. On the outer edge the
buffers stand 1 to 3.4 um in from their M4 pins, in four columns, because
the net climbs there to M6 to cross the pattern macros and the core M5 strap
pair covers the first 0.6 um of the edge. With the buffers at the pins, the
detailed router found no room for the climbs, and 274 of the 1,120 halves
of the feedthroughs came out longer than 70 um for a 56 um run, the longest
at 182 um (run 08). The 5 um hops
between partitions and to the spine take none. Feedthrough repeaters are
cells of the partition that they cross. The first plan had two repeaters
at 60 to 80 um spacing. Placed timing at SS gave each buffer stage 40 to
50 ps, so a second repeater cost more in cell delay than it saved in wire,
and a feedthrough with none reached 450 ps of slew at its far end after
global routing (runs 07 and 08).

Setup budgets
-------------

Budgets are in picoseconds at the slow corner, for the worst of the four
contexts. A cycle gives 904.22 - 30 ps uncertainty = 874.22 ps. Each
segment that ends at a register includes its setup time, and each segment
that starts at a register includes its clock-to-output delay.

The forward data and switch settings are worst from an outer partition:

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
     - measured (ps), |flat_run|
   * - forward register to partition pin
     - 180
     - |flat_fwd_reg_to_pin|
   * - channel hop, outer to inner partition
     - 20
     - |flat_fwd_hop_outer|
   * - feedthrough, ``thru_fwd_*_in`` to ``thru_fwd_*_out``
     - 200
     - |flat_fwd_feedthrough|
   * - channel hop, inner partition to spine
     - 20
     - with the next row
   * - spine pin to spine input register
     - 200
     - |flat_fwd_pin_to_spine|, hop included
   * - sum
     - 620
     -
   * - margin against 874.22
     - 254
     - |flat_fwd_slack|, worst path slack

The spine is flattened into the top, so flat timing measures the hop to
the spine and the spine's own share as one segment, against their sum.

The return data is worst to an outer partition:

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
     - measured (ps), |flat_run|
   * - spine output register to spine pin
     - 150
     - with the next row
   * - channel hop, spine to inner partition
     - 20
     - |flat_ret_spine_to_pin|, spine share included
   * - feedthrough, ``thru_ret_data_in`` to ``thru_ret_data_out``
     - 200
     - |flat_ret_feedthrough|
   * - channel hop, inner to outer partition
     - 20
     - |flat_ret_hop_outer|
   * - partition pin to return register
     - 484
     - |flat_ret_pin_to_reg|
   * - sum
     - 874
     - |flat_ret_slack|, worst path slack

The command and core reset are worst to an outer partition:

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
     - measured (ps), |flat_run|
   * - issue register to partition pin, through the south strip
     - 450
     - |flat_cmd_issue_to_pin|
   * - partition pin to command register
     - 424
     - |flat_cmd_pin_to_reg|
   * - sum
     - 874
     - |flat_cmd_slack|, worst path slack

The lane ports take the lane cluster's 360 ps output delay and 320 ps input
delay, plus the top's north strip and port buffer. On the outputs the strip
takes about 40 ps. The inputs have a minimum delay of 0 ps from the lane
cluster, and the top repairs their hold in the strip, where it times them
against the partitions' registers. Their strip budget is therefore 130 ps,
for the port buffer and up to three hold buffers of about 29 ps each at the
slow corner. The 90 ps were moved from the inside of the partition, which
takes about 210 ps of its 424:

.. list-table::
   :header-rows: 1

   * - segment
     - outputs (ps)
     - inputs (ps)
     - outputs measured (ps), |flat_run|
     - inputs measured (ps), |flat_run|
   * - outside the block
     - 360
     - 320
     -
     -
   * - north strip and top port buffer
     - 40
     - 130
     - |flat_lane_out_strip|
     - |flat_lane_in_strip|
   * - inside the partition
     - 474
     - 424
     - |flat_lane_out_inside|
     - |flat_lane_in_inside|
   * - sum
     - 874
     - 874
     - |flat_lane_out_slack|, worst path slack
     - |flat_lane_in_slack|, worst path slack

The ring links run on ``ring_clk`` (10 ns) and take 2000 ps on each side of
every partition ring port. Between two nodes, the outside of the sending
node's port is the hop and the receiving node's share, and the outside of
the receiving node's port is the sending node's share and the hop:

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
     - measured (ps), |flat_run|
   * - link outside a partition ring port
     - 2000
     - |flat_ring_outside|
   * - inside the partition, rest of the cycle
     - 7970
     - |flat_ring_inside|
   * - sum
     - 9970
     - |flat_ring_slack|, worst path slack

Partition port budgets
----------------------

The segment budgets give the partition's port constraints in ``func``.
Every partition port has one.

.. list-table::
   :header-rows: 1

   * - ports
     - constraint
     - delay (ps)
     - from the segments
   * - ``cmd_*``, ``rst``
     - input
     - 450
     - issue register to partition pin
   * - ``fwd_data``, ``fwd_switch``
     - output
     - 724
     - 904.22 less the 180 ps register-to-pin segment
   * - ``thru_fwd_data_in``, ``thru_fwd_switch_in``
     - input
     - 200
     - 180 + 20
   * - ``thru_fwd_data_out``, ``thru_fwd_switch_out``
     - output
     - 474
     - 20 + 200 + 254 margin
   * - ``ret_data``
     - input
     - 390
     - 150 + 20 + 200 + 20
   * - ``thru_ret_data_in``
     - input
     - 170
     - 150 + 20
   * - ``thru_ret_data_out``
     - output
     - 504
     - 20 + 484
   * - ``lane_opa``, ``lane_opb``
     - output
     - 400
     - 360 + 40
   * - ``lane_result``, ``lane_byte_en``
     - input
     - 450
     - 320 + 130
   * - ``ring_rx_data``, ``ring_rx_strobe``, ``ring_rst``,
       ``ring_core_rst``
     - input, on ``ring_clk``
     - 2000
     - ring link
   * - ``ring_tx_data``, ``ring_tx_strobe``
     - output, on ``ring_clk``
     - 2000
     - ring link
   * - ``scan_en``, ``scan_in``
     - input, ``shift`` only
     - 2000
     - as the ring ports
   * - ``scan_out``
     - output, ``shift`` only
     - 2000
     - as the ring ports

Note that the ``fwd_`` output delay is taken from the whole period. After
the 30 ps uncertainty it leaves 150 ps for the register-to-pin path, so the
partition closes that segment 30 ps inside its 180 ps budget.

Hold budgets
------------

Hold is checked at the fast corner with 10 ps uncertainty. The shortest
context is the 5 um hop between an inner partition and the spine, in both
directions. As a first budget every segment has a minimum delay of 0 ps, so
every partition port has a minimum input and output delay of 0 ps. The one
exception is the ring: a partition holds its ``ring_tx`` outputs 60 ps past
its own mean ``ring_clk`` arrival, so that the two levels' ``ring_clk``
trees may differ by up to 70 ps on a ring link (Egilsay-VRF
specification, section Ring clock balance across levels). Room for
hold buffers is reserved in the spine's side columns, where the spine input
and output registers sit, and in the north strip on the lane inputs. Flat
extracted timing at the fast corner in all four contexts checks these
budgets.

A hold segment is a delay. One that ends at a register ends at the
register's data pin, and the register's hold time and clock arrival are
judged with the path slack, which must not be negative. A segment that
took in the hold time would read as a negative delay on a hop of a few
picoseconds into a register with a hold time of about 7 ps, although the
path meets hold. The table gives, for each group, the segment that ends at
the capturing register or port:

.. list-table::
   :header-rows: 1

   * - group
     - last segment
     - minimum (ps)
     - measured (ps), |flat_run|
     - worst path slack (ps)
   * - forward data and switches
     - channel hop and spine pin to spine input register
     - 0
     - |flat_hold_fwd|
     - |flat_hold_fwd_slack|
   * - return data
     - partition pin to return register
     - 0
     - |flat_hold_ret|
     - |flat_hold_ret_slack|
   * - command and core reset
     - partition pin to command register
     - 0
     - |flat_hold_cmd|
     - |flat_hold_cmd_slack|
   * - lane outputs
     - north strip and top port buffer
     - 0
     - |flat_hold_lane_out|
     - |flat_hold_lane_out_slack|
   * - lane inputs
     - inside the partition
     - 0
     - |flat_hold_lane_in|
     - |flat_hold_lane_in_slack|
   * - ring
     - inside the partition, rest of the cycle
     - 0
     - |flat_hold_ring|
     - |flat_hold_ring_slack|

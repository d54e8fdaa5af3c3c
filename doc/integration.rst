Integration notes
=================

Egilsay-VRF is delivered as one hard macro, ``vrf_top``, placed once in
each DSP of the SoC. It contains four placed copies of the hardened
partition ``vrf_partition`` (``u_partition0`` to ``u_partition3``, west to
east) and the spine logic between the inner two. Partitions 2 and 3 are
placed mirrored about their vertical axis (MY). The delivered layout is
release 1.3: release 1.0's layout (top run 19 on partition run 17, rebuilt
unchanged and signed off by the release run, run 20) with ECO round 1 on
it, which mends the ring node's parity clear handshake and leaves the
sensor path (see Sensor keep-out). The round keeps the outline, the
partitions' places, every pin and the pin orders. Figures in this chapter
come from run 28, the round's build, unless a section names another run.
Release 1.2's power goals are missed (see Power), so the round's sign-off
runs end SIGNOFF OPEN.

Outline and orientation
-----------------------

The block is a rectangle of 528.576 x 145.920 um with its origin at the
south-west corner. It is 3.62 times as wide as it is tall, against a
rectangle about four times as wide as tall in the block's requirements.
The partitions came out smaller than the first estimate while the spine
kept its 50 um minimum width, which gives the lower ratio. The outline is
frozen with the RTL (Egilsay-VRF specification, section RTL freeze).

Every position in this chapter and in the pin orders is in the block's own
coordinates, for the block placed in R0: the decoder interface faces south
and the lane clusters face north.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - ``u_partition0`` (R0)
     - 3.984 to 116.616
     - 9.984 to 139.968
   * - ``u_partition1`` (R0)
     - 121.632 to 234.264
     - 9.984 to 139.968
   * - spine
     - 239.280 to 289.296
     - 9.984 to 139.968
   * - ``u_partition2`` (MY)
     - 294.288 to 406.920
     - 9.984 to 139.968
   * - ``u_partition3`` (MY)
     - 411.936 to 524.568
     - 9.984 to 139.968
   * - south strip
     - whole width
     - 0 to 9.984
   * - north strip
     - whole width
     - 139.968 to 145.920
   * - sensor keep-out
     - 252.288 to 276.288
     - 81.960 to 111.960

Pin edges
---------

Every signal pin is an M5 shape 0.024 um wide and 0.192 um deep at the die
edge, on the block's M5 track grid. The supply pins are the M8 and M9
straps (see Power). No pin is on the east or west edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - x (um)
     - pin pitch (um)
   * - ``scan_out``, ``scan_in``, ``scan_en``, ``ring_tx_*``, ``ring_rx_*``,
       ``ring_rst_n``, ``rst_n``, ``ring_clk``
     - south
     - 248.172 to 263.916
     - 0.384
   * - ``clk``
     - south
     - 264.300
     -
   * - ``issue_valid``, ``issue_op``
     - south
     - 264.684 to 283.116
     - 0.384
   * - ``laneP_opa``, ``laneP_opb``, ``laneP_result``, ``laneP_byte_en``
     - north, above partition P
     - 2.988 to 79.692 in from the partition's outer edge
     - 0.096

Each signal input drives one buffer in the block's north or south strip,
with these exceptions: ``clk`` and ``ring_clk`` each drive two BUFx12 tree
roots, and ``issue_op[47:30]`` are reserved and connected to nothing.

Pin orders
----------

The pin orders are generated from the final top database by
``tools/pin_order.py`` (``make pin-order``) and are kept in
``doc/pin_order/``:

.. list-table::
   :header-rows: 1

   * - file
     - team
     - pins
   * - ``decoder.csv``
     - decoder
     - every south-edge port: issue interface, clocks, resets, ring and scan
       (92)
   * - ``lane0.csv`` to ``lane3.csv``
     - lane cluster P
     - ``laneP_opa``, ``laneP_opb``, ``laneP_result`` and
       ``laneP_byte_en`` (800)

Each file lists pin, layer, position along the edge (the pin centre's x in
um) and edge, west to east. Its first line names the generator and the
database, with the database's SHA-256. The generator fails when a port
group is missing or short of bits, when a pin is off its edge or outside
the span of its partition or of the spine, and when a signal port falls in
no file.

Above each partition the lane pins are grouped by byte. Byte i takes 25
adjacent pins in this order: ``opa[8i]`` to ``opa[8i+7]``, ``opb[8i]`` to
``opb[8i+7]``, ``result[8i]`` to ``result[8i+7]`` and ``byte_en[i]``. Each
lane pin lies straight above its partition pin.

Above the mirrored partitions (2 and 3) the lane pin order is reversed
against partitions 0 and 1. Byte 0 is at the west end above partitions 0
and 1 and at the east end above partitions 2 and 3, so the lane clusters
above partitions 2 and 3 must mirror their layout to match:

.. list-table::
   :header-rows: 1

   * - lane cluster
     - west end pin
     - x (um)
     - east end pin
     - x (um)
   * - 0
     - ``lane0_opa[0]``
     - 6.972
     - ``lane0_byte_en[31]``
     - 83.676
   * - 1
     - ``lane1_opa[0]``
     - 124.620
     - ``lane1_byte_en[31]``
     - 201.324
   * - 2
     - ``lane2_byte_en[31]``
     - 327.228
     - ``lane2_opa[0]``
     - 403.932
   * - 3
     - ``lane3_byte_en[31]``
     - 444.876
     - ``lane3_opa[0]``
     - 521.580

Sensor keep-out
---------------

The chip places its thermal sensor in the keep-out, a box of 24 x 30 um on
the die's vertical centre line with its centre 24 um north of the die
centre. Inside it the block has no cells and no wires or vias on M1 to M6,
and the abstract leaves M1 to M6 open there.

The sensor's wires leave the box through the sensor path, which runs from
the box's north edge to the die's north edge:

.. list-table::
   :header-rows: 1

   * - area
     - x (um)
     - y (um)
     - open layers
   * - sensor keep-out
     - 252.288 to 276.288
     - 81.960 to 111.960
     - M1 to M6
   * - sensor path
     - 259.920 to 264.672 (4.752 wide)
     - 111.960 to 145.920
     - M3 and M5

The path holds no cells of the block and none of its wires, vias or supply
shapes on M3 and M5, and the abstract leaves M3 and M5 open over it (target
checks and hand-off check of ECO round 1). M3 and M5 are the vertical
layers below the top's M6 straps, so the path takes wires that run north
and south, 132 tracks of M3 and 99 of M5 at the kit's pitches. The block keeps M1, M2, M4 and M6 over
the path for its rails and for the spine's wires that cross it from east to
west, since the top has no horizontal signal layer above M6. The path lies
between two pairs of the top's M5 straps (at x 259.44 and 264.84 um), and
its width keeps 0.17 um to each.

M7 and above over the keep-out and the path belong to the block. Its M7
supply straps and some M7 signal nets cross both, and its M8 and M9 supply
grid covers them as it covers the whole block. The abstract therefore keeps
M7 obstructed over the whole die, and the chip may route nothing over the
keep-out or the path on M7 to M9.

Clocks
------

``clk`` runs at 1105.92 MHz (period 904.22 ps) and ``ring_clk`` at 100 MHz,
asynchronous to each other. In ``shift`` both run at 100 MHz. ``clk``
enters at the south centre, 12 nm east of the die's centre line, and
``ring_clk`` one pin pitch west of it. The block's trunk is balanced from
the ``clk`` pin to the registers of the spine and of the four partitions,
so the chip drives each clock pin as a single sink.

The port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The chip must therefore clock its
interface registers with the block's insertion delay to meet them. Mean
arrival and range at the spine's registers, from the sign-off timing
reports of top run 19 (``func``, the same in ``shift``):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean (ps)
     - range (ps)
     - registers
   * - ``clk``
     - SS
     - 452.4
     - 437.4 to 471.5
     - 2,282
   * - ``clk``
     - TT
     - 337.1
     - 325.3 to 351.2
     - 2,282
   * - ``clk``
     - FF
     - 271.5
     - 261.6 to 282.9
     - 2,282
   * - ``ring_clk``
     - SS
     - 393.0
     - 388.9 to 394.7
     - 24
   * - ``ring_clk``
     - TT
     - 294.4
     - 291.5 to 295.7
     - 24
   * - ``ring_clk``
     - FF
     - 238.5
     - 235.9 to 239.7
     - 24

The partitions' registers sit at 437.1 to 449.8 ps on ``clk`` and 363.2 to
377.8 ps on ``ring_clk`` at SS (target checks of run 28, on the extracted
top with the partition's insertion delay). The spine's port registers
arrive within 11.9 ps of the ``clk`` mean at SS in run 28's sign-off, the
largest at ``u_spine.issue_read_q_reg``. The port budgets allow 45.2 ps.
The timing models carry these arrivals in their port arcs.

Port timing
-----------

The chip must meet these budgets in ``func``. Minimum input and output
delays are 0. The block was closed with a BUFx4_ASAP7_75t_L driving every
input, 4 fF on every output, 30 ps of setup and 10 ps of hold uncertainty
and 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``issue_valid``, ``issue_op``
     - 450 ps input delay on ``clk``
   * - ``laneP_opa``, ``laneP_opb``
     - 360 ps output delay on ``clk``
   * - ``laneP_result``, ``laneP_byte_en``
     - 320 ps input delay on ``clk``
   * - ``ring_rx_data``, ``ring_rx_strobe``
     - 4 ns input delay on ``ring_clk``
   * - ``ring_tx_data``, ``ring_tx_strobe``
     - 4 ns output delay on ``ring_clk``
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 2 ns input and output delay, on ``clk`` for even chains and
       ``ring_clk`` for odd chains
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous (see Resets)

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are
asynchronous and active low, and each is synchronized once in the spine.
Either can be applied alone, and both together act as each alone. Each
must be held low for its minimum length with both clocks running:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - in ``func``
   * - ``rst_n``
     - 64 ``clk`` cycles and 5 ``ring_clk`` cycles, whichever is longer
     - 57.9 ns
   * - ``ring_rst_n``
     - 5 ``ring_clk`` cycles and 64 ``clk`` cycles, whichever is longer
     - 57.9 ns

Let R0 be the first edge of a reset's own clock at which the released reset
is sampled high. The block accepts ``issue_valid`` from ``clk`` edge R0+3
of ``rst_n``, ``ring_rx_strobe`` from ``ring_clk`` edge R0+3 of
``ring_rst_n``, and a write-row frame whose header is sampled 8 or more
``ring_clk`` cycles after R0 of ``rst_n``. Neither reset clears the
registers or the pattern store, whose contents are unknown after power-up.
Software must therefore load and commit every pattern row before the first
permute that uses it, and write every register before it is read. The full rules are in the Interface chapter, section
Resets.

Register ring
-------------

The chip drives ``ring_rx_data[7:0]`` and ``ring_rx_strobe`` and receives
``ring_tx_data[7:0]`` and ``ring_tx_strobe``, all on ``ring_clk``. A byte
passes through the spine's input register, the nodes of partitions 0 to 3
and the spine's output register. A byte sampled on ``ring_rx`` at
``ring_clk`` edge m is driven on ``ring_tx`` from edge m+5. Frames and status
are given in the Interface chapter, section Register ring. Note that a
header leaves ``ring_tx`` as it entered, so blocks placed in series on one
ring cannot be addressed apart.

Scan
----

Scan is full, with ten chains, each on one clock. In ``shift``
(``scan_en`` at 1) both clocks run at 100 MHz and chain k shifts from
``scan_in[k]`` to ``scan_out[k]``. ``scan_en`` must be 0 in ``func``. It
also drives the test enable of every clock gate, so every gated clock runs
while it is 1. The lengths come from the scan chain reports of top run 19
and of run 28's partition, whose chain 1 holds the ECO round's new
register, and the scan shift test passes on both final netlists of run 28.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - length
   * - 0, 2, 4, 6
     - ``clk``
     - partition 0, 1, 2, 3
     - 2,576
   * - 1, 3, 5, 7
     - ``ring_clk``
     - partition 0, 1, 2, 3
     - 295
   * - 8
     - ``clk``
     - spine
     - 2,282
   * - 9
     - ``ring_clk``
     - spine
     - 24

A load of the longest chain takes 2,576 shift cycles (25.76 us at 100 MHz).

Power
-----

The block is fed from supply bumps on M9. VDD bumps stand in 24 columns at
x = 10.8 + 21.6n um (n = 0 to 23), and VSS bumps in 24 columns half a pitch
east, at x = 21.6 + 21.6n um. Both are in five rows, at y = 14.592, 43.776,
72.960, 102.144 and 131.328 um, which gives 120 bumps on each net. The
block's M9 straps (1.6 um wide, vertical, 10.8 um pitch) stand one of each
net 2.7 um either side of every bump column, and each bump lands on the
nearest strap of its net. The M8 straps (1.6 um wide, horizontal, 5.4 um
pitch) are pins as well. M8 and M9 carry no signals.

The static IR drop limit of 3% per rail is shared as 2.0% at the top and
1.0% in each partition, measured from the block's M9 pins. The chip must
hold its own drop up to those pins within its own budget, outside these 3%.
The drop is taken at the sustained permute rate (the specification, section
Power workload).

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - run
   * - top (limit 2.0%)
     - 1.09%
     - 1.49%
     - run 21
   * - partition (limit 1.0%)
     - 0.96%
     - 0.94%
     - run 21
   * - sum (limit 3%)
     - 2.05%
     - 2.43%
     - target checks, run 21

At the sustained rate, one read and one permute on every cycle with a new
pattern each time and the ring at its full byte rate, the block draws
374.3 mW at TT (run 21). Release 1.0 gave lower figures because its windows
held start-up and idle time.

.. list-table::
   :header-rows: 1

   * - part
     - sustained rate (run 21)
     - release 1.0 windows (run 20)
   * - standard cells of one partition
     - 20.5 mW
     - 7.2 mW
   * - macros of one partition, stated draw
     - 13.6 mW
     - 13.6 mW
   * - macros of one partition, placeholder Liberty
     - 55.1 mW
     - 54.9 mW
   * - one partition
     - 89.2 mW
     - 75.7 mW
   * - the top's own standard cells
     - 17.6 mW
     - 8.5 mW
   * - block
     - 374.3 mW
     - 311.1 mW

The release 1.0 windows were the partition bench's ``stations`` run
(14,071 ns) and the whole top ``workload`` run (43,773 ns), of which the
steady permutes were about 4%. The stated macro draw is 1.2 mW for each
``fakeregfile_64x64`` and 2.0 mW for each ``fakeram_256x128``. The sign-off
tool adds the internal, switching and leakage power of the kit's placeholder
macro Liberty on top (6.1 mW for each ``fakeregfile_64x64`` and 3.2 mW for
each ``fakeram_256x128`` at this clock), so 220 mW of the block's 374 mW
rests on that placeholder data. The chip should replace it with the real
memories' figures.

Release 1.2's limits ask for the standard cells 10% under these figures (at
most 18.4 mW in each partition and 15.8 mW in the top's own cells, 87.2 and
364.6 mW in all). The released layout does not meet them. A partition built
with the kit's hold cells in hold repair and with threshold swaps after
routing drew 19.45 mW (88.16 mW in all, run 25), but its top missed the bus
plan's segment budgets and was not released. The chip should plan with the
figures above.

Power density peaks at 3,122 W/cm2 on the ``fakeregfile_64x64`` banks in
the north part of every partition, where the placeholder Liberty power is
spread over each macro's area (run 21). Within a partition, outside the
macros, the densest bin is 2,870 W/cm2 in the channels between the bank
pairs, where the banks' clock buffers stand (2 um bins). In the top's own
logic the densest bin is 1,314 W/cm2 at the clock trunk root on the die's
south edge (x 266, y 2 um, 4 um bins). The sensor keep-out and its path
hold no cells. The hottest bin within 10 um of the keep-out draws
303 W/cm2 and within 20 um 833 W/cm2, both spine logic to its north-east,
and the nearest bank at 90% of the peak or more is 29.7 um away in
partition 2 (run 28's maps; run 21's gave 310 W/cm2 within 10 um before
the round moved cells out of the path). The record of run 21 shows both
levels' maps, drawn by ``make power-density``.

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - corner
     - process, voltage, temperature
     - use
   * - SS
     - slow, 0.63 V, 100 C
     - setup
   * - TT
     - typical, 0.70 V, 25 C
     - power and IR drop
   * - FF
     - fast, 0.77 V, 0 C
     - hold

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 904.22 ps
     - 10 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

The Liberty models are written from the flat extracted design in ``func``,
one per corner. At the top the sign-off run of run 28 meets setup by
95.4 ps at SS and hold by 12.0 ps at FF, and flat timing of both levels
meets setup by 9.2 ps and hold by 5.6 ps, the worst of its four partition
contexts.

Hand-off views
--------------

``make eco-handoff`` writes release 1.3's views into ``build/eco/handoff/``
and checks each against its source (``tools/handoff_check.py``); ``make
handoff`` does the same for the frozen databases in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - file
     - corners and modes
     - contents
   * - ``vrf_top.gds``
     -
     - full layout with the four partitions merged in; the SRAM cells are
       empty, since the SRAM models have no layout
   * - ``vrf_top.lef``
     -
     - outline, the M5 signal pins as placed, M1 to M7 obstructed except the
       keep-out on M1 to M6 and the sensor path on M3 and M5, the M8 and M9
       straps as VDD and VSS pins
   * - ``vrf_top_SS.lib``, ``vrf_top_TT.lib``, ``vrf_top_FF.lib``
     - SS, TT, FF; ``func``
     - timing model written from the flat extracted design, one corner per
       session, without port driver or load and without derates; the SRAM
       arcs use the typical view at every corner, and the clock tree lies
       inside the arcs
   * - ``vrf_top.v``, ``vrf_partition.v``
     -
     - final gate-level netlists of both levels
   * - ``vrf_top_SS.spef`` and the other five SPEF files
     - SS, TT, FF
     - extracted parasitics of both levels; the kit has one set of RC rules,
       so the three corners' files hold the same values, and the partition's
       file serves each of its four instances
   * - ``vrf_top_func.sdc``, ``vrf_top_shift.sdc``
     - ``func``, ``shift``
     - the flow's constraints read on the routed top and written out in
       full, with every value and no file sourced
   * - pin orders
     -
     - ``doc/pin_order/`` (see Pin orders)
   * - bus plan
     -
     - the Bus plan chapter

Estimates
---------

The SRAM macros have Liberty views at the typical corner only, and timing
through them carries a 10% derate. The figures that rest on those views
are estimates:

- the setup and hold slack of both levels, which include paths through the
  macros
- the power and the IR drop, which take the macros' power from typical
  data
- the partitions' clock insertion delay at SS and FF, because the macros
  load the partitions' clock trees with their typical pin capacitance at
  every corner

Every port path starts or ends at a register without crossing a macro, and
no macro hangs on the spine's clock tree. The timing models' port arcs and
the spine's clock arrivals therefore do not rest on the SRAM views beyond
the partitions' insertion delay.

Integration notes
=================

Egilsay-VRF is delivered as one hard macro, ``vrf_top``, placed once in
each DSP of the SoC. It contains four placed copies of the hardened
partition ``vrf_partition`` and the spine logic. The views below will be
produced by the implementation flow and built by ``make``. They are not
built yet.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - full layout of ``vrf_top``, partitions included
   * - LEF abstract
     - outline, pins with layer and position, obstructions
   * - Liberty timing models
     - ``vrf_top`` at the SS, TT and FF corners
   * - netlist
     - final Verilog netlist of ``vrf_top`` and ``vrf_partition``
   * - SPEF
     - extracted parasitics of both levels
   * - SDC
     - constraints for ``func`` and ``shift``
   * - bus plan
     - the Bus plan chapter
   * - pin orders
     - pin, layer and position of the decoder and lane-cluster ports

Timing through the SRAM macros rests on typical-only Liberty views with a
10% derate, so the block's timing models are estimates there.

Pin orders
----------

The decoder team receives the order of ``issue_valid`` and
``issue_op[47:0]``, which sit on the south edge of the spine.

The lane-cluster teams receive the order of the ``laneP_`` ports, which sit
on the north edge above partition P. Note that partitions 2 and 3 are
placed mirrored, which reverses the physical order of their north-edge
pins against partitions 0 and 1. The abstract of each placed copy, as it
stands in the top's LEF, is the reference for its pin positions.

The clock, resets, ring and scan ports sit on the south edge, with ``clk``
at the south centre. Every top port has its own buffer in the block's north
or south strip, so each input presents one buffer load.

Port timing
-----------

The chip must meet these budgets in ``func``. Minimum input and output
delays are 0.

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

Clocks and resets
-----------------

``clk`` must run at 1105.92 MHz (period 904.22 ps) and ``ring_clk`` at
100 MHz, asynchronous to each other. In ``shift`` mode both run at
100 MHz. The block's clock tree is balanced from the ``clk`` port, so the
chip drives it as a single sink at the south centre.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and are
synchronized inside the block. The chip must hold each one low for at least
the minimum length given in the Interface chapter, section Resets, with
both clocks running. Either reset can be applied alone.

Scan
----

The block has ``scan_en``, ``scan_in[9:0]`` and ``scan_out[9:0]``. Each
chain holds flip-flops of one clock, and the chains are numbered as in the
Interface chapter, section Scan. ``scan_en`` must be 0 in functional mode.
It also drives the SE pin of every clock gate, so all gated clocks run
while it is 1. Chain lengths are set by the flow and given with the views.

Power
-----

M8 and M9 carry the block's power grid and no signals. The block's static
IR drop limit of 3% per rail is split as 1.0% in each partition and 2.0%
at the top, measured from the block's power pins. The chip must hold its
own drop up to those pins within its own budget, outside these 3%.

Hand-off views of vrf_top
=========================

Run 12 writes the views that chip integration receives for ``vrf_top``
(``make handoff-views``), from the final databases of top run 11 and
partition run 10: the top's final database, GDS, netlist and extraction,
and the partition's netlist and extraction. No stage of the design was run
again. The views were written with 3 threads in 6.6 minutes, of which the
three timing models take 4 and the check 2.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - written from
   * - ``vrf_top.gds``
     - none
     - top run 11's GDS, unchanged
   * - ``vrf_top.lef``
     - none
     - top run 11's final database
   * - ``vrf_top_SS.lib``, ``_TT``, ``_FF``
     - SS, TT, FF, ``func``
     - flat design of both runs' netlists and extractions
   * - ``vrf_top.v``, ``vrf_partition.v``
     - none
     - both runs' final netlists, unchanged
   * - ``vrf_top_SS.spef`` and ``vrf_partition_SS.spef``, ``_TT``, ``_FF``
     - SS, TT, FF
     - both runs' final extractions
   * - ``vrf_top_func.sdc``, ``vrf_top_shift.sdc``
     - ``func``, ``shift``
     - the flow's SDC, read on top run 11's routed database

The final GDS already contains the partition's layout, so it is delivered
as it is. Its cell hierarchy, from the check:

.. list-table::
   :header-rows: 1

   * - cell
     - places
     - shapes
   * - ``vrf_top`` (only top cell)
     - 4 ``vrf_partition``, 394,690 standard cells, 218,155 vias
     -
   * - ``vrf_partition``
     - 8 ``fakeregfile_64x64``, 2 ``fakeram_256x128``, 206,202 standard
       cells, 254,723 vias
     - 231,254 of its own, 18,364,286 with its 102 subcells

Every copy of the partition sits where the database places it. The only
empty cells are the two SRAM models, which have no layout.

The abstract is written from the database rather than by
``write_abstract_lef``. It gives the 3,292 signal pins as placed (M5), VDD
and VSS as their M8 and M9 straps (26 and 48 VDD straps, 27 and 49 VSS
straps), M1 to M6 blocked everywhere except over the sensor keep-out
(252.288 to 276.288 by 81.960 to 111.960 um), and M7 blocked whole, because
the top routes over the keep-out on M7. The database's own supply pins on
M8 are 0.04 um stubs at the west edge, so the straps are used instead, and
the check confirms that every database supply pin lies within them.

ASAP7's extraction rules hold one RC corner, so the SS, TT and FF files of
each level are the same final extraction. The flow's final extraction
matches the sign-off tool's extraction of the same database, apart from
its date line.

Timing models
-------------

Each corner's model is written by OpenSTA's ``write_timing_model`` in a
session of its own, on the flat design with the partition's extraction
read once for each of the four copies, the ``func`` SDC without port
drivers and the clocks propagated. The first model's clocked outputs
counted the SDC's 4 fF port load twice, once in the arrival and once more
on the chip's load axis, because a load set after timing takes effect only
when the parasitics are read again. The model session now clears the port
loads and reads the extractions again before writing. Clock to output at
SS, the model evaluated at the port net's own load:

.. list-table::
   :header-rows: 1

   * - port
     - flat (ps)
     - model before (ps)
     - model now (ps)
   * - ``lane2_opa[5]`` rise
     - 605.51
     - 616.98
     - 605.51
   * - ``ring_tx_data[3]`` rise
     - 456.67
     - 468.12
     - 456.67

The check times the same ports in a separate flat session per corner, with
its own clocks, ``scan_en`` at 0, no port load, driver, derate or
uncertainty, and each port's delay at its clock's edge. Every figure agrees
to 0.01 ps, and each model's nominal conditions match its corner's cell
views (0.63 V 100 C, 0.70 V 25 C and 0.77 V 0 C)::

  SS     setup            issue_valid          rise clk        -224.35   -224.35   0.00
  SS     setup            lane1_result[17]     rise clk        -247.58   -247.58  -0.00
  SS     clk-to-out 0.169fF lane2_opa[5]         rise clk         605.51    605.51   0.00
  SS     clk-to-out 0.050fF ring_tx_data[3]      rise ring_clk    456.67    456.67   0.00
  TT     setup            issue_valid          rise clk        -178.45   -178.45  -0.00
  FF     setup            issue_valid          rise clk        -152.42   -152.42  -0.00

Each arc counts from the clock port, so the block's clock tree is inside
it. Setup figures are negative and hold figures large (``issue_valid``
hold 271.8 ps at SS), and the models carry the tree's insertion delay as
clock tree path arcs (``clk`` 299.5 to 526.5 ps at SS). The ``func`` model
has no setup arc on ``scan_in`` (the SDC's setup exception there) and no
hold arc on ``rst_n`` and ``ring_rst_n``.

``write_timing_model`` leaves out every derate. The models therefore carry
neither the 5% on-chip variation nor the 10% derate on the SRAM macros,
whose only views are typical and are used unchanged at SS and FF. Any arc
whose worst path runs through a macro pin is a typical-view estimate at
the outer corners, and no arc was traced for macro pins.

Constraints
-----------

Each mode's SDC is read on the routed top with the partition's views, as
the final stage reads it, and written out by ``write_sdc``. The copy
sources nothing and names no installed file, and it reads without a
warning on the hand-off netlist with the partition's timing model. The port budgets count from one spine
register each, ``u_spine.spine_out_data[682]_reg/CLK`` on ``clk`` and
``u_spine.ring_in_data[5]_reg/CLK`` on ``ring_clk``, which the top's
netlist and the flat design both contain. The clock periods are those of
the flow's SDC (904.22 and 10,000 ps in ``func``, 10,000 ps for both in
``shift``). The views of this run were written from the flow's SDC as it
now stands, which has the setup exception on the scan inputs that came
after run 11 was built.

Check
-----

``make handoff-views`` ends with ``tools/handoff_check.py``, which fails on
any figure beyond 1 ps or any position beyond 0.001 um, and on a session
that did not complete. It was run on two bad copies of this run's views.
With ``lane0_opa[3]`` moved one M5 track (0.048 um) east in the LEF::

  FAIL largest signal pin offset 0.0480 (lane0_opa[3])
  FAIL: 1 failed

With the SS model in place of the FF one, the nominal conditions and all
eight FF figures failed, 9 items in all::

  FAIL FF model at 0.63 V, 100.0 C, its corner's cell views at 0.77 V, 0.0 C
  FF     setup            issue_valid          rise clk        -224.35   -152.42 -71.94  FAIL

Not checked
-----------

- Hold and the arcs of the 3,288 ports that the timing check leaves out.
- A ``shift`` mode model, which was not written.
- The LEF against a router or the chip's own abstract reader, and any cut
  layer obstruction.
- DRC and LVS of the GDS, which the sign-off run covers, and the SRAM
  cells, which stay empty.
- The SDCs beyond their clock periods and a clean read. Slack with the
  written SDC was not compared with slack under the flow's.

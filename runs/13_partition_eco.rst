Partition ECO round between detailed routing and fill
====================================================

Run 13 is the ECO round on run 10's routed partition (``11_route.odb``, 0
router markers). It was made on a scratch build at 4 threads with the
current constraints, which hold the ring outputs 60 ps past the clock's
mean arrival. The routed database therefore starts at -16.8 ps of hold, on
``ring_tx_data[1]``, besides the 18 slew misses that run 10 left.

The round takes three stages: ``12_extract`` on ``11_route``, ``13_eco``
on ``12_extract`` and ``14_eco_extract`` on ``13_eco``, whose database
then goes to fill. ``flow/extract.tcl`` serves both extraction stages. It
fails on any net that has pins but no wire, writes the database, extracts
it and writes the SPEF under the name of its output, and reports timing on
that SPEF in ``reports/<stage>_timing.txt`` (hold is also read with
``scan_en`` free). ``flow/eco.tcl`` reads the database and the SPEF of its
input and repairs in three passes:

1. Slew and setup on the extraction, inside an incremental global route,
   with new and resized cells legalized and the other cells locked.
2. Slew, setup and hold again, with every net that the first pass changed
   estimated from placement and the extraction kept for the rest.
3. Hold once more, with the changed nets estimated from their global
   routes, and a BUFx4 at the driver of each net still over the slew
   limit.

A net counts as changed when its pins, their cells or their places differ
from the routed database. Before the second and third passes, and before
routing, the SPEF is written out again without the changed nets and read
over the estimates, and the SDC is read again. Every changed net loses its
wire, each kept wire gets guides over its own gcells, and detailed routing
follows. Nets with pins and no wire are counted after routing. If any are
found they get a second routing pass, and the stage fails if any remain,
leaving its database as ``13_eco_open.odb``.

Causes
------

The scan hold miss of run 10 comes from the missing estimates, as
suspected. Run 10's round repaired with ``EST-0027`` (no estimated
parasitics), so every net that the repair created or cut short was timed
without wire. With the extraction kept and the changed nets estimated, the
same first pass (19 slew nets, 16 buffers, 1 resize, then 4 setup resizes)
takes hold from +2.1 ps to -16.7 ps under run 10's constraints, worst at
``u_pattern_store.staged_row[137]_reg/SI``, the path that sign-off failed.
The second pass starts its hold repair from there::

            0 |       0 |       0 |            0 |    +0.0% | -11.139 | -16.990 | u_pattern_store.staged_row[137]_reg/SI

The open port net has a different cause than the one suspected. The
rerouted set was complete. The incremental global router clears the wire
of every net that it routes again, which is why run 10's own clearing loop
reported ``wires cleared: 0``, and here all 300 changed nets had lost their
wires before detailed routing. ``ring_rx_data[5]`` was not changed and
still had its wire just before detailed routing. The router took that wire
up and left the net without wire and without a marker, in run 10's round
and again in the first run of this stage, which had no second pass. Its
routed pin access is a loop from M6 down to the M5 pin, partly outside the
net's guides. In the run below ``ring_rx_data[5]`` was again the one open
net after the first detailed route, although its guides then covered its
old wire, and the second pass routed it. Whether those guides were needed
for the second pass was not separated.

Global-route estimates could not be used for the second pass.
``repair_design`` then stops with ``RSZ-0074`` (route to 1 of 3 pins of
``net2328``) on nets that the repair did not touch, since a routed
database gives the global router no complete routes of its own. Placement
estimates serve for that pass. The hold-only third pass works on
global-route estimates.

The three slew misses left after the second repair pass are all on one
net, the scan hop from ``u_pattern_store.staged_row[50]_reg/QN`` (an SDFHx1) to
``u_pattern_store.staged_row[47]_reg/SI``, with 21 um and 14.3 fF of wire.
``repair_design`` counts them as repaired but changes no cell, since its
own wire model of the net shows no miss. A BUFx4 at the driver now takes
the wire. Both paths through the net have over 450 ps of setup slack.

Results
-------

The repair added 149 buffers (16 for slew, 132 for hold and one at the
scan hop's driver) and resized 5 cells. The stage took 46 minutes at 4
threads: 3 for the repairs, 19.8 for the first detailed route and 18.2 for
the second pass. The router's own lines:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after each iteration
     - nets with pins and no wire after it
   * - first detailed route (300 nets without wire)
     - 604, 160, 153, 2, 2, 0
     - 1 (``ring_rx_data[5]``)
   * - second pass
     - 1, 1, 1, 1, 0
     - 0

Run 10's ECO database fails the extraction stage's check, which prints
``open nets: 1`` and stops with ``1 nets have pins but no wire:
{ring_rx_data[5]}``.

Both columns below come from ``flow/extract.tcl`` on the database named,
each in a session of its own, with the same constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (``11_route``)
     - after the ECO (``13_eco``)
   * - setup WNS / TNS at SS (ps)
     - +0.9 / 0
     - +5.2 / 0
   * - hold WNS / TNS at FF (ps)
     - -16.8 / -127.0
     - +9.8 / 0
   * - hold WNS at FF with ``scan_en`` free (ps)
     - -16.8
     - +9.8
   * - hold at ``u_pattern_store.staged_row[137]_reg/SI`` (ps)
     - +22.1
     - +12.0 (-12.3 after run 10's round)
   * - worst ``ring_tx_*`` hold (ps)
     - -16.8
     - +22.1
   * - pins over the 200 ps slew limit
     - 18
     - 0
   * - capacitance violations
     - 0
     - 0
   * - nets with pins and no wire
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - wire length (um)
     - 279,767
     - 279,577

The ECO's own estimate before routing was +4.2 ps of hold, so the
extraction came out 5.6 ps better than the estimates.

Not done or not checked
-----------------------

- Hold ends 0.2 ps short of the 10 ps repair margin.
- The open-net count finds nets without any wire. A net whose wire misses
  one of its pins passes it, and the router's own connectivity check is
  relied on for that.
- Antennas (``check_antennas``), the sign-off tool, fill, the final stage,
  GDS and the views were not run on the ECO database. The top level was not
  tried.

Run 23: where release 1.1's standard-cell power goes
====================================================

``tools/power_breakdown.py`` reads a sign-off run's per-instance power
(``power/instances.tsv``), the activity that it was computed with
(``activity/activity.tcl``), its figures (``report.json``) and the level's
flat netlist (``build/LEVEL/final.v``). It groups the standard cells by the
inserter that made them (read from the instance name, and from the netlist
for the feedthrough input buffers), by cell and by threshold flavour; it
follows each placement-repair and hold buffer back through buffers to the
first driver that is not one and forward to the pins that the chain ends
on; and it lists the nets whose drivers' switching power is highest. Run 23
is the generator on release 1.1's sign-off runs (the run 22 build of commit
``1e5cd68``). Its full output is in ``runs/23_power_breakdown_partition.txt``
and ``runs/23_power_breakdown_top.txt``, written by the generator.

Its own checks: the standard cells must sum to the sign-off figures clock +
sequential + combinational within 0.1%, every instance of the power table
must be in the netlist, and every line of the table must parse. Each was
seen to fail once, with exit 1: the top's ``instances.tsv`` beside the
partition's netlist (7,850 instances not in the netlist), the partition's
table beside the top's ``report.json`` (20.466 mW against 17.599 mW), and a
table with a line of one field.

Power at TT over the sustained-rate window, in mW (internal, switching and
leakage, from the sign-off power run; taps and fill draw only their
leakage, under 1 uW in all)::

    vrf_partition: 21,034 cells, 20.466 mW
    origin               cells  internal switching  leakage  total mW  share
    register              2870     4.308     0.889   0.0077     5.204  25.4%
    clock tree             359     1.221     1.541   0.0010     2.763  13.5%
    synthesis logic       7460     1.362     2.029   0.0038     3.395  16.6%
    synthesis buffer      2130     0.088     0.553   0.0002     0.641   3.1%
    port buffer           1975     0.597     1.304   0.0013     1.902   9.3%
    feedthrough           1120     0.623     1.782   0.0013     2.406  11.8%
    placement repair      1631     0.603     2.239   0.0002     2.843  13.9%
    design repair          515     0.086     0.187   0.0003     0.273   1.3%
    timing repair           96     0.026     0.020   0.0000     0.046   0.2%
    hold buffer           2856     0.582     0.410   0.0002     0.992   4.8%

    vrf_top, own cells: 19,156 cells, 17.599 mW
    register              2306     4.720     1.425   0.0060     6.151  35.0%
    clock tree             254     1.089     1.128   0.0007     2.217  12.6%
    synthesis logic       7180     1.028     2.027   0.0024     3.058  17.4%
    synthesis buffer      2234     0.206     0.825   0.0002     1.031   5.9%
    port buffer           3267     1.472     1.554   0.0036     3.029  17.2%
    placement repair       515     0.176     1.021   0.0001     1.197   6.8%
    design repair          331     0.023     0.038   0.0002     0.061   0.3%
    hold buffer           1949     0.498     0.356   0.0001     0.854   4.9%

A buffer's switching power is that of the net it drives: wire and load
pins that stay if the buffer goes. Taking a buffer out saves its internal
power and the capacitance of its input pin, not its row's total.

What the breakdown answers
--------------------------

Feedthrough. Each of the 560 feedthrough bits has three cells: the buffer
that synthesis puts between ``thru_*_in`` and ``thru_*_out`` (resized to
BUFx4 LVT by ``flow/resize.tcl``; these are the 560 ``_N_`` BUFx4), the
mid-way repeater (BUFx4 LVT) and the output port buffer (BUFx2 LVT). The
three draw 0.62 mW of internal power between them (the feedthrough row and
560 of the port buffers); the 1.78 mW of switching is the 112 um of wire
per bit that any arrangement keeps. Run 24 tries the crossing without the
repeater.

Placement repair. The 1,631 ``place*`` buffers come from timing-driven
global placement, whose repair is kept (``keep resizer changes at: 1``).
Followed to their ends: 395 sit between a gate and a register's D pin,
mostly one buffer between the last stage of the switch network and its
register; 492 drive toward the output ports; 224 fan out the pattern row
registers and 91 the switch settings to the network. They serve wire
length and fan-out: their internal power is 0.60 mW of the row's 2.84.
Run 24 places without the kept repair.

Clock tree. 175 BUFx8 and 110 BUFx12 (LVT) drive clusters of up to 20
registers; the tree draws 1.22 mW internal and 1.54 mW switching, the
latter mostly the registers' clock pins. The registers' own clock-pin
energy is about 1.1 fJ a cycle each (SDFHx1, TT), about 1.2 uW at the
clock rate; with the idle registers' clocks gated, about 1,900 registers
are clocked in the window, so the clock costs about 5 mW of the
partition's 20.47 in all (an estimate from the Liberty tables, not a
figure of the power run).
Run 24 tries smaller and RVT leaf buffers.

Hold buffers. 2,856 BUFx2 RVT in the partition: 954 between
``lane_result`` and its registers and 367 between ``ret_data`` and its
registers (input ports whose minimum budget is 0 ps), 127 on
``lane_byte_en``, and the rest on scan hops between neighbouring
registers. At the top, 1,606 of the 1,949 sit on scan hops (a register's
QN to the next register's SI) and 161 on ``issue_op``. The kit's hold
cells (HB1xp67 to HB4xp67), which the platform's dont-use list bars with
every ``*xp*`` cell, give more delay for less power; run 24 measures them.

Threshold flavour. LVT cells draw 15.2 of the partition's 20.47 mW and
13.2 of the top's 17.60. Swapping every LVT cell for its RVT twin on the
routed databases with their extraction (an estimate, ``flow/power_estimate.tcl``)
gave 19.79 mW in the partition (-0.67: registers -0.25, clock tree -0.15,
other buffers -0.11, logic -0.15) and 16.99 mW at the top (-0.61,
registers -0.24). The kit's RVT cells draw 4 to 7% less internal power than
LVT in its TT views, so the flavour alone reaches a third of the goal.
Standard-cell leakage is under 0.02 mW at TT.

The estimate
------------

``flow/power_estimate.tcl`` reads a database of any stage with the sign-off
run's port loads and activity, parasitics from placement, global routing
or a SPEF file, and writes a table in the sign-off's format. A cell added
since that run takes the activity that the timer propagates from its
inputs. On release 1.1 it gave 20.466 mW for the final partition with the
final SPEF (the sign-off figure exactly), 20.259 mW for ``10_grt`` with
global-routing estimates and 19.993 mW for ``8_detail_place`` (before the
clock tree) with placement estimates. Attempts are judged against the
estimate of the same stage and parasitics.

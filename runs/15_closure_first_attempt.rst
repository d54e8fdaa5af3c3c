First closure run, stopped at the partition's global routing
============================================================

Run 15 is ``make signoff`` in a clean clone of commit ``e8c063e``, at 8
threads. It carried the first set of closure changes: clock trunk
repeaters at most 40 um apart and one balance target at the top, the far
register rule kept off the partition's port registers, a last slew repair
at a 20% margin after the timing repairs of global routing, a top hold
margin of 15 ps, and a setup exception on the scan inputs in ``func``. It
was stopped in the partition's detailed routing, because global routing
had already shown two faults that the routed result would carry.

The stage's own lines at the end of global routing::

    [INFO RSZ-0032] Inserted 736 hold buffers.
    [INFO RSZ-0034] Found 48 slew violations.
    [INFO RSZ-0038] Inserted 86 buffers in 44 nets.
    worst slack max -28.83
    tns max -372.01
    _12816_/B                             200.00  276.59  -76.59 (VIOLATED)

A fresh global route of the stage's database gave -11.2 ps on the
feedthroughs, where the feedthrough's input buffer, a BUFx2, drove the
20 fF wire to the repeater at 131.7 ps of slew::

    thru_fwd_data_in[143] (in)                    525.5
    _20643_/Y (BUFx2_ASAP7_75t_L)     131.7 slew   586.9
    thru_fwd_data_repeater_143/Y (BUFx4)           679.1

Causes and fixes, all in run 16:

- The last slew repair ran before the final legalization and incremental
  route, which then moved cells and rerouted nets, and left slews of up to
  276.6 ps. It now runs on the final routes, with its own incremental
  route after it.
- The feedthrough input buffer is now the repeater's BUFx4.
- Flat timing of top run 11 found two in five spine input registers more
  than 15 um inside the spine, up to 46 um from their pin. The spine's
  registers that face an inner partition pin are now placed beside it
  before legalization.
- The lane inputs' north strip share moves from 40 to 130 ps within the bus
  plan's sum, so that the top's hold buffers fit.
- The ring outputs of each partition get a 60 ps hold budget, from which
  the specification derives a 70 ps limit on the ring_clk difference
  across a ring link.

The trial of the new clock code on run 11's placement, before this run,
put the side columns, the partitions' registers and the spine's port
registers within 8 ps on placement estimates::

    clk west side: side registers 470.2 ps, u_partition1 registers 469.8 ps, rest of the spine 461.7 ps
    clk east side: side registers 466.7 ps, u_partition2 registers 468.2 ps, rest of the spine 461.7 ps
    clk: port registers 462.8 ps, all registers 468.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 15
   * - setup after the tree, placement estimates (ps)
     - -9.2
     - +3.2
   * - hold buffers at global routing
     - 333
     - 736
   * - setup / TNS at the end of global routing (ps)
     - -1.7 / n.a.
     - -28.8 / -372.0
   * - worst slew at the end of global routing (ps)
     - 211.2
     - 276.6

Nothing was routed or signed off in this run.

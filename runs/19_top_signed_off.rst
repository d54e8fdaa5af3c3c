Run 19: the top signed off
==========================

Run 19 rebuilt the top with ``make final-top`` in a clean clone of commit
``a48f1d3`` with a new top clock tree stage (``flow/cts_top.tcl``) copied
in, on a copy of run 17's partition build, whose stage stamps matched, so
that nothing of the partition was rebuilt (top flow in 44 minutes at 8
threads). Commit ``f53c5f4`` holds that stage with one change made after
the copy: ``sink_partitions`` now uses the new broadcast walk instead of a
copy of it. The tree stage run from the committed file on run 19's placed
database printed the same log, line for line. The run aimed at the top's one sign-off miss and the seven flat segment
budgets of run 18, each at its cause, in one run:

- Port skew. The far-leaf rule keys port registers by any port that
  reaches them through repeaters, scan ports included, as the sign-off tool
  counts them. In run 18 ``u_spine.u_core_rst_sync.stage2_reg``, which
  faces only ``scan_out[8]``, hung on a far leaf of its own below its leaf
  driver and arrived 48.2 ps after the port registers' mean; now it hangs
  on the net ahead of the driver like the other port registers.
- Return data, spine output register to spine pin (175.6 of 170 ps in
  run 18). The last repeater before an inner partition's return pin was an
  INVx1 driving the crossing into the channel (56.6 ps); it now takes INVx3
  (1,024 cells).
- Lane outputs, north strip and top port buffer (41.9 to 43.6 of 40 ps).
  The top's port buffer was a BUFx2 taking up to 39.1 ps behind the
  partition's own port buffer; it now takes BUFx4f (2,048 cells), which the
  SS tables give about 20% less delay at that slew and load.
- Command, issue register to partition pin (468.0 of 450 ps at the east
  outer partition). Placement had left ``u_spine.flush_q_reg``, which
  reaches all four partitions, 87 um west of the middle of its pins' span
  (any place on the span gives the same wire length), so the east outer
  partition was 290 um away. Broadcast registers farther than 40 um from
  the middle of their pins' span now go there, and their buffers are
  removed and built again by the repair after the tree. The stage moved
  ``flush_q_reg`` and ``ring_core_rst_q_reg`` (from x 177.3 and 182.4 um to
  264.3 um) and removed 10 buffers.

Tree stage lines::

    bus segment drivers upsized: 3072
    broadcast register u_spine.flush_q_reg moved from x 177.3 to 264.3 um
    broadcast register u_spine.ring_core_rst_q_reg moved from x 182.4 to 264.3 um
    broadcast registers centred: 2, buffers removed: 10
    clk: port registers 463.0 ps, all registers 462.4 ps
    far leaf buffers: 12

ECO round::

    before: setup 100.9 ps (tns 0.0), hold 3.5 ps, hold in shift 3.5 ps, slew violations 1
    after slew and setup repair: setup 100.9 ps (tns 0.0), hold 2.5 ps, hold in shift 2.5 ps, slew violations 0
    changed nets: 132, wires cleared here: 0, nets to route: 132
    [INFO DRT-0199]   Number of violations = 434.
    [INFO DRT-0199]   Number of violations = 0.
    open nets after routing: 0

The round's first hold repair read -5.4 ps once its new buffers were
legalized and estimated, and its second pass repaired that. The
extraction after the round read setup +95.4 ps, hold +12.1 ps, no slew or
capacitance violation and no open net.

Sign-off of the top with ``--record``, with the partition's run 17
verdict::

    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS vrf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its clock lines: ``port_skew/func/SS/clk 0.011602 ns (at most 0.045211),
u_spine.issue_rb_q[5]_reg/CLK at 0.464, mean 0.4524; 0 of 32 port registers
over``, and ``slew/func/TT 36.441 ps (at most 60)``. The worst signal slew
is 181.3 ps at SS on ``u_partition0/cmd_flush``, the net that the repair
built again from the spine's middle, under the 200 ps limit.

Own checks on this build (``make own-checks``; ``target-checks`` ran again
after the sign-off run, since the first pass read the top's sign-off report
while that run was rewriting it and failed on its missing IR figures):

- scan shift passes at both levels (47 s and 80 s);
- the scan enable proof passes (13,786 scan flip-flops, 57 clock gates);
- flat timing passes with 0 misses: setup +8.18 ps in all four contexts,
  hold +8.65, +7.29, +6.63 and +6.25 ps in partitions 0 to 3, and every
  segment budget met (return data 166.0 of 170, command 431.0 of 450, lane
  output strip 36.0 of 40);
- target checks pass: SLVT 0%, 103,292 cells with four partitions (4 x
  21,034 + 19,156), IR sum 1.88% VDD and 2.43% VSS, ``clk`` partition
  pins 12.7 ps apart, ring links -29.9 to +17.2 ps against +70;
- four-state passes (58 samples).

.. list-table::
   :header-rows: 1

   * - figure
     - top run 18
     - top run 19
   * - setup / hold (ps, sign-off)
     - +35.9 / +14.8
     - +95.4 / +12.1
   * - port skew, clk at SS (ps, limit 45.2)
     - 48.2
     - 11.6
   * - clock slew at TT (ps, limit 60)
     - 42.2
     - 36.4
   * - IR drop VDD / VSS
     - 0.93% / 1.49%
     - 0.93% / 1.51%
   * - flat timing: setup / hold (ps), budgets missed
     - +8.2 / +8.6, 7
     - +8.2 / +6.3, 0
   * - cells placed
     - 19,594
     - 19,156
   * - cell area (um2)
     - 2,342.8
     - 2,431.9

The recorded figures are in ``runs/signoff.csv``, and the measured bus
figures in ``doc/bus_plan_measured.rst`` come from this run's flat timing.
The flat hold margin fell by 2.4 ps at the east outer partition, with the
faster lane and return drivers; it is still above zero in every context.
